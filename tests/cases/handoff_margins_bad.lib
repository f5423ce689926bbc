library (nowra_dss_func_slow) {
  comment : "";
  delay_model : table_lookup;
  simulation : false;
  define (same_signal, pin, string);
  define (behind_joint_inputs, pin, boolean);
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  voltage_map("VDD", 0.63);
  voltage_map("VSS", 0.00);
  lu_table_template(template_46) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,319.149");
  }
  lu_table_template(template_47) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,319.149");
  }
  lu_table_template(template_54) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.149");
    index_2("0,5,10,20,40,80,160,319.724");
  }
  lu_table_template(template_55) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,319.149");
    index_2("0.3774,5.76,46.08,92.16");
  }
  lu_table_template(template_56) {
    variable_1 : total_output_net_capacitance;
    index_1("0.3774,1.44,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_57) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,319.149");
    index_2("0.3774,2.88,11.52,46.08,92.16");
  }
  lu_table_template(template_58) {
    variable_1 : total_output_net_capacitance;
    index_1("0.3774,1.44,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_59) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,319.149");
    index_2("0.3774,5.76,46.08,92.16");
  }
  lu_table_template(template_60) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,319.149");
    index_2("0.3774,2.88,11.52,46.08,92.16");
  }
  type ("ahb_haddr") {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
  }
  type ("ahb_hrdata") {
    base_type : array;
    data_type : bit;
    bit_width : 32;
    bit_from : 31;
    bit_to : 0;
  }
  type ("ahb_hsize") {
    base_type : array;
    data_type : bit;
    bit_width : 3;
    bit_from : 2;
    bit_to : 0;
  }
  type ("ahb_htrans") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("ahb_hwdata") {
    base_type : array;
    data_type : bit;
    bit_width : 32;
    bit_from : 31;
    bit_to : 0;
  }
  type ("axi_araddr") {
    base_type : array;
    data_type : bit;
    bit_width : 32;
    bit_from : 31;
    bit_to : 0;
  }
  type ("axi_arlen") {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
  }
  type ("axi_awaddr") {
    base_type : array;
    data_type : bit;
    bit_width : 32;
    bit_from : 31;
    bit_to : 0;
  }
  type ("axi_awlen") {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
  }
  type ("axi_bresp") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("axi_rdata") {
    base_type : array;
    data_type : bit;
    bit_width : 256;
    bit_from : 255;
    bit_to : 0;
  }
  type ("axi_rresp") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("axi_wdata") {
    base_type : array;
    data_type : bit;
    bit_width : 256;
    bit_from : 255;
    bit_to : 0;
  }
  type ("mon_code") {
    base_type : array;
    data_type : bit;
    bit_width : 128;
    bit_from : 127;
    bit_to : 0;
  }
  type ("scan_in") {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
  }
  type ("scan_out") {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
  }
  type ("vec_op_a") {
    base_type : array;
    data_type : bit;
    bit_width : 512;
    bit_from : 511;
    bit_to : 0;
  }
  type ("vec_op_b") {
    base_type : array;
    data_type : bit;
    bit_width : 512;
    bit_from : 511;
    bit_to : 0;
  }
  cell ("nowra_dss") {
    area : 14317.057;
    is_macro_cell : true;
    timing_model_type : extracted;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 2.8022;
      rise_capacitance : 2.802190;
      rise_capacitance_range (2.208820, 2.802190);
      fall_capacitance : 2.800590;
      fall_capacitance_range (2.184000, 2.800590);
      max_transition : 319.14880;
      timing() {
        related_pin : "clk_core";
        timing_type : min_pulse_width;
        rise_constraint(template_46) {
 values("111.62,111.64,111.66,111.56,110.59,108.1,103.21,92.13");
        }
        fall_constraint(template_46) {
 values("177.72,177.94,178.18,178.78,180.59,184.29,190.86,204.2");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("945.74945");
        }
        fall_constraint(scalar) {
          values("945.74945");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_47) {
 values("333.71,334.86,336.01,338.49,342.18,346.82,352.5,357.59");
        }
        cell_fall(template_47) {
 values("346.11,347.35,348.62,351.44,356.52,364.26,375.67,392.95");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_47) {
 values("405.24,406.38,407.55,410.01,413.68,418.31,423.97,429.06");
        }
        cell_fall(template_47) {
 values("426.93,428.17,429.45,432.26,437.33,445.05,456.44,473.76");
        }
      }
    }
    pin("vec_ready") {
      direction : input;
      capacitance : 1.2383;
      rise_capacitance : 1.238321;
      rise_capacitance_range (0.958069, 1.238321);
      fall_capacitance : 1.232071;
      fall_capacitance_range (0.949966, 1.232071);
      max_transition : 319.72433;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(template_54) {
 values("290.19,288.97,287.74,285.17,279.4,266.92,249.7,227.81",\
 "291.39,290.17,288.94,286.37,280.6,268.12,250.9,229.01",\
 "292.61,291.39,290.16,287.59,281.82,269.34,252.12,230.23",\
 "295.2,293.97,292.75,290.17,284.4,271.93,254.7,232.82",\
 "299.05,297.83,296.6,294.03,288.26,275.78,258.56,236.67",\
 "303.91,302.69,301.46,298.89,293.12,280.64,263.41,241.53",\
 "309.86,308.63,307.4,304.83,299.06,286.59,269.36,247.47",\
 "315.2,313.98,312.75,310.18,304.41,291.94,274.71,252.82");
        }
        fall_constraint(template_54) {
 values("284.95,284.2,283.45,281.57,276.88,265,242.46,213.12",\
 "286.15,285.4,284.65,282.77,278.08,266.2,243.66,214.32",\
 "287.37,286.63,285.87,284,279.31,267.42,244.88,215.54",\
 "289.96,289.21,288.45,286.58,281.89,270,247.46,218.12",\
 "293.81,293.07,292.31,290.44,285.75,273.86,251.32,221.98",\
 "298.67,297.92,297.17,295.29,290.6,278.72,256.18,226.84",\
 "304.61,303.87,303.11,301.24,296.55,284.66,262.12,232.78",\
 "309.96,309.22,308.46,306.59,301.9,290.01,267.47,238.13");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(template_54) {
 values("4.1,5.44,6.79,9.64,16.01,29.76,48.82,73.03",\
 "3.01,4.36,5.71,8.56,14.92,28.67,47.73,71.94",\
 "1.91,3.25,4.61,7.46,13.82,27.57,46.63,70.84",\
 "-0.44,0.9,2.25,5.11,11.47,25.22,44.28,68.49",\
 "-3.95,-2.61,-1.26,1.6,7.96,21.71,40.77,64.98",\
 "-8.36,-7.01,-5.66,-2.81,3.56,17.3,36.36,60.57",\
 "-13.75,-12.4,-11.05,-8.2,-1.84,11.91,30.97,55.18",\
 "-18.59,-17.24,-15.89,-13.04,-6.68,7.07,26.13,50.34");
        }
        fall_constraint(template_54) {
 values("26.91,27.72,28.55,30.63,35.8,48.92,73.87,106.35",\
 "25.82,26.64,27.46,29.55,34.71,47.83,72.79,105.27",\
 "24.72,25.54,26.36,28.45,33.61,46.73,71.69,104.17",\
 "22.37,23.18,24.01,26.09,31.26,44.38,69.33,101.81",\
 "18.86,19.67,20.5,22.58,27.75,40.87,65.83,98.31",\
 "14.46,15.27,16.1,18.18,23.34,36.46,61.42,93.9",\
 "9.06,9.88,10.7,12.79,17.95,31.07,56.03,88.51",\
 "4.22,5.04,5.86,7.95,13.11,26.23,51.19,83.67");
        }
      }
    }
    pin("vec_valid") {
      direction : output;
      behind_joint_inputs : true;
      capacitance : 0.3774;
      rise_capacitance : 0.377369;
      rise_capacitance_range (0.377369, 0.377369);
      fall_capacitance : 0.377369;
      fall_capacitance_range (0.377369, 0.377369);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_59) {
 values("574.24,590.14,694.75,814.38",\
 "582.68,598.58,703.19,822.82",\
 "587.3,603.2,707.82,827.44",\
 "592.96,608.87,713.48,833.1",\
 "598.06,613.96,718.57,838.2");
        }
        rise_transition(template_56) {
 values("11.98,17.1,24.71,41.01,75.14,145.53,287.6,572.28");
        }
        cell_fall(template_60) {
 values("572.04,579.16,597.96,666.32,757.38",\
 "580.48,587.6,606.4,674.76,765.82",\
 "585.1,592.23,611.02,679.38,770.44",\
 "590.76,597.89,616.68,685.04,776.1",\
 "595.86,602.98,621.78,690.14,781.2");
        }
        fall_transition(template_58) {
 values("11.8,15.49,32.61,56.83,107.53,210.72,418.36");
        }
      }
    }
  }
}
