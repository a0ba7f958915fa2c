/* a Liberty model of baguala_fec that has lost its clk_fec to msc_valid arc, the bad input of record_views */
library (baguala_fec_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  leakage_power_unit : 1pW;
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1v";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;

  cell ("baguala_fec") {
    pin ("clk_fec") {
      direction : input;
      clock : true;
      capacitance : 0.1373;
    }
    pin ("msc_ready") {
      direction : input;
      capacitance : 0.0232;
      timing () {
        related_pin : "clk_fec";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("0.52000");
        }
        fall_constraint (scalar) {
          values ("0.48000");
        }
      }
    }
    pin ("msc_valid") {
      direction : output;
      capacitance : 0.0025;
    }
  }
}
