library (mini_SEQ_SS) {
  cell (DFFHQNx1_ASAP7_75t_R) {
    pin (QN) {
      direction : output;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        cell_rise (t) { index_1 ("10"); index_2 ("1"); values ("150.00"); }
        cell_fall (t) { index_1 ("10"); index_2 ("1"); values ("150.00"); }
        rise_transition (t) { index_1 ("10"); index_2 ("1"); values ("60.00"); }
        fall_transition (t) { index_1 ("10"); index_2 ("1"); values ("60.00"); }
      }
    }
    pin (D) {
      direction : input;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (c) { index_1 ("10"); index_2 ("10"); values ("45.00"); }
        fall_constraint (c) { index_1 ("10"); index_2 ("10"); values ("45.00"); }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (c) { index_1 ("10"); index_2 ("10"); values ("36.00"); }
        fall_constraint (c) { index_1 ("10"); index_2 ("10"); values ("36.00"); }
      }
    }
  }
}
