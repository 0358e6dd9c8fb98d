# Kerava-SRT clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Check that no clock budget reached the tree
# The placement sessions time ideal clocks with latencies. Here no register may see one.
foreach pin [lrange [get_pins -hierarchical * -filter "is_register_clock == 1"] 0 199] {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path ne "NULL" && abs([$path arrival]) > 1e-15} {
    utl::error FLW 930 "[get_full_name $pin] has a clock latency before the tree; no budget may reach this session"
  }
}

# Define the clock wiring rule
# Clock wires get double spacing on M5 to M7, and the way down to the register pins keeps the layers'
# own rules. Their width stays the layers' own, because the kit's width tables allow no double width on
# M5 to M7 (the next width is five times the least): with a double width asked for, the router kept the
# least width and dropped the whole rule, spacing included.
create_ndr -name clock_double -width {M1:M9 *1} -spacing {M1:M4 *1 M5:M7 *2 M8:M9 *1}

# Find the band between the store tiers
set north_edge [[$block getCoreArea] yMax]
set south_edge [[$block getCoreArea] yMin]
set band_bottom $south_edge
set band_top $north_edge
set middle [expr {($north_edge + $south_edge) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match {u_store.*} [$inst getName]]} continue
  set box [$inst getBBox]
  if {[$box yMin] > $middle} {
    set band_top [expr {min($band_top, [$box yMin])}]
  } else {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  }
}
if {$band_top <= $band_bottom} {
  utl::error FLW 931 "no band between the store tiers"
}

# End the core trunk in the middle of the band, below the clock pin
# The trunk runs south from clk_core over the north tier. Its last buffer is fixed while the tree is
# built, so that the branches to both tiers and both regions start from the middle of the band.
set pin_box [[$block findBTerm clk_core] getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set trunk_y [expr {($band_bottom + $band_top) / 2.0 / $dbu}]
set trunk [sta::sta_to_db_inst [insert_buffer -net clk_core -buffer_cell $::env(CLOCK_TRUNK_CELL) \
  -location [list $trunk_x $trunk_y] -buffer_name clk_core_trunk -net_name clk_core_band]]
set_dont_touch [get_cells [$trunk getName]]
puts [format "clock tree: clk_core trunk ends at (%.1f, %.1f) um, band %.1f to %.1f um" \
  $trunk_x $trunk_y [expr {$band_bottom / double($dbu)}] [expr {$band_top / double($dbu)}]]

# Start the ingress tree at the west edge
set pin_box [[$block findBTerm clk_ingress] getBBox]
set root_x [expr {[[$block getCoreArea] xMin] / double($dbu) + 2.0}]
set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set root [sta::sta_to_db_inst [insert_buffer -net clk_ingress -buffer_cell $::env(CLOCK_TRUNK_CELL) \
  -location [list $root_x $root_y] -buffer_name clk_ingress_root -net_name clk_ingress_west]]
set_dont_touch [get_cells [$root getName]]
puts [format "clock tree: clk_ingress root at (%.1f, %.1f) um" $root_x $root_y]

# Time the clocks as propagated while the tree is built
# With ideal clocks the tree builder met the macro pins' negative latency by delaying every register
# instead, and the insertion delay rose from about 340 ps to 427 ps.
set_propagated_clock [all_clocks]

# Ask for the macro clock pins ahead of the registers
# A macro clock pin loads the tree like about 54 flops, so the macros are sinks of the register tree
# from the start. A negative latency on their pins is the tree's target for them, early enough to give
# the SRAM inputs their hold time.
set macro_pins {}
foreach iterm [[[$trunk findITerm Y] getNet] getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} continue
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {[llength $pin] != 1} {
    utl::error FLW 932 "no single timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lappend macro_pins $pin
}
set lead [expr {-$::env(CLOCK_MACRO_LEAD_PS)}]
set_clock_latency $lead $macro_pins
puts "clock tree: [llength $macro_pins] macro clock pins on clk_core, target $lead ps against the registers"
