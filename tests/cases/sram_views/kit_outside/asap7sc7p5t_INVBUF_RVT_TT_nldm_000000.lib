library (mini_INVBUF_TT) {
  cell (BUFx2_ASAP7_75t_R) {
    pin (Y) {
      direction : output;
      timing () {
        related_pin : "A";
        cell_rise (t) { index_1 ("10"); index_2 ("1"); values ("20.00"); }
        cell_fall (t) { index_1 ("10"); index_2 ("1"); values ("20.00"); }
        rise_transition (t) { index_1 ("10"); index_2 ("1"); values ("15.00"); }
        fall_transition (t) { index_1 ("10"); index_2 ("1"); values ("15.00"); }
      }
    }
  }
  cell (INVx1_ASAP7_75t_R) {
    pin (Y) {
      direction : output;
      timing () {
        related_pin : "A";
        cell_rise (t) { index_1 ("10"); index_2 ("1"); values ("20.00"); }
        cell_fall (t) { index_1 ("10"); index_2 ("1"); values ("20.00"); }
        rise_transition (t) { index_1 ("10"); index_2 ("1"); values ("15.00"); }
        fall_transition (t) { index_1 ("10"); index_2 ("1"); values ("15.00"); }
      }
    }
  }
}
