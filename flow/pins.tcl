# Kerava-SRT pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set x_middle [expr {$die_x1 / 2}]
set y_middle [expr {$die_y1 / 2}]
set span $::env(PIN_SPAN_UM)

# Lowest point that a west pin may take: below the ingress table in the north-west corner
set west_top $die_y1
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMin] <= [[$block getCoreArea] xMin]} {
    set west_top [expr {min($west_top, [$box yMin] / double($dbu))}]
  }
}

# Fix the core clock at the middle of the north edge
set track_x [expr {round(($x_middle - 0.012) / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk_core -layer M5 -location [list $track_x $die_y1] -pin_size {0.024 0.192} -force_to_die_boundary
puts "pins: clk_core at $track_x on the north edge"

# Keep the timestamp and the core reset beside it
set region [format "top:%.2f-%.2f" [expr {$x_middle - $span / 2}] [expr {$x_middle + $span / 2}]]
set_io_pin_constraint -pin_names {timestamp[*] rst_core_n} -region $region

# Put the ingress stream on the west edge, below the ingress table
set west_middle [expr {$west_top / 2}]
set region [format "left:%.2f-%.2f" [expr {$west_middle - $span / 2}] [expr {$west_middle + $span / 2}]]
set_io_pin_constraint -pin_names {clk_ingress rst_ingress_n s_axis_*} -region $region
puts "pins: ingress stream at $region"

# Put the report stream on the east edge
set region [format "right:%.2f-%.2f" [expr {$y_middle - $span / 2}] [expr {$y_middle + $span / 2}]]
set_io_pin_constraint -pin_names {m_axis_*} -region $region

# Put the test ports on the south edge
set region [format "bottom:%.2f-%.2f" [expr {$x_middle - $span / 2}] [expr {$x_middle + $span / 2}]]
set_io_pin_constraint -pin_names {scan_en test_mode scan_in[*] scan_out[*]} -region $region
