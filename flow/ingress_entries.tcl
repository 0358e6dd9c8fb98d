# Kerava-SRT ingress write side

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Collect the ingress clock's registers and clock gates in the port and the FIFO
# Only the write side is taken. The FIFO's read side, its read multiplexer and the parser run on clk_core
# and stay where global placement put them, so that the core tree reaches them from its own buffers.
set members {}
foreach cell [all_registers -clock clk_ingress -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![string match {u_ingress_port.*} [$inst getName]] && ![string match {u_ingress_fifo.*} [$inst getName]]} continue
  dict set members $inst 1
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match ICG* [[$driver getMaster] getName]]} {
      dict set members $driver 1
    }
  }
}
if {![dict size $members]} {
  utl::error FLW 951 "no clk_ingress register in the ingress port or FIFO"
}
set area 0.0
foreach inst [dict keys $members] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Size a box on the west edge, centred on the ingress pins
# flow/pins.tcl puts the ingress pins in a window midway below the ingress table, and the box is as tall
# as that window. The members fill half of it. Filled to a third (r44), the box gave the core tree a
# different shape, about 55 ps later at every register, although no core register moved far.
set west_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMin] <= [$core xMin]} {
    set west_top [expr {min($west_top, [$box yMin] / double($dbu))}]
  }
}
set height $::env(PIN_SPAN_UM)
set density 0.5
set width [expr {$area / $density / $height}]
set box_x0 [expr {[$core xMin] / double($dbu)}]
set box_y0 [expr {$west_top / 2 - $height / 2 + $::env(INGRESS_BOX_SHIFT_UM)}]

# Move the write side into the box after global placement
# The members keep their order in x and in y, spread evenly over the box, and the detailed placer
# legalizes them among the cells there. A region during global placement instead rearranged the whole
# core (r40), and a region kept through the tree keeps the clock buffers out, so that its registers were
# reached late (r31).
set located {}
foreach inst [dict keys $members] {
  lappend located [list $inst {*}[$inst getLocation]]
}
set count [llength $located]
set rank 0
foreach entry [lsort -integer -index 1 $located] {
  dict set new_x [lindex $entry 0] [expr {round(($box_x0 + ($rank + 0.5) * $width / $count) * $dbu)}]
  incr rank
}
set rank 0
foreach entry [lsort -integer -index 2 $located] {
  dict set new_y [lindex $entry 0] [expr {round(($box_y0 + ($rank + 0.5) * $height / $count) * $dbu)}]
  incr rank
}
foreach inst [dict keys $members] {
  $inst setLocation [dict get $new_x $inst] [dict get $new_y $inst]
}
puts [format "placement: %d ingress write-side cells (%.0f um2) moved into %.1f x %.1f um at (%.1f, %.1f)" \
  $count $area $width $height $box_x0 $box_y0]
