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

proc place_centre {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

proc enable_slack {inst} {
  set path [lindex [find_timing_paths -path_delay max -to [get_pins [$inst getName]/ENA]] 0]
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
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
  place_centre $gate $x $y
  lassign [$gate getLocation] new_x new_y
  if {abs($new_x - $old_x) + abs($new_y - $old_y) > 5 * $dbu} {
    incr moved
  }
}
puts "pre tree: $moved of [llength [clock_gates]] clock gates moved more than 5 um, to the centre of their registers"
report_setup "gates at their registers"

# Part a gate's registers into two groups
# Two-means from the two registers farthest apart along the longer side of their box.
proc register_groups {gate} {
  set points {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set centres [list [lrange [lindex $sorted 0] 1 2] [lrange [lindex $sorted end] 1 2]]
  for {set round 0} {$round < 20} {incr round} {
    set groups [list {} {}]
    foreach point $points {
      lassign $point iterm x y
      set distances [lmap centre $centres {expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}}]
      set nearest [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
      lset groups $nearest [concat [lindex $groups $nearest] [list $point]]
    }
    set centres [lmap group $groups {
      list [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]
    }]
  }
  return $groups
}

proc group_reach {group} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cx [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
  set cy [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]
  return [expr {[tcl::mathfunc::max {*}[lmap point $group {expr {abs([lindex $point 1] - $cx) + abs([lindex $point 2] - $cy)}}]] / $dbu}]
}

# Give the second group a gate of its own
proc split_gate {gate groups} {
  set block [ord::get_db_block]
  set name [$gate getName]_split
  set copy [odb::dbInst_create $block [$gate getMaster] $name]
  foreach pin {CLK ENA SE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set old_net [[$gate findITerm GCLK] getNet]
  set net [odb::dbNet_create $block ${name}_gclk]
  $net setSigType [$old_net getSigType]
  [$copy findITerm GCLK] connect $net
  foreach point [lindex $groups 1] {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $net
  }
  foreach inst [list $gate $copy] {
    lassign [clock_budget_reach $inst] x y
    place_centre $inst $x $y
  }
  return $copy
}

# Split the gates whose enable misses
# Only a gate whose registers lie far apart is split, and only where both groups hold a tenth of the
# registers and both branches become shorter. Each gate then clocks later, nearer the register mean.
set split {}
foreach gate [clock_gates] {
  set far [lindex [clock_budget_reach $gate] 2]
  if {$far < $::env(CLOCK_GATE_SPLIT_UM)} continue
  set slack [enable_slack $gate]
  if {$slack >= 0} continue
  set groups [register_groups $gate]
  set sizes [lmap group $groups {llength $group}]
  if {max([group_reach [lindex $groups 0]], [group_reach [lindex $groups 1]]) > 0.8 * $far
      || [tcl::mathfunc::min {*}$sizes] < 0.1 * [tcl::mathop::+ {*}$sizes]} {
    puts [format "pre tree: %s kept whole, its registers form no two groups (reach %.0f um)" [$gate getName] $far]
    continue
  }
  set copy [split_gate $gate $groups]
  lappend split $gate
  puts [format "pre tree: %s split, enable %.1f ps at a reach of %.0f um, now %.0f and %.0f um" [$gate getName] $slack $far \
    [lindex [clock_budget_reach $gate] 2] [lindex [clock_budget_reach $copy] 2]]
}
if {[llength $split]} {
  clock_budget_apply
}
detailed_placement
report_setup "[llength $split] gates split, legalized"

# Repair setup against the budget
repair_timing_helper -setup
detailed_placement
optimize_mirroring
check_placement -verbose
report_setup "after the repair before the tree"
