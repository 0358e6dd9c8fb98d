library (mini_INVBUF_SS) {
  cell (BUFx2_ASAP7_75t_R) {
    pin (Y) {
      direction : output;
      timing () {
        related_pin : "A";
        cell_rise (t) { index_1 ("10"); index_2 ("1"); values ("60.00"); }
        cell_fall (t) { index_1 ("10"); index_2 ("1"); values ("60.00"); }
        rise_transition (t) { index_1 ("10"); index_2 ("1"); values ("45.00"); }
        fall_transition (t) { index_1 ("10"); index_2 ("1"); values ("45.00"); }
      }
    }
  }
  cell (INVx1_ASAP7_75t_R) {
    pin (Y) {
      direction : output;
      timing () {
        related_pin : "A";
        cell_rise (t) { index_1 ("10"); index_2 ("1"); values ("60.00"); }
        cell_fall (t) { index_1 ("10"); index_2 ("1"); values ("60.00"); }
        rise_transition (t) { index_1 ("10"); index_2 ("1"); values ("45.00"); }
        fall_transition (t) { index_1 ("10"); index_2 ("1"); values ("45.00"); }
      }
    }
  }
}
