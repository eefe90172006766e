/* Cut down from the slice's SS view of revision A to seven ports, setup and output arcs only */
library (prc_slice_ss) {
  comment : "";
  delay_model : table_lookup;
  simulation : false;
  define (same_signal, pin, string);
  define (ways_through, pin, string);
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
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,2.471,5,10,20,40,80,158.165");
  }
  lu_table_template(template_26) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,2.471,5,10,20,40,80,158.165");
    index_2("0,2.498,5,10,20,40,80,159.898");
  }
  lu_table_template(template_27) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,158.165");
    index_2("0.4463,2.88,11.52,46.08,92.16");
  }
  lu_table_template(template_28) {
    variable_1 : total_output_net_capacitance;
    index_1("0.4463,1.44,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_29) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,158.165");
    index_2("0.4463,2.88,5.76,23.04,46.08,92.16");
  }
  lu_table_template(template_30) {
    variable_1 : total_output_net_capacitance;
    index_1("0.4463,1.44,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_31) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,158.165");
    index_2("0.4463,2.88,23.04,46.08,92.16");
  }
  lu_table_template(template_38) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,2.471,5,10,20,40,80,158.165");
    index_2("0,2.495,5,10,20,40,80,159.685");
  }
  lu_table_template(template_39) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,2.471,5,10,20,40,80,158.165");
    index_2("0,2.456,5,10,20,40,80,157.18");
  }
  lu_table_template(template_44) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,158.165");
    index_2("0.8672,5.76,46.08,92.16");
  }
  lu_table_template(template_45) {
    variable_1 : total_output_net_capacitance;
    index_1("0.8672,1.44,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_46) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,158.165");
    index_2("0.8672,2.88,11.52,46.08,92.16");
  }
  lu_table_template(template_47) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,159.685");
    index_2("0.8672,2.88,11.52,46.08,92.16");
  }
  lu_table_template(template_48) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,159.685");
    index_2("0.8672,2.88,5.76,11.52,46.08,92.16");
  }
  lu_table_template(template_49) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,159.685");
    index_2("0.8672,2.88,23.04,46.08,92.16");
  }
  lu_table_template(template_170) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,2.471,5,10,20,40,80,158.165");
    index_2("0,2.496,5,10,20,40,80,159.763");
  }
  lu_table_template(template_195) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,2.471,5,10,20,40,80,158.165");
    index_2("0,2.496,5,10,20,40,80,159.718");
  }
  type ("lkp_req_key") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("prc_slice") {
    area : 10098.287;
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
      capacitance : 3.7954;
      rise_capacitance : 3.794432;
      rise_capacitance_range (3.246722, 3.794432);
      fall_capacitance : 3.795392;
      fall_capacitance_range (3.219482, 3.795392);
      max_transition : 158.16460;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("227.85,228.48,229.11,230.36,232.75,237.28,243.45,251.15");
        }
        cell_fall(template_2) {
 values("237.29,237.87,238.45,239.67,242.42,248.03,257.11,270.38");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("272.9,273.53,274.16,275.4,277.78,282.26,288.4,296.04");
        }
        cell_fall(template_2) {
 values("285.9,286.47,287.06,288.29,291.04,296.62,305.72,318.93");
        }
      }
    }
    pin("lkp_req_valid") {
      direction : input;
      capacitance : 0.5871;
      rise_capacitance : 0.587013;
      rise_capacitance_range (0.455566, 0.587013);
      fall_capacitance : 0.587135;
      fall_capacitance_range (0.447485, 0.587135);
      max_transition : 159.89757;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_26) {
 values("83.23,84,84.78,86.33,89.31,94.28,100.7,109.19",\
 "82.64,83.41,84.19,85.74,88.72,93.69,100.11,108.59",\
 "82.03,82.81,83.58,85.13,88.12,93.09,99.5,107.99",\
 "80.85,81.63,82.4,83.95,86.94,91.91,98.32,106.81",\
 "78.58,79.36,80.13,81.68,84.66,89.63,96.05,104.54",\
 "74.28,75.05,75.83,77.38,80.36,85.33,91.75,100.23",\
 "68.42,69.19,69.97,71.52,74.5,79.47,85.89,94.37",\
 "61.1,61.87,62.65,64.2,67.18,72.15,78.57,87.05");
        }
        fall_constraint(template_26) {
 values("98.07,98.78,99.5,100.94,104.19,110.29,118.86,130.95",\
 "97.48,98.19,98.91,100.34,103.6,109.7,118.27,130.36",\
 "96.87,97.59,98.3,99.74,102.99,109.1,117.67,129.76",\
 "95.69,96.41,97.12,98.56,101.81,107.92,116.49,128.58",\
 "93.42,94.13,94.85,96.29,99.54,105.64,114.22,126.3",\
 "89.12,89.83,90.55,91.98,95.24,101.34,109.91,122",\
 "83.25,83.97,84.69,86.12,89.37,95.48,104.05,116.14",\
 "75.93,76.65,77.37,78.8,82.05,88.16,96.73,108.82");
        }
      }
    }
    pin("lkp_rsp_hit") {
      direction : output;
      capacitance : 0.4463;
      rise_capacitance : 0.446265;
      rise_capacitance_range (0.446265, 0.446265);
      fall_capacitance : 0.446265;
      fall_capacitance_range (0.446265, 0.446265);
      max_transition : 160.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_27) {
 values("359.71,368.9,398,511.63,662.86",\
 "369.13,378.32,407.42,521.06,672.28",\
 "375.3,384.49,413.59,527.23,678.45",\
 "383.01,392.2,421.3,534.93,686.16");
        }
        rise_transition(template_28) {
 values("10,16.81,27.17,48.57,92.26,180.45,357.31,711.32");
        }
        cell_fall(template_29) {
 values("348.63,356.74,364.87,408.63,465.96,580.38",\
 "358.05,366.16,374.29,418.05,475.38,589.8",\
 "364.23,372.33,380.46,424.22,481.55,595.97",\
 "371.93,380.04,388.17,431.93,489.26,603.68");
        }
        fall_transition(template_30) {
 values("10.04,14.91,37.66,68.89,132.59,260.94,518.53");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_31) {
 values("386.39,395.58,462.62,538.31,689.54",\
 "395.75,404.94,471.98,547.67,698.9",\
 "401.89,411.09,478.13,553.82,705.04",\
 "409.54,418.73,485.77,561.46,712.69");
        }
        rise_transition(template_28) {
 values("10.08,16.86,27.2,48.58,92.26,180.46,357.31,711.32");
        }
        cell_fall(template_29) {
 values("374.92,383.03,391.16,434.93,492.26,606.68",\
 "384.28,392.39,400.52,444.29,501.62,616.04",\
 "390.43,398.54,406.67,450.43,507.76,622.19",\
 "398.07,406.18,414.31,458.08,515.41,629.83");
        }
        fall_transition(template_30) {
 values("10.12,14.98,37.73,68.96,132.66,261,518.6");
        }
      }
    }
    pin("rst_n") {
      direction : input;
      ways_through : "8 102.33827";
      capacitance : 1.4150;
      rise_capacitance : 1.413746;
      rise_capacitance_range (1.152668, 1.413746);
      fall_capacitance : 1.414966;
      fall_capacitance_range (1.133870, 1.414966);
      max_transition : 159.68546;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_38) {
 values("309.16,309.77,310.39,311.61,313.87,317.03,321.06,325.67",\
 "308.57,309.18,309.8,311.02,313.28,316.44,320.47,325.07",\
 "307.97,308.58,309.19,310.41,312.68,315.83,319.86,324.47",\
 "306.79,307.4,308.01,309.23,311.5,314.65,318.68,323.29",\
 "304.51,305.13,305.74,306.96,309.22,312.38,316.41,321.02",\
 "300.21,300.82,301.44,302.66,304.92,308.08,312.11,316.71",\
 "294.35,294.96,295.57,296.79,299.06,302.22,306.25,310.85",\
 "287.03,287.64,288.25,289.47,291.74,294.9,298.93,303.53");
        }
        fall_constraint(template_38) {
 values("307.83,308.47,309.12,310.42,313.31,318.11,325.31,336.36",\
 "307.24,307.88,308.53,309.83,312.72,317.52,324.72,335.77",\
 "306.64,307.28,307.93,309.22,312.12,316.92,324.12,335.16",\
 "305.46,306.1,306.75,308.05,310.94,315.74,322.94,333.98",\
 "303.18,303.83,304.47,305.77,308.66,313.47,320.66,331.71",\
 "298.88,299.52,300.17,301.47,304.36,309.16,316.36,327.41",\
 "293.02,293.66,294.31,295.61,298.5,303.3,310.5,321.55",\
 "285.7,286.34,286.99,288.29,291.18,295.98,303.18,314.23");
        }
      }
    }
    pin("srch_credit") {
      direction : input;
      capacitance : 3.2837;
      rise_capacitance : 3.283667;
      rise_capacitance_range (3.116775, 3.283667);
      fall_capacitance : 3.283710;
      fall_capacitance_range (3.110332, 3.283710);
      max_transition : 157.17973;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_39) {
 values("104.01,104.91,105.84,107.73,111.62,119.29,132.57,151.23",\
 "103.42,104.32,105.24,107.14,111.03,118.7,131.98,150.64",\
 "102.81,103.71,104.64,106.53,110.43,118.09,131.37,150.04",\
 "101.63,102.53,103.46,105.35,109.25,116.92,130.19,148.86",\
 "99.36,100.26,101.19,103.08,106.98,114.64,127.92,146.59",\
 "95.06,95.96,96.89,98.78,102.68,110.34,123.62,142.29",\
 "89.21,90.11,91.04,92.93,96.83,104.49,117.77,136.44",\
 "81.91,82.81,83.74,85.63,89.52,97.19,110.47,129.13");
        }
        fall_constraint(template_39) {
 values("109.77,110.62,111.5,113.3,117.05,124.78,139.11,159.48",\
 "109.18,110.03,110.91,112.71,116.46,124.19,138.52,158.89",\
 "108.58,109.43,110.31,112.1,115.86,123.59,137.91,158.29",\
 "107.4,108.25,109.13,110.92,114.68,122.41,136.73,157.11",\
 "105.13,105.98,106.86,108.65,112.4,120.13,134.46,154.83",\
 "100.83,101.68,102.56,104.35,108.11,115.84,130.16,150.54",\
 "94.98,95.83,96.7,98.5,102.25,109.98,124.31,144.68",\
 "87.67,88.52,89.4,91.2,94.95,102.68,117.01,137.38");
        }
      }
    }
    pin("srch_valid") {
      direction : output;
      ways_through : "1 213.26416";
      capacitance : 0.8672;
      rise_capacitance : 0.867249;
      rise_capacitance_range (0.867249, 0.867249);
      fall_capacitance : 0.867249;
      fall_capacitance_range (0.867249, 0.867249);
      max_transition : 160.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_44) {
 values("382.9,395.08,487.87,593.79",\
 "392.31,404.5,497.29,603.2",\
 "398.47,410.66,503.45,609.36",\
 "406.16,418.35,511.14,617.05");
        }
        rise_transition(template_45) {
 values("10.3,12.98,20.11,35.26,66.67,130.32,258.31,514.67");
        }
        cell_fall(template_46) {
 values("386.07,390.84,407.34,468.75,550.59",\
 "395.48,400.26,416.76,478.17,560.01",\
 "401.65,406.42,422.92,484.33,566.17",\
 "409.33,414.11,430.61,492.01,573.85");
        }
        fall_transition(template_45) {
 values("9.87,11.84,17.2,28.5,51.97,100.03,197.49,392.94");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_44) {
 values("406.74,418.93,511.72,617.63",\
 "416.09,428.29,521.07,626.99",\
 "422.24,434.43,527.22,633.13",\
 "429.87,442.06,534.85,640.76");
        }
        rise_transition(template_45) {
 values("10.36,13.03,20.16,35.3,66.68,130.32,258.31,514.67");
        }
        cell_fall(template_46) {
 values("408.93,413.72,430.22,491.62,573.46",\
 "418.29,423.07,439.58,500.98,582.82",\
 "424.43,429.21,445.72,507.12,588.96",\
 "432.07,436.85,453.35,514.76,596.59");
        }
        fall_transition(template_45) {
 values("9.93,11.9,17.25,28.53,52,100.03,197.5,392.94");
        }
      }
      timing() {
        related_pin : "rst_n";
        timing_sense : positive_unate;
        timing_type : combinational;
        sdf_cond : "1'b1";
        cell_rise(template_47) {
 values("213.26,218.55,238.77,318.24,424.15",\
 "217.8,223.09,243.31,322.78,428.69",\
 "220.86,226.15,246.37,325.84,431.75",\
 "224.7,229.99,250.21,329.67,435.59",\
 "229.01,234.29,254.52,333.98,439.89");
        }
        rise_transition(template_45) {
 values("10.3,12.98,20.11,35.26,66.67,130.32,258.31,514.67");
        }
        cell_fall(template_48) {
 values("223.68,228.46,234.29,244.96,306.36,388.2",\
 "228.91,233.69,239.52,250.19,311.59,393.43",\
 "233.49,238.26,244.1,254.76,316.17,398.01",\
 "240.38,245.15,250.99,261.65,323.06,404.9",\
 "250.79,255.56,261.4,272.06,333.47,415.31");
        }
        fall_transition(template_45) {
 values("9.87,11.84,17.2,28.5,51.97,100.03,197.49,392.94");
        }
      }
      timing() {
        related_pin : "rst_n";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise(template_49) {
 values("231.47,236.76,283.49,336.45,442.36",\
 "235.96,241.25,287.98,340.94,446.85",\
 "238.96,244.26,290.99,343.94,449.86",\
 "242.8,248.09,294.82,347.78,453.69",\
 "247.19,252.48,299.21,352.17,458.08");
        }
        rise_transition(template_45) {
 values("10.36,13.03,20.16,35.3,66.68,130.32,258.31,514.67");
        }
        cell_fall(template_48) {
 values("241.03,245.81,251.65,262.31,323.72,405.55",\
 "246.25,251.03,256.87,267.53,328.94,410.77",\
 "250.82,255.6,261.44,272.11,333.51,415.35",\
 "257.68,262.46,268.3,278.96,340.36,422.2",\
 "268.2,272.98,278.82,289.48,350.89,432.72");
        }
        fall_transition(template_45) {
 values("9.93,11.9,17.25,28.53,52,100.03,197.5,392.94");
        }
      }
    }
    bus("lkp_req_key") {
      bus_type : lkp_req_key;
      direction : input;
      capacitance : 0.0000;
    pin("lkp_req_key[1]") {
      direction : input;
      capacitance : 0.9718;
      rise_capacitance : 0.971840;
      rise_capacitance_range (0.832155, 0.971840);
      fall_capacitance : 0.971715;
      fall_capacitance_range (0.826125, 0.971715);
      max_transition : 159.71783;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_195) {
 values("-47.33,-46.34,-45.34,-43.36,-39.58,-32.23,-20.86,-4.97",\
 "-47.92,-46.93,-45.93,-43.95,-40.17,-32.82,-21.45,-5.56",\
 "-48.53,-47.54,-46.54,-44.55,-40.77,-33.42,-22.05,-6.16",\
 "-49.71,-48.72,-47.72,-45.73,-41.95,-34.6,-23.23,-7.34",\
 "-51.98,-50.99,-49.99,-48.01,-44.23,-36.87,-25.51,-9.61",\
 "-56.28,-55.29,-54.29,-52.31,-48.53,-41.18,-29.81,-13.92",\
 "-62.15,-61.15,-60.16,-58.17,-54.39,-47.04,-35.67,-19.78",\
 "-69.47,-68.47,-67.48,-65.49,-61.71,-54.36,-42.99,-27.1");
        }
        fall_constraint(template_195) {
 values("-42.05,-41.19,-40.32,-38.59,-34.78,-27.25,-14.76,1.84",\
 "-42.64,-41.78,-40.91,-39.18,-35.37,-27.84,-15.35,1.25",\
 "-43.25,-42.38,-41.52,-39.78,-35.98,-28.44,-15.95,0.65",\
 "-44.43,-43.56,-42.7,-40.96,-37.16,-29.62,-17.13,-0.53",\
 "-46.7,-45.84,-44.97,-43.23,-39.43,-31.9,-19.4,-2.8",\
 "-51,-50.14,-49.27,-47.54,-43.73,-36.2,-23.71,-7.11",\
 "-56.86,-56,-55.14,-53.4,-49.6,-42.06,-29.57,-12.97",\
 "-64.18,-63.32,-62.46,-60.72,-56.92,-49.38,-36.89,-20.29");
        }
      }
    }
    pin("lkp_req_key[0]") {
      direction : input;
      capacitance : 1.0136;
      rise_capacitance : 1.013564;
      rise_capacitance_range (0.873879, 1.013564);
      fall_capacitance : 1.013439;
      fall_capacitance_range (0.867849, 1.013439);
      max_transition : 159.76338;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_170) {
 values("-48.55,-47.56,-46.56,-44.58,-40.79,-33.43,-22.06,-6.14",\
 "-49.14,-48.15,-47.15,-45.17,-41.38,-34.02,-22.65,-6.73",\
 "-49.74,-48.75,-47.76,-45.78,-41.99,-34.62,-23.25,-7.34",\
 "-50.92,-49.93,-48.94,-46.96,-43.17,-35.8,-24.43,-8.52",\
 "-53.2,-52.2,-51.21,-49.23,-45.44,-38.07,-26.71,-10.79",\
 "-57.5,-56.51,-55.51,-53.53,-49.74,-42.38,-31.01,-15.09",\
 "-63.36,-62.37,-61.38,-59.39,-55.61,-48.24,-36.87,-20.96",\
 "-70.68,-69.69,-68.7,-66.71,-62.93,-55.56,-44.19,-28.28");
        }
        fall_constraint(template_170) {
 values("-43.06,-42.2,-41.33,-39.59,-35.79,-28.25,-15.77,0.8",\
 "-43.65,-42.79,-41.92,-40.18,-36.38,-28.84,-16.36,0.21",\
 "-44.26,-43.39,-42.53,-40.79,-36.99,-29.44,-16.97,-0.39",\
 "-45.44,-44.57,-43.71,-41.97,-38.17,-30.62,-18.15,-1.57",\
 "-47.71,-46.84,-45.98,-44.24,-40.44,-32.89,-20.42,-3.85",\
 "-52.01,-51.15,-50.28,-48.54,-44.74,-37.2,-24.72,-8.15",\
 "-57.87,-57.01,-56.14,-54.41,-50.6,-43.06,-30.58,-14.01",\
 "-65.19,-64.33,-63.46,-61.73,-57.92,-50.38,-37.9,-21.33");
        }
      }
    }
    }
  }
}
