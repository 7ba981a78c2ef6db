/* Timing view of the stand-in tile block for the flow checks' tests: the clock pin's
   insertion tables only, in the form that the tile's views give them */
library (pfe_tile_ss) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : 1pW;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0,20,40,80");
  }
  cell(pfe_tile) {
    area : 200;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 7.9;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_1) {
          values("20,22,24,28");
        }
        cell_fall(template_1) {
          values("21,23,25,29");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_1) {
          values("30,32,34,38");
        }
        cell_fall(template_1) {
          values("31,33,35,39");
        }
      }
    }
    pin("ch_in") {
      direction : input;
      capacitance : 1.0;
    }
    pin("ch_out") {
      direction : output;
    }
  }
}
