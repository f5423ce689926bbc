module icg_rise (clk, en, se, d, q_gated, q_free);
  input clk;
  input en;
  input se;
  input d;
  output q_gated;
  output q_free;

  wire clk_buf;
  wire gclk;

  BUFx2_ASAP7_75t_L clock_buffer (.A(clk), .Y(clk_buf));
  ICGx1_ASAP7_75t_SL clock_gate (.CLK(clk_buf), .ENA(en), .SE(se), .GCLK(gclk));
  SDFHx1_ASAP7_75t_L gated_flop (.CLK(gclk), .D(d), .SI(d), .SE(se), .QN(q_gated));
  SDFHx1_ASAP7_75t_L free_flop (.CLK(clk_buf), .D(d), .SI(d), .SE(se), .QN(q_free));
endmodule
