/* Liberty timing view of the small test block after a metal change that leaves its port paths alone */
library (hogfish_cmr_func_ss) {
  comment : "";
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  simulation : false;
  define (same_signal, pin, string);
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
  lu_table_template(template_15) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,313.61");
  }
  lu_table_template(template_16) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,313.61");
  }
  lu_table_template(template_20) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,313.61");
    index_2("0,5,10,20,40,80,160,319.824");
  }
  lu_table_template(template_134) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,313.61");
    index_2("0.341,2.88,11.52,46.08,92.16");
  }
  lu_table_template(template_135) {
    variable_1 : total_output_net_capacitance;
    index_1("0.341,1.44,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_136) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,313.61");
    index_2("0.341,2.88,5.76,23.04,46.08,92.16");
  }
  lu_table_template(template_196) {
    variable_1 : total_output_net_capacitance;
    index_1("0.341,1.44,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_197) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,313.61");
    index_2("0.3612,2.88,11.52,46.08,92.16");
  }
  lu_table_template(template_198) {
    variable_1 : total_output_net_capacitance;
    index_1("0.3612,1.44,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_199) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,313.61");
    index_2("0.3612,2.88,5.76,23.04,46.08,92.16");
  }
  lu_table_template(template_200) {
    variable_1 : total_output_net_capacitance;
    index_1("0.3612,1.44,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_262) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,313.61");
    index_2("0,5,10,20,40,80,160,319.467");
  }
  lu_table_template(template_263) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,313.61");
    index_2("0,5,10,20,40,80,160,319.193");
  }
  type ("pkt_hit_index") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("color_value") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("hogfish_cmr") {
    area : 16553.317;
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
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 6.2788;
      rise_capacitance : 6.277591;
      rise_capacitance_range (6.016513, 6.277591);
      fall_capacitance : 6.278811;
      fall_capacitance_range (5.997714, 6.278811);
      max_transition : 313.60962;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_15) {
 values("89.89,89.89,89.72,89.2,87.97,85.41,79.94,69.36");
        }
        fall_constraint(template_15) {
 values("97.04,97.28,97.69,98.58,100.44,104.01,110.95,123.52");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("686.33527");
        }
        fall_constraint(scalar) {
          values("686.33527");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_16) {
 values("175.55,176.69,177.77,179.53,182.18,185.72,189.85,193.63");
        }
        cell_fall(template_16) {
 values("181.67,182.91,184.28,186.75,190.96,197.55,207.89,223.24");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_16) {
 values("214.8,215.93,217.01,218.74,221.38,224.9,229.04,232.87");
        }
        cell_fall(template_16) {
 values("217.4,218.66,220.03,222.46,226.63,233.24,243.59,259");
        }
      }
    }
    pin("pkt_valid") {
      direction : input;
      capacitance : 0.8731;
      rise_capacitance : 0.873120;
      rise_capacitance_range (0.731735, 0.871420);
      fall_capacitance : 0.871295;
      fall_capacitance_range (0.725705, 0.871295);
      max_transition : 319.82388;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_20) {
 values("83.73,81.98,80.23,76.78,70.29,60.2,46.18,26.54",\
 "84.92,83.17,81.42,77.97,71.48,61.39,47.37,27.73",\
 "86.05,84.3,82.55,79.1,72.61,62.52,48.5,28.86",\
 "87.87,86.12,84.37,80.92,74.43,64.34,50.32,30.68",\
 "90.64,88.89,87.14,83.69,77.2,67.11,53.09,33.45",\
 "94.34,92.59,90.84,87.39,80.9,70.81,56.79,37.15",\
 "98.69,96.94,95.19,91.74,85.25,75.16,61.14,41.5",\
 "102.7,100.95,99.2,95.75,89.27,79.17,65.15,45.52");
        }
        fall_constraint(template_20) {
 values("97.86,96.29,94.71,91.27,84.62,73.14,57.74,37.58",\
 "99.05,97.48,95.91,92.46,85.81,74.34,58.93,38.78",\
 "100.18,98.61,97.03,93.59,86.94,75.46,60.06,39.9",\
 "102,100.43,98.86,95.41,88.76,77.29,61.88,41.73",\
 "104.77,103.2,101.63,98.19,91.53,80.06,64.65,44.5",\
 "108.47,106.9,105.33,101.88,95.23,83.76,68.35,48.2",\
 "112.82,111.25,109.67,106.23,99.58,88.11,72.7,52.54",\
 "116.84,115.27,113.69,110.25,103.6,92.12,76.72,56.56");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_20) {
 values("-22.01,-20.39,-18.45,-14.64,-7.48,3.67,19.14,40.79",\
 "-23.41,-21.47,-19.54,-15.73,-8.56,2.58,18.06,39.71",\
 "-24.43,-22.49,-20.56,-16.75,-9.59,1.56,17.04,38.69",\
 "-26.1,-24.17,-22.23,-18.42,-11.26,-0.11,15.36,37.01",\
 "-28.63,-26.69,-24.75,-20.94,-13.78,-2.64,12.84,34.49",\
 "-31.98,-30.05,-28.11,-24.3,-17.14,-5.99,9.48,31.13",\
 "-35.91,-33.97,-32.04,-28.23,-21.06,-9.92,5.56,27.21",\
 "-39.51,-37.57,-35.63,-31.82,-24.66,-13.52,1.96,23.61");
        }
        fall_constraint(template_20) {
 values("-26.92,-25.18,-23.44,-19.63,-12.29,0.37,17.35,39.57",\
 "-28.01,-26.27,-24.53,-20.72,-13.38,-0.72,16.27,38.48",\
 "-29.03,-27.29,-25.55,-21.74,-14.4,-1.74,15.24,37.46",\
 "-30.7,-28.96,-27.22,-23.41,-16.07,-3.41,13.57,35.79",\
 "-33.22,-31.48,-29.74,-25.94,-18.59,-5.93,11.05,33.27",\
 "-36.58,-34.84,-33.1,-29.29,-21.95,-9.29,7.69,29.91",\
 "-40.51,-38.77,-37.03,-33.22,-25.88,-13.22,3.77,25.98",\
 "-44.1,-42.36,-40.62,-36.82,-29.47,-16.81,0.17,22.39");
        }
      }
    }
    bus("pkt_hit_index") {
      bus_type : pkt_hit_index;
      direction : input;
      capacitance : 0.0000;
    pin("pkt_hit_index[1]") {
      direction : input;
      capacitance : 1.2453;
      rise_capacitance : 1.245265;
      rise_capacitance_range (1.105591, 1.245265);
      fall_capacitance : 1.244515;
      fall_capacitance_range (1.098981, 1.244515);
      max_transition : 319.46674;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_262) {
 values("102.78,101.13,99.48,96.03,88.64,75.37,56.57,30.31",\
 "103.97,102.32,100.67,97.22,89.83,76.57,57.77,31.51",\
 "105.1,103.45,101.8,98.35,90.96,77.69,58.89,32.63",\
 "106.92,105.27,103.62,100.17,92.78,79.51,60.72,34.46",\
 "109.69,108.04,106.39,102.94,95.55,82.29,63.49,37.23",\
 "113.39,111.74,110.09,106.64,99.25,85.99,67.19,40.93",\
 "117.74,116.09,114.44,110.99,103.6,90.33,71.54,45.27",\
 "121.76,120.11,118.45,115,107.61,94.35,75.55,49.29");
        }
        fall_constraint(template_262) {
 values("103.56,102.02,100.46,97.15,90,76.22,55.84,28.54",\
 "104.75,103.21,101.66,98.34,91.19,77.41,57.03,29.73",\
 "105.88,104.34,102.78,99.47,92.32,78.54,58.16,30.86",\
 "107.7,106.16,104.61,101.29,94.14,80.36,59.98,32.68",\
 "110.47,108.93,107.38,104.06,96.91,83.13,62.75,35.45",\
 "114.17,112.63,111.08,107.76,100.61,86.83,66.45,39.15",\
 "118.52,116.98,115.42,112.11,104.96,91.18,70.8,43.5",\
 "122.54,120.99,119.44,116.12,108.97,95.2,74.81,47.51");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_262) {
 values("-43.53,-41.7,-39.87,-36.05,-27.9,-13.24,7.56,36.61",\
 "-44.61,-42.79,-40.96,-37.14,-28.98,-14.33,6.47,35.53",\
 "-45.63,-43.81,-41.98,-38.16,-30,-15.35,5.45,34.51",\
 "-47.31,-45.48,-43.65,-39.83,-31.67,-17.02,3.78,32.84",\
 "-49.83,-48.01,-46.17,-42.36,-34.2,-19.55,1.26,30.31",\
 "-53.19,-51.36,-49.53,-45.71,-37.56,-22.9,-2.1,26.95",\
 "-57.11,-55.29,-53.46,-49.64,-41.48,-26.83,-6.03,23.03",\
 "-60.71,-58.89,-57.05,-53.24,-45.08,-30.43,-9.62,19.43");
        }
        fall_constraint(template_262) {
 values("-33.23,-31.52,-29.8,-26.13,-18.24,-3.02,19.54,49.76",\
 "-34.31,-32.61,-30.89,-27.22,-19.32,-4.1,18.46,48.67",\
 "-35.33,-33.63,-31.91,-28.24,-20.34,-5.12,17.44,47.65",\
 "-37,-35.3,-33.58,-29.91,-22.01,-6.8,15.77,45.98",\
 "-39.53,-37.82,-36.11,-32.43,-24.54,-9.32,13.24,43.45",\
 "-42.89,-41.18,-39.46,-35.79,-27.9,-12.68,9.88,40.1",\
 "-46.81,-45.11,-43.39,-39.72,-31.82,-16.6,5.96,36.17",\
 "-50.41,-48.7,-46.99,-43.31,-35.42,-20.2,2.36,32.57");
        }
      }
    }
    pin("pkt_hit_index[0]") {
      direction : input;
      capacitance : 1.4944;
      rise_capacitance : 1.494352;
      rise_capacitance_range (1.354678, 1.494352);
      fall_capacitance : 1.493602;
      fall_capacitance_range (1.348068, 1.493602);
      max_transition : 319.19266;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_263) {
 values("101.12,99.47,97.81,94.35,86.97,73.73,54.94,28.71",\
 "102.31,100.66,99,95.54,88.16,74.92,56.13,29.9",\
 "103.44,101.79,100.13,96.67,89.29,76.05,57.26,31.03",\
 "105.26,103.61,101.95,98.49,91.11,77.87,59.08,32.85",\
 "108.03,106.38,104.72,101.26,93.88,80.64,61.85,35.62",\
 "111.73,110.08,108.42,104.96,97.58,84.34,65.55,39.32",\
 "116.08,114.43,112.77,109.31,101.93,88.69,69.9,43.67",\
 "120.09,118.44,116.78,113.33,105.95,92.71,73.91,47.69");
        }
        fall_constraint(template_263) {
 values("101.92,100.38,98.82,95.49,88.35,74.6,54.22,26.95",\
 "103.11,101.57,100.01,96.69,89.54,75.79,55.41,28.14",\
 "104.24,102.7,101.14,97.81,90.67,76.92,56.54,29.27",\
 "106.06,104.52,102.96,99.64,92.49,78.74,58.36,31.09",\
 "108.83,107.29,105.73,102.41,95.26,81.51,61.13,33.86",\
 "112.53,110.99,109.43,106.11,98.96,85.21,64.83,37.56",\
 "116.88,115.34,113.78,110.45,103.31,89.56,69.18,41.91",\
 "120.9,119.35,117.8,114.47,107.33,93.57,73.19,45.93");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_263) {
 values("-41.88,-40.06,-38.22,-34.4,-26.25,-11.63,9.17,38.18",\
 "-42.97,-41.15,-39.31,-35.49,-27.34,-12.72,8.08,37.1",\
 "-43.99,-42.17,-40.33,-36.51,-28.36,-13.74,7.06,36.08",\
 "-45.66,-43.84,-42,-38.18,-30.03,-15.41,5.39,34.4",\
 "-48.19,-46.36,-44.53,-40.7,-32.55,-17.93,2.86,31.88",\
 "-51.54,-49.72,-47.88,-44.06,-35.91,-21.29,-0.49,28.52",\
 "-55.47,-53.65,-51.81,-47.98,-39.84,-25.21,-4.42,24.6",\
 "-59.07,-57.24,-55.41,-51.58,-43.43,-28.81,-8.02,21");
        }
        fall_constraint(template_263) {
 values("-31.7,-30,-28.27,-24.59,-16.7,-1.51,21.04,51.22",\
 "-32.79,-31.08,-29.36,-25.68,-17.79,-2.6,19.96,50.13",\
 "-33.81,-32.1,-30.38,-26.7,-18.81,-3.62,18.93,49.11",\
 "-35.48,-33.77,-32.05,-28.37,-20.48,-5.29,17.26,47.44",\
 "-38,-36.3,-34.57,-30.89,-23,-7.81,14.74,44.92",\
 "-41.36,-39.66,-37.93,-34.25,-26.36,-11.17,11.38,41.56",\
 "-45.29,-43.58,-41.86,-38.18,-30.29,-15.1,7.46,37.63",\
 "-48.88,-47.18,-45.45,-41.77,-33.88,-18.69,3.86,34.04");
        }
      }
    }
    }
    bus("color_value") {
      bus_type : color_value;
      direction : output;
      capacitance : 0.0000;
    pin("color_value[1]") {
      direction : output;
      capacitance : 0.3612;
      rise_capacitance : 0.361153;
      rise_capacitance_range (0.361153, 0.361153);
      fall_capacitance : 0.361153;
      fall_capacitance_range (0.361153, 0.361153);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_197) {
 values("323.40,332.42,361.33,474.34,624.73",\
 "326.93,336.39,365.31,478.32,628.71",\
 "329.59,339.05,367.97,480.98,631.37",\
 "333.13,342.59,371.51,484.52,634.9",\
 "337.27,346.73,375.65,488.66,639.04",\
 "341.07,350.53,379.45,492.46,642.84");
        }
        rise_transition(template_198) {
 values("9.61,16.85,27.11,48.33,91.74,179.38,355.14,706.96");
        }
        cell_fall(template_199) {
 values("320.76,329.09,337.17,380.69,437.72,551.54",\
 "324.73,333.07,341.15,384.67,441.7,555.52",\
 "327.39,335.73,343.81,387.33,444.36,558.17",\
 "330.93,339.27,347.34,390.86,447.89,561.71",\
 "335.07,343.41,351.49,395,452.03,565.85",\
 "338.87,347.21,355.28,398.8,455.83,569.65");
        }
        fall_transition(template_200) {
 values("9.68,14.86,37.37,68.28,131.36,258.46,513.56");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_197) {
 values("340.3,349.77,378.68,491.69,642.08",\
 "344.25,353.71,382.62,495.63,646.02",\
 "346.89,356.35,385.26,498.27,648.66",\
 "350.42,359.88,388.79,501.8,652.19",\
 "354.56,364.03,392.94,505.95,656.34",\
 "358.4,367.86,396.77,509.78,660.17");
        }
        rise_transition(template_198) {
 values("9.71,16.92,27.15,48.34,91.75,179.39,355.14,706.96");
        }
        cell_fall(template_199) {
 values("337.79,346.13,354.21,397.72,454.75,568.57",\
 "341.74,350.08,358.15,401.67,458.69,572.51",\
 "344.38,352.72,360.79,404.31,461.34,575.15",\
 "347.9,356.24,364.32,407.83,464.86,578.68",\
 "352.05,360.39,368.47,411.98,469.01,582.83",\
 "355.89,364.23,372.3,415.82,472.84,586.66");
        }
        fall_transition(template_200) {
 values("9.78,14.95,37.44,68.36,131.43,258.53,513.63");
        }
      }
    }
    pin("color_value[0]") {
      direction : output;
      capacitance : 0.3410;
      rise_capacitance : 0.340970;
      rise_capacitance_range (0.340970, 0.340970);
      fall_capacitance : 0.340970;
      fall_capacitance_range (0.340970, 0.340970);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_134) {
 values("323.59,333.13,362.04,475.05,625.44",\
 "327.57,337.1,366.02,479.03,629.42",\
 "330.22,339.76,368.67,481.69,632.08",\
 "333.76,343.3,372.21,485.22,635.61",\
 "337.9,347.44,376.35,489.36,639.76",\
 "341.7,351.24,380.15,493.16,643.56");
        }
        rise_transition(template_135) {
 values("9.55,16.9,27.14,48.34,91.76,179.4,355.16,706.98");
        }
        cell_fall(template_136) {
 values("321.06,329.47,337.54,381.07,438.1,551.92",\
 "325.04,333.44,341.52,385.04,442.08,555.9",\
 "327.7,336.1,344.18,387.7,444.73,558.56",\
 "331.23,339.64,347.72,391.24,448.27,562.09",\
 "335.37,343.78,351.86,395.38,452.41,566.23",\
 "339.17,347.58,355.66,399.18,456.21,570.03");
        }
        fall_transition(template_196) {
 values("9.6,14.86,37.37,68.29,131.37,258.47,513.58");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_134) {
 values("341.06,350.61,379.51,492.52,642.91",\
 "345.01,354.55,383.45,496.47,646.86",\
 "347.65,357.19,386.1,499.11,649.5",\
 "351.17,360.72,389.62,502.63,653.03",\
 "355.32,364.87,393.77,506.78,657.17",\
 "359.16,368.7,397.6,510.62,661.01");
        }
        rise_transition(template_135) {
 values("9.66,16.97,27.18,48.36,91.77,179.4,355.16,706.98");
        }
        cell_fall(template_136) {
 values("338.15,346.56,354.64,398.14,455.16,568.98",\
 "342.1,350.51,358.58,402.08,459.11,572.93",\
 "344.74,353.15,361.22,404.72,461.75,575.57",\
 "348.27,356.67,364.75,408.25,465.27,579.1",\
 "352.41,360.82,368.9,412.4,469.42,583.24",\
 "356.25,364.66,372.73,416.23,473.26,587.08");
        }
        fall_transition(template_196) {
 values("9.73,14.98,37.45,68.37,131.44,258.54,513.65");
        }
      }
    }
    }
  }
}
