/* Cut down from the slice's TT view of revision A to seven ports, pins only */
library (prc_slice_tt) {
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
  nom_temperature : 25.0;
  nom_voltage : 0.70;

  voltage_map("VDD", 0.70);
  voltage_map("VSS", 0.00);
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
      capacitance : 3.9923;
      rise_capacitance : 3.989462;
      rise_capacitance_range (3.455332, 3.989462);
      fall_capacitance : 3.992322;
      fall_capacitance_range (3.428092, 3.992322);
      max_transition : 158.04311;
    }
    pin("lkp_req_valid") {
      direction : input;
      capacitance : 0.6176;
      rise_capacitance : 0.617649;
      rise_capacitance_range (0.492780, 0.617649);
      fall_capacitance : 0.617018;
      fall_capacitance_range (0.485490, 0.617018);
      max_transition : 159.89185;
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
    }
    pin("rst_n") {
      direction : input;
      ways_through : "8 79.35316";
      capacitance : 1.5113;
      rise_capacitance : 1.510146;
      rise_capacitance_range (1.266426, 1.510146);
      fall_capacitance : 1.511256;
      fall_capacitance_range (1.247716, 1.511256);
      max_transition : 159.66217;
    }
    pin("srch_credit") {
      direction : input;
      capacitance : 3.3260;
      rise_capacitance : 3.325993;
      rise_capacitance_range (3.158646, 3.325993);
      fall_capacitance : 3.325569;
      fall_capacitance_range (3.151331, 3.325569);
      max_transition : 157.11548;
    }
    pin("srch_valid") {
      direction : output;
      ways_through : "1 161.69043";
      capacitance : 0.8672;
      rise_capacitance : 0.867249;
      rise_capacitance_range (0.867249, 0.867249);
      fall_capacitance : 0.867249;
      fall_capacitance_range (0.867249, 0.867249);
      max_transition : 160.00000;
      max_capacitance : 92.16000;
    }
    bus("lkp_req_key") {
      bus_type : lkp_req_key;
      direction : input;
      capacitance : 0.0000;
    pin("lkp_req_key[1]") {
      direction : input;
      capacitance : 0.9996;
      rise_capacitance : 0.999619;
      rise_capacitance_range (0.864678, 0.999619);
      fall_capacitance : 0.999570;
      fall_capacitance_range (0.859381, 0.999570);
      max_transition : 159.70654;
    }
    pin("lkp_req_key[0]") {
      direction : input;
      capacitance : 1.0413;
      rise_capacitance : 1.041343;
      rise_capacitance_range (0.906402, 1.041343);
      fall_capacitance : 1.041294;
      fall_capacitance_range (0.901105, 1.041294);
      max_transition : 159.75378;
    }
    }
  }
}
