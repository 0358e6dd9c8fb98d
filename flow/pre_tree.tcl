# Kerava-SRT repair before the tree

source $::env(FLOW_DIR)/clock_budget.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

proc report_setup {label} {
  estimate_parasitics -placement
  set path [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
  puts [format "pre tree: %s, worst setup %.1f ps at %s" $label [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
  report_tns
}

# Move the clock gates to their registers
# The tree builder moves each gate to about the centre of its registers (r29: 7 um away at the median).
# Left beside its enable logic, a gate's enable net only grows long once the tree is built.
set moved 0
foreach gate [clock_gates] {
  lassign [clock_budget_reach $gate] x y far
  if {$far == 0} continue
  lassign [$gate getLocation] old_x old_y
  set master [$gate getMaster]
  $gate setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $gate setPlacementStatus PLACED
  lassign [$gate getLocation] new_x new_y
  if {abs($new_x - $old_x) + abs($new_y - $old_y) > 5 * $dbu} {
    incr moved
  }
}
puts "pre tree: $moved of [llength [clock_gates]] clock gates moved more than 5 um, to the centre of their registers"
detailed_placement
report_setup "gates at their registers, legalized"

# Repair setup against the budget
repair_timing_helper -setup
detailed_placement
optimize_mirroring
check_placement -verbose
report_setup "after the repair before the tree"
