/* Bond pad, fast_1p32V_m40C */
library (bondpad_70x70_fast_1p32V_m40C) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1, pf);
  nom_process : 1;
  nom_voltage : 1.32;
  nom_temperature : -40;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;

  /* The pad opening with its metal stack, bonded to the pin of its I/O cell */
  cell (bondpad_70x70) {
    area : 4900;
    dont_touch : true;
    dont_use : true;
    pin (pad) {
      direction : input;
      capacitance : 0;
    }
  }
}
