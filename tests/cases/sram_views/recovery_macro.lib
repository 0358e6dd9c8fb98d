library (recovery_macro) {
  time_unit : "1ns";
  capacitive_load_unit (1,pf);
  operating_conditions (tt_1.0_25.0) {
    process : 1;
    temperature : 25;
    voltage : 0.7;
  }
  default_operating_conditions : tt_1.0_25.0;
  cell (recovery_macro) {
    area : 10.0;
    pin (clk) {
      direction : input;
      capacitance : 0.025;
      clock : true;
    }
    pin (reset_n) {
      direction : input;
      capacitance : 0.005;
      timing () {
        related_pin : clk;
        timing_type : recovery_rising;
        rise_constraint (scalar) {
          values ("0.050");
        }
      }
    }
  }
}
