/* Cut down from the slice's FF view of revision A to seven ports, pins only */
library (prc_slice_ff) {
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
  nom_temperature : 0.0;
  nom_voltage : 0.77;

  voltage_map("VDD", 0.77);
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
      capacitance : 4.2913;
      rise_capacitance : 4.287703;
      rise_capacitance_range (3.749172, 4.287703);
      fall_capacitance : 4.291323;
      fall_capacitance_range (3.717623, 4.291323);
      max_transition : 157.85864;
    }
    pin("lkp_req_valid") {
      direction : input;
      capacitance : 0.6630;
      rise_capacitance : 0.662926;
      rise_capacitance_range (0.547650, 0.662926);
      fall_capacitance : 0.662976;
      fall_capacitance_range (0.538252, 0.662976);
      max_transition : 159.88336;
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
      ways_through : "8 66.92719";
      capacitance : 1.6604;
      rise_capacitance : 1.659377;
      rise_capacitance_range (1.430146, 1.659377);
      fall_capacitance : 1.660447;
      fall_capacitance_range (1.410537, 1.660447);
      max_transition : 159.62608;
    }
    pin("srch_credit") {
      direction : input;
      capacitance : 3.3898;
      rise_capacitance : 3.389542;
      rise_capacitance_range (3.224498, 3.389542);
      fall_capacitance : 3.389796;
      fall_capacitance_range (3.218421, 3.389796);
      max_transition : 157.01852;
    }
    pin("srch_valid") {
      direction : output;
      ways_through : "1 132.58273";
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
      capacitance : 1.0424;
      rise_capacitance : 1.042382;
      rise_capacitance_range (0.914029, 1.042382);
      fall_capacitance : 1.042046;
      fall_capacitance_range (0.906721, 1.042046);
      max_transition : 159.68913;
    }
    pin("lkp_req_key[0]") {
      direction : input;
      capacitance : 1.0841;
      rise_capacitance : 1.084106;
      rise_capacitance_range (0.955753, 1.084106);
      fall_capacitance : 1.083770;
      fall_capacitance_range (0.948445, 1.083770);
      max_transition : 159.73900;
    }
    }
  }
}
