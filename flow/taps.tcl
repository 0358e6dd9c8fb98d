# Kerava-SRT well taps

# Tap every row, short channel rows included
# A cell must lie within 30 um of a tap along its wells, so taps stand 25 um apart and every row segment
# ends in a tap cell. Rows stop one halo short of each macro, which keeps its pins clear.
set halo $::env(MACRO_HALO_UM)
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 1.0

set taps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    incr taps
  }
}
puts "taps: $taps tap and end cells"
