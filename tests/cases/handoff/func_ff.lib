/* Liberty timing view of a small test block, in the form that the router's timing-model command writes for make handoff */
library (hogfish_cmr_func_ff) {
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
  nom_temperature : 0.0;
  nom_voltage : 0.77;

  voltage_map("VDD", 0.77);
  voltage_map("VSS", 0.00);
  lu_table_template(template_17) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,313.184");
  }
  lu_table_template(template_18) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,313.184");
  }
  lu_table_template(template_24) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,313.184");
    index_2("0,5,10,20,40,80,160,319.804");
  }
  lu_table_template(template_160) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,10,40,80,160,313.184");
    index_2("0.341,2.88,11.52,46.08,92.16");
  }
  lu_table_template(template_162) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,10,40,80,160,313.184");
    index_2("0.341,2.88,5.76,23.04,46.08,92.16");
  }
  lu_table_template(template_163) {
    variable_1 : total_output_net_capacitance;
    index_1("0.341,1.44,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_282) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,10,40,80,160,313.184");
    index_2("0.3612,2.88,11.52,46.08,92.16");
  }
  lu_table_template(template_283) {
    variable_1 : total_output_net_capacitance;
    index_1("0.3612,1.44,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_284) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,10,40,80,160,313.184");
    index_2("0.3612,2.88,5.76,23.04,46.08,92.16");
  }
  lu_table_template(template_285) {
    variable_1 : total_output_net_capacitance;
    index_1("0.3612,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_348) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,313.184");
    index_2("0,5,10,20,40,80,160,319.423");
  }
  lu_table_template(template_349) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,313.184");
    index_2("0,5,10,20,40,80,160,319.138");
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
      capacitance : 6.5243;
      rise_capacitance : 6.523221;
      rise_capacitance_range (6.293992, 6.523221);
      fall_capacitance : 6.524292;
      fall_capacitance_range (6.274381, 6.524292);
      max_transition : 313.18356;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_17) {
 values("48.28,48.06,47.73,47.07,45.74,42.92,37.26,26.26");
        }
        fall_constraint(template_17) {
 values("55.21,55.59,56.09,57.01,58.81,62.37,69.05,81.37");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("490.63486");
        }
        fall_constraint(scalar) {
          values("490.63486");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_18) {
 values("110.56,111.43,112.08,113.11,114.68,116.68,118.58,119.1");
        }
        cell_fall(template_18) {
 values("112.44,113.61,114.67,116.5,119.63,124.81,132.89,145.05");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_18) {
 values("133.86,134.7,135.34,136.37,137.93,139.94,141.86,142.38");
        }
        cell_fall(template_18) {
 values("138.9,140.05,141.11,142.92,146.06,151.25,159.33,171.52");
        }
      }
    }
    pin("pkt_valid") {
      direction : input;
      capacitance : 0.9420;
      rise_capacitance : 0.941962;
      rise_capacitance_range (0.813609, 0.941962);
      fall_capacitance : 0.941626;
      fall_capacitance_range (0.806301, 0.941626);
      max_transition : 319.80417;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_24) {
 values("71.46,70,68.54,65.95,62.26,57.41,51.02,43.37",\
 "72.35,70.89,69.43,66.84,63.15,58.29,51.91,44.26",\
 "73.03,71.56,70.1,67.52,63.83,58.97,52.59,44.94",\
 "74.1,72.64,71.18,68.59,64.91,60.05,53.66,46.01",\
 "75.75,74.28,72.83,70.24,66.55,61.69,55.31,47.66",\
 "77.85,76.39,74.93,72.34,68.65,63.79,57.41,49.76",\
 "79.87,78.41,76.95,74.36,70.67,65.81,59.43,51.78",\
 "80.42,78.96,77.5,74.91,71.22,66.36,59.98,52.33");
        }
        fall_constraint(template_24) {
 values("82.44,80.91,79.38,76.38,71.45,64.6,54.87,40.85",\
 "83.33,81.8,80.27,77.27,72.34,65.48,55.76,41.74",\
 "84,82.47,80.94,77.94,73.02,66.16,56.43,42.41",\
 "85.08,83.55,82.02,79.02,74.09,67.24,57.51,43.49",\
 "86.72,85.19,83.66,80.66,75.74,68.88,59.15,45.13",\
 "88.83,87.3,85.77,82.77,77.84,70.98,61.26,47.24",\
 "90.85,89.32,87.79,84.79,79.86,73,63.28,49.26",\
 "91.4,89.87,88.34,85.34,80.41,73.55,63.83,49.81");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_24) {
 values("-35.79,-34.18,-32.57,-29.71,-25.63,-20.27,-13.22,-4.77",\
 "-36.62,-35,-33.39,-30.54,-26.46,-21.09,-14.05,-5.6",\
 "-37.23,-35.62,-34.01,-31.15,-27.07,-21.71,-14.66,-6.21",\
 "-38.22,-36.6,-34.99,-32.13,-28.06,-22.69,-15.65,-7.2",\
 "-39.71,-38.09,-36.48,-33.62,-29.55,-24.18,-17.13,-8.69",\
 "-41.6,-39.99,-38.38,-35.52,-31.44,-26.08,-19.03,-10.58",\
 "-43.41,-41.79,-40.18,-37.33,-33.25,-27.89,-20.84,-12.39",\
 "-43.9,-42.29,-40.68,-37.82,-33.74,-28.38,-21.33,-12.88");
        }
        fall_constraint(template_24) {
 values("-41.26,-39.57,-37.88,-34.56,-29.12,-21.54,-10.8,4.68",\
 "-42.09,-40.39,-38.7,-35.38,-29.95,-22.37,-11.63,3.86",\
 "-42.7,-41.01,-39.32,-36,-30.56,-22.98,-12.24,3.25",\
 "-43.68,-41.99,-40.3,-36.98,-31.54,-23.97,-13.23,2.26",\
 "-45.17,-43.48,-41.79,-38.47,-33.03,-25.46,-14.72,0.77",\
 "-47.07,-45.38,-43.69,-40.37,-34.93,-27.35,-16.61,-1.13",\
 "-48.88,-47.19,-45.49,-42.18,-36.74,-29.16,-18.42,-2.93",\
 "-49.37,-47.68,-45.99,-42.67,-37.23,-29.65,-18.91,-3.42");
        }
      }
    }
    bus("pkt_hit_index") {
      bus_type : pkt_hit_index;
      direction : input;
      capacitance : 0.0000;
    pin("pkt_hit_index[1]") {
      direction : input;
      capacitance : 1.3158;
      rise_capacitance : 1.315846;
      rise_capacitance_range (1.177804, 1.315846);
      fall_capacitance : 1.315369;
      fall_capacitance_range (1.172615, 1.315369);
      max_transition : 319.42279;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_348) {
 values("79.16,77.74,76.3,73.27,68.16,61.19,52.24,41.14",\
 "80.05,78.62,77.19,74.16,69.04,62.07,53.13,42.02",\
 "80.72,79.3,77.87,74.84,69.72,62.75,53.8,42.7",\
 "81.8,80.38,78.94,75.92,70.8,63.83,54.88,43.78",\
 "83.44,82.02,80.59,77.56,72.44,65.47,56.52,45.42",\
 "85.55,84.12,82.69,79.66,74.55,67.58,58.63,47.53",\
 "87.57,86.14,84.71,81.68,76.57,69.6,60.65,49.55",\
 "88.12,86.69,85.26,82.23,77.11,70.14,61.2,50.1");
        }
        fall_constraint(template_348) {
 values("88.09,86.69,85.27,81.96,75.87,67.08,54.59,36.99",\
 "88.97,87.58,86.16,82.85,76.76,67.96,55.48,37.88",\
 "89.65,88.26,86.84,83.52,77.43,68.64,56.15,38.56",\
 "90.73,89.33,87.91,84.6,78.51,69.72,57.23,39.63",\
 "92.37,90.98,89.56,86.24,80.16,71.36,58.87,41.28",\
 "94.47,93.08,91.66,88.35,82.26,73.46,60.98,43.38",\
 "96.49,95.1,93.68,90.37,84.28,75.48,63,45.4",\
 "97.04,95.65,94.23,90.92,84.83,76.03,63.55,45.95");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_348) {
 values("-44.58,-43,-41.41,-38.07,-32.43,-24.72,-14.82,-2.53",\
 "-45.41,-43.83,-42.24,-38.9,-33.25,-25.55,-15.65,-3.35",\
 "-46.02,-44.44,-42.85,-39.51,-33.86,-26.16,-16.26,-3.97",\
 "-47,-45.43,-43.84,-40.5,-34.85,-27.14,-17.24,-4.95",\
 "-48.49,-46.91,-45.33,-41.99,-36.34,-28.63,-18.73,-6.44",\
 "-50.39,-48.81,-47.22,-43.88,-38.24,-30.53,-20.63,-8.34",\
 "-52.2,-50.62,-49.03,-45.69,-40.04,-32.34,-22.44,-10.15",\
 "-52.69,-51.11,-49.52,-46.18,-40.53,-32.83,-22.93,-10.64");
        }
        fall_constraint(template_348) {
 values("-47.83,-46.29,-44.71,-41.05,-34.33,-24.6,-10.78,8.69",\
 "-48.66,-47.11,-45.54,-41.88,-35.16,-25.43,-11.61,7.86",\
 "-49.27,-47.73,-46.15,-42.49,-35.77,-26.04,-12.22,7.25",\
 "-50.25,-48.71,-47.14,-43.48,-36.75,-27.03,-13.21,6.26",\
 "-51.74,-50.2,-48.62,-44.96,-38.24,-28.51,-14.7,4.77",\
 "-53.64,-52.1,-50.52,-46.86,-40.14,-30.41,-16.59,2.88",\
 "-55.45,-53.9,-52.33,-48.67,-41.95,-32.22,-18.4,1.07",\
 "-55.94,-54.4,-52.82,-49.16,-42.44,-32.71,-18.89,0.58");
        }
      }
    }
    pin("pkt_hit_index[0]") {
      direction : input;
      capacitance : 1.5649;
      rise_capacitance : 1.564933;
      rise_capacitance_range (1.426891, 1.564933);
      fall_capacitance : 1.564456;
      fall_capacitance_range (1.421702, 1.564456);
      max_transition : 319.13757;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_349) {
 values("77.9,76.48,75.04,72.03,66.93,59.97,51.03,39.94",\
 "78.79,77.37,75.93,72.91,67.82,60.86,51.92,40.83",\
 "79.47,78.04,76.6,73.59,68.49,61.54,52.59,41.5",\
 "80.55,79.12,77.68,74.67,69.57,62.61,53.67,42.58",\
 "82.19,80.76,79.32,76.31,71.21,64.26,55.31,44.23",\
 "84.29,82.87,81.43,78.41,73.32,66.36,57.42,46.33",\
 "86.31,84.89,83.45,80.43,75.34,68.38,59.44,48.35",\
 "86.86,85.44,84,80.98,75.89,68.93,59.99,48.9");
        }
        fall_constraint(template_349) {
 values("86.79,85.39,83.96,80.65,74.59,65.8,53.32,35.75",\
 "87.67,86.28,84.85,81.54,75.47,66.69,54.21,36.63",\
 "88.35,86.96,85.52,82.22,76.15,67.37,54.89,37.31",\
 "89.43,88.04,86.6,83.3,77.23,68.44,55.96,38.39",\
 "91.07,89.68,88.24,84.94,78.87,70.09,57.61,40.03",\
 "93.18,91.78,90.35,87.04,80.98,72.19,59.71,42.14",\
 "95.2,93.8,92.37,89.06,83,74.21,61.73,44.16",\
 "95.74,94.35,92.92,89.61,83.54,74.76,62.28,44.7");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_349) {
 values("-43.33,-41.75,-40.16,-36.83,-31.21,-23.52,-13.62,-1.35",\
 "-44.16,-42.58,-40.98,-37.66,-32.04,-24.35,-14.45,-2.18",\
 "-44.77,-43.19,-41.59,-38.27,-32.65,-24.96,-15.06,-2.79",\
 "-45.75,-44.18,-42.58,-39.26,-33.63,-25.94,-16.05,-3.77",\
 "-47.24,-45.66,-44.07,-40.75,-35.12,-27.43,-17.54,-5.26",\
 "-49.14,-47.56,-45.97,-42.64,-37.02,-29.33,-19.44,-7.16",\
 "-50.95,-49.37,-47.77,-44.45,-38.83,-31.14,-21.24,-8.97",\
 "-51.44,-49.86,-48.26,-44.94,-39.32,-31.63,-21.73,-9.46");
        }
        fall_constraint(template_349) {
 values("-46.6,-45.05,-43.46,-39.81,-33.11,-23.4,-9.59,9.86",\
 "-47.42,-45.88,-44.29,-40.64,-33.94,-24.23,-10.41,9.03",\
 "-48.04,-46.49,-44.9,-41.25,-34.55,-24.84,-11.03,8.42",\
 "-49.02,-47.48,-45.88,-42.23,-35.54,-25.83,-12.01,7.43",\
 "-50.51,-48.97,-47.37,-43.72,-37.02,-27.31,-13.5,5.94",\
 "-52.41,-50.86,-49.27,-45.62,-38.92,-29.21,-15.4,4.05",\
 "-54.21,-52.67,-51.08,-47.43,-40.73,-31.02,-17.2,2.24",\
 "-54.71,-53.16,-51.57,-47.92,-41.22,-31.51,-17.7,1.75");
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
        cell_rise(template_282) {
 values("186.67,190.93,203.37,251.19,314.79",\
 "188.19,192.45,204.89,252.71,316.31",\
 "190.79,195.05,207.49,255.31,318.91",\
 "192.79,197.05,209.49,257.31,320.91",\
 "194.69,198.95,211.39,259.21,322.81",\
 "195.2,199.46,211.91,259.72,323.32");
        }
        rise_transition(template_283) {
 values("4.5,7.6,21.09,39.66,77.3,152.96,304.55");
        }
        cell_fall(template_284) {
 values("186.5,190.57,194.54,215.89,243.85,299.71",\
 "188.01,192.09,196.06,217.4,245.36,301.23",\
 "190.62,194.69,198.66,220.01,247.97,303.83",\
 "192.61,196.69,200.66,222,249.97,305.83",\
 "194.51,198.59,202.56,223.91,251.87,307.73",\
 "195.03,199.1,203.07,224.42,252.38,308.24");
        }
        fall_transition(template_283) {
 values("4.39,7.08,18.61,34.38,66.47,131.16,260.95");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_282) {
 values("195.46,199.71,212.15,259.97,323.57",\
 "196.94,201.2,213.64,261.46,325.06",\
 "199.53,203.79,216.23,264.05,327.65",\
 "201.54,205.8,218.24,266.05,329.66",\
 "203.46,207.72,220.16,267.98,331.58",\
 "203.98,208.24,220.68,268.49,332.1");
        }
        rise_transition(template_283) {
 values("4.62,7.71,21.18,39.74,77.38,153.04,304.63");
        }
        cell_fall(template_284) {
 values("195.23,199.31,203.28,224.62,252.58,308.44",\
 "196.72,200.8,204.76,226.11,254.07,309.93",\
 "199.31,203.39,207.35,228.7,256.66,312.52",\
 "201.32,205.39,209.36,230.7,258.66,314.52",\
 "203.24,207.31,211.28,232.63,260.59,316.45",\
 "203.76,207.83,211.8,233.14,261.11,316.97");
        }
        fall_transition(template_285) {
 values("4.42,10.93,18.63,34.4,66.49,131.18,260.96");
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
        cell_rise(template_160) {
 values("186.92,191.21,203.65,251.47,315.07",\
 "188.43,192.72,205.16,252.98,316.59",\
 "191.04,195.33,207.77,255.59,319.19",\
 "193.03,197.32,209.76,257.58,321.19",\
 "194.93,199.22,211.67,259.48,323.09",\
 "195.45,199.74,212.18,260,323.6");
        }
        rise_transition(template_163) {
 values("4.48,7.63,21.1,39.67,77.31,152.97,304.56");
        }
        cell_fall(template_162) {
 values("186.78,190.89,194.86,216.2,244.17,300.03",\
 "188.3,192.41,196.37,217.72,245.68,301.54",\
 "190.9,195.01,198.98,220.32,248.28,304.15",\
 "192.9,197.01,200.97,222.32,250.28,306.14",\
 "194.8,198.91,202.87,224.22,252.18,308.04",\
 "195.32,199.42,203.39,224.74,252.7,308.56");
        }
        fall_transition(template_163) {
 values("4.35,7.09,18.61,34.39,66.48,131.18,260.97");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_160) {
 values("195.72,200.01,212.45,260.27,323.88",\
 "197.21,201.5,213.94,261.76,325.36",\
 "199.8,204.09,216.53,264.35,327.95",\
 "201.8,206.09,218.53,266.35,329.96",\
 "203.73,208.02,220.46,268.27,331.88",\
 "204.25,208.54,220.97,268.79,332.4");
        }
        rise_transition(template_163) {
 values("4.6,7.74,21.2,39.76,77.39,153.05,304.65");
        }
        cell_fall(template_162) {
 values("195.53,199.64,203.6,224.94,252.91,308.77",\
 "197.01,201.12,205.09,226.43,254.39,310.26",\
 "199.6,203.71,207.68,229.02,256.98,312.85",\
 "201.61,205.72,209.68,231.02,258.99,314.85",\
 "203.53,207.64,211.6,232.95,260.91,316.77",\
 "204.05,208.16,212.12,233.47,261.43,317.29");
        }
        fall_transition(template_163) {
 values("4.41,7.14,18.64,34.41,66.5,131.2,260.99");
        }
      }
    }
    }
  }
}
