module scan_chain_bad (clk_core,
    clk_mem,
    core_rst_n,
    data_in,
    mem_rst_n,
    scan_clk,
    scan_en,
    test_mode,
    data_out,
    scan_in,
    scan_out);
 input clk_core;
 input clk_mem;
 input core_rst_n;
 input data_in;
 input mem_rst_n;
 input scan_clk;
 input scan_en;
 input test_mode;
 output data_out;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire test_mode_net;
 wire test_mode_n;
 wire scan_en_net;
 wire scan_clk_leg_net0;
 wire scan_clk_leg_net1;
 wire clk_core_root0;
 wire port_net_core;
 wire clk_mem_root0;
 wire port_net_mem;
 wire core_tree;
 wire mem_tree;
 wire clknet_0_core;
 wire clknet_leaf_0_core;
 wire clknet_gated_core;
 wire clknet_0_mem;
 wire core_enable;
 wire data_net;
 wire port_net_in0;
 wire port_net_in2;
 wire port_net_rst;
 wire c0_q;
 wire c1_q;
 wire c2_q;
 wire c3_q;
 wire c4_q;
 wire c5_q;
 wire c6_q;
 wire c7_q;
 wire m0_q;
 wire m1_q;
 wire m2_q;
 wire hold_net0;
 wire rebuffer_net0;
 wire rebuffer_net1;
 wire link_net0;
 wire c0_d;
 wire c1_d;
 wire c2_d;
 wire c3_d;
 wire c4_d;
 wire c5_d;
 wire c6_d;
 wire c7_d;
 wire m0_d;
 wire m1_d;
 wire m2_d;
 wire cross_inv;
 wire cross_xor;
 wire cross_and;
 wire cross_hold;
 wire scan_out_0;
 wire scan_out_1_net;
 wire scan_out_2;
 wire scan_out_3;
 wire spare_0_low;
 wire spare_0_high;
 wire spare_1_low;
 wire spare_1_high;

 BUFx12f_ASAP7_75t_L rebuffer10 (.A(test_mode),
    .Y(test_mode_net));
 INVx1_ASAP7_75t_L _101_ (.A(test_mode_net),
    .Y(test_mode_n));
 BUFx4f_ASAP7_75t_SL rebuffer11 (.A(scan_en),
    .Y(scan_en_net));
 BUFx16f_ASAP7_75t_SL scan_clk_leg20 (.A(scan_clk),
    .Y(scan_clk_leg_net0));
 BUFx16f_ASAP7_75t_SL scan_clk_leg21 (.A(scan_clk),
    .Y(scan_clk_leg_net1));
 BUFx16f_ASAP7_75t_SL port_buffer30 (.A(clk_core),
    .Y(clk_core_root0));
 BUFx16f_ASAP7_75t_SL clk_core_insertion31 (.A(clk_core_root0),
    .Y(port_net_core));
 BUFx16f_ASAP7_75t_SL port_buffer32 (.A(clk_mem),
    .Y(clk_mem_root0));
 BUFx16f_ASAP7_75t_SL clk_mem_insertion33 (.A(clk_mem_root0),
    .Y(port_net_mem));
 OA222x2_ASAP7_75t_SL _102_ (.A1(test_mode_n),
    .A2(scan_clk_leg_net0),
    .B1(test_mode_net),
    .B2(port_net_core),
    .C1(scan_clk_leg_net0),
    .C2(port_net_core),
    .Y(core_tree));
 OA222x2_ASAP7_75t_SL _103_ (.A1(test_mode_n),
    .A2(scan_clk_leg_net1),
    .B1(test_mode_net),
    .B2(port_net_mem),
    .C1(scan_clk_leg_net1),
    .C2(port_net_mem),
    .Y(mem_tree));
 BUFx16f_ASAP7_75t_SL clkbuf_0_core_tree (.A(core_tree),
    .Y(clknet_0_core));
 BUFx16f_ASAP7_75t_SL clkbuf_leaf_0_core_tree (.A(clknet_0_core),
    .Y(clknet_leaf_0_core));
 BUFx16f_ASAP7_75t_SL clkbuf_0_mem_tree (.A(mem_tree),
    .Y(clknet_0_mem));
 ICGx1_ASAP7_75t_L \u_core.u_gate.u_icg  (.CLK(clknet_0_core),
    .ENA(core_enable),
    .SE(scan_en_net),
    .GCLK(clknet_gated_core));
 BUFx2_ASAP7_75t_L input40 (.A(data_in),
    .Y(data_net));
 BUFx2_ASAP7_75t_L input41 (.A(mem_rst_n),
    .Y(port_net_rst));
 BUFx2_ASAP7_75t_L port_buffer42 (.A(scan_in[0]),
    .Y(port_net_in0));
 BUFx2_ASAP7_75t_L port_buffer43 (.A(scan_in[2]),
    .Y(port_net_in2));
 AND2x2_ASAP7_75t_L _104_ (.A(data_net),
    .B(c7_q),
    .Y(core_enable));
 INVx1_ASAP7_75t_L _105_ (.A(data_net),
    .Y(c0_d));
 XOR2xp5_ASAP7_75t_L _106_ (.A(c0_q),
    .B(c1_q),
    .Y(c1_d));
 INVx1_ASAP7_75t_L _107_ (.A(c1_q),
    .Y(c2_d));
 AND2x2_ASAP7_75t_L _108_ (.A(c2_q),
    .B(data_net),
    .Y(c3_d));
 INVx1_ASAP7_75t_L _109_ (.A(c3_q),
    .Y(c4_d));
 XOR2xp5_ASAP7_75t_L _110_ (.A(c4_q),
    .B(c5_q),
    .Y(c5_d));
 INVx1_ASAP7_75t_L _111_ (.A(c5_q),
    .Y(c6_d));
 NAND2xp5_ASAP7_75t_L _112_ (.A(c6_q),
    .B(c7_q),
    .Y(c7_d));
 INVx1_ASAP7_75t_L _113_ (.A(m2_q),
    .Y(m0_d));
 AND2x2_ASAP7_75t_L _114_ (.A(port_net_rst),
    .B(m1_q),
    .Y(m1_d));
 INVx1_ASAP7_75t_L _115_ (.A(c3_q),
    .Y(cross_inv));
 XOR2xp5_ASAP7_75t_L _116_ (.A(cross_inv),
    .B(m0_q),
    .Y(cross_xor));
 AND2x2_ASAP7_75t_L _117_ (.A(cross_xor),
    .B(m1_q),
    .Y(cross_and));
 HB1xp67_ASAP7_75t_L hold50 (.A(cross_and),
    .Y(cross_hold));
 BUFx2_ASAP7_75t_L load_slew51 (.A(cross_hold),
    .Y(m2_d));
 BUFx2_ASAP7_75t_L output52 (.A(m2_q),
    .Y(data_out));
 SDFHx1_ASAP7_75t_L \u_core.count[0]$_DFF_P_  (.CLK(clknet_leaf_0_core),
    .QN(c0_q),
    .D(c0_d),
    .SE(scan_en_net),
    .SI(port_net_in0));
 SDFHx1_ASAP7_75t_L \u_core.count[1]$_DFF_P_  (.CLK(clknet_leaf_0_core),
    .QN(c1_q),
    .D(c1_d),
    .SE(scan_en_net),
    .SI(hold_net0));
 HB1xp67_ASAP7_75t_L hold53 (.A(c0_q),
    .Y(hold_net0));
 SDFHx1_ASAP7_75t_L \u_core.count[2]$_DFF_P_  (.CLK(clknet_leaf_0_core),
    .QN(c2_q),
    .D(c2_d),
    .SE(scan_en_net),
    .SI(c1_q));
 SDFHx2_ASAP7_75t_SL \u_core.count[3]$_DFF_P_  (.CLK(clknet_leaf_0_core),
    .QN(c3_q),
    .D(c3_d),
    .SE(scan_en_net),
    .SI(c2_q));
 SDFHx1_ASAP7_75t_L \u_core.state[0]$_SDFF_PP0_  (.CLK(clknet_gated_core),
    .QN(c4_q),
    .D(c4_d),
    .SE(scan_en_net),
    .SI(scan_in[1]));
 INVx8_ASAP7_75t_L rebuffer54 (.A(c4_q),
    .Y(rebuffer_net0));
 INVx8_ASAP7_75t_L rebuffer55 (.A(rebuffer_net0),
    .Y(rebuffer_net1));
 SDFHx1_ASAP7_75t_L \u_core.state[1]$_SDFF_PP0_  (.CLK(clknet_gated_core),
    .QN(c5_q),
    .D(c5_d),
    .SE(scan_en_net),
    .SI(rebuffer_net1));
 SDFHx1_ASAP7_75t_L \u_core.state[2]$_SDFF_PP0_  (.CLK(clknet_gated_core),
    .QN(c6_q),
    .D(c6_d),
    .SE(scan_en_net),
    .SI(port_net_in2));
 SDFHx1_ASAP7_75t_L \u_core.state[3]$_SDFF_PP0_  (.CLK(clknet_gated_core),
    .QN(c7_q),
    .D(c7_d),
    .SE(scan_en_net),
    .SI(c6_q));
 BUFx2_ASAP7_75t_L hold56 (.A(c7_q),
    .Y(link_net0));
 SDFHx1_ASAP7_75t_L \u_mem.beat[0]$_DFF_P_  (.CLK(clknet_0_mem),
    .QN(m0_q),
    .D(m0_d),
    .SE(scan_en_net),
    .SI(link_net0));
 SDFHx1_ASAP7_75t_L \u_mem.reset_sync.first_stage$_DFF_P_  (.CLK(clknet_0_mem),
    .QN(m1_q),
    .D(m1_d),
    .SE(scan_en_net),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_L \u_mem.sync.first_stage$_DFF_P_  (.CLK(clknet_0_mem),
    .QN(m2_q),
    .D(m2_d),
    .SE(scan_en_net),
    .SI(m1_q));
 AND2x2_ASAP7_75t_L scan_out_gate_0 (.A(c3_q),
    .B(test_mode_net),
    .Y(scan_out_0));
 AND2x2_ASAP7_75t_L scan_out_gate_1 (.A(c5_q),
    .B(test_mode_net),
    .Y(scan_out_1_net));
 BUFx2_ASAP7_75t_L port_buffer57 (.A(scan_out_1_net),
    .Y(scan_out[1]));
 AND2x2_ASAP7_75t_L scan_out_gate_2 (.A(test_mode_net),
    .B(m0_q),
    .Y(scan_out_2));
 AND2x2_ASAP7_75t_L scan_out_gate_3 (.A(m2_q),
    .B(test_mode_net),
    .Y(scan_out_3));
 TIELOx1_ASAP7_75t_L spare_0_tielo (.L(spare_0_low));
 TIEHIx1_ASAP7_75t_L spare_0_tiehi (.H(spare_0_high));
 SDFHx1_ASAP7_75t_L spare_0_sdfh (.CLK(spare_0_low),
    .QN(),
    .D(spare_0_low),
    .SE(spare_0_low),
    .SI(spare_0_low));
 NAND2xp33_ASAP7_75t_L spare_0_nand2 (.A(spare_0_low),
    .B(spare_0_high),
    .Y());
 TIELOx1_ASAP7_75t_L spare_1_tielo (.L(spare_1_low));
 TIEHIx1_ASAP7_75t_L spare_1_tiehi (.H(spare_1_high));
 SDFHx1_ASAP7_75t_L spare_1_sdfh (.CLK(clknet_leaf_0_core),
    .QN(),
    .D(spare_1_low),
    .SE(spare_1_low),
    .SI(spare_1_low));
 NAND2xp33_ASAP7_75t_L spare_1_nand2 (.A(spare_1_low),
    .B(spare_1_high),
    .Y());
 assign scan_out[0] = scan_out_0;
 assign scan_out[2] = scan_out_2;
 assign scan_out[3] = scan_out_3;
endmodule
