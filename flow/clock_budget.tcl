# Kerava-SRT clock budget before the tree

# Registers behind a clock gate
proc clock_budget_gate_loads {inst} {
  set loads {}
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

# Centre of a gate's registers and the farthest register from it, in um
# The tree builder moves each gate to about the centre of its registers, so the branch behind the gate
# starts there, wherever the placer left the gate.
proc clock_budget_reach {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set points {}
  foreach load [clock_budget_gate_loads $inst] {
    set box [$load getBBox]
    lappend points [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  if {![llength $points]} {
    return {0 0 0}
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach {x y} $points {
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [expr {[llength $points] / 2}]
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  set far 0.0
  foreach {x y} $points {
    set far [expr {max($far, abs($x - $centre_x) + abs($y - $centre_y))}]
  }
  return [list $centre_x $centre_y $far]
}

# Setup uncertainty of each clock in the stage constraints
proc clock_budget_uncertainty {} {
  set figures [dict create]
  set sdc [open $::env(RESULTS_DIR)/2_floorplan.sdc]
  foreach line [split [read $sdc] \n] {
    if {[regexp {^set_clock_uncertainty -setup (\S+) (\S+)$} $line -> value clock]} {
      dict set figures $clock $value
    }
  }
  close $sdc
  return $figures
}

proc clock_budget_apply {} {
  foreach clock [all_clocks] {
    if {[get_property $clock is_propagated]} {
      utl::error FLW 971 "clock budget: [get_name $clock] is propagated, and the budget is for ideal clocks"
    }
  }
  set block [ord::get_db_block]
  set means [dict create clk_core $::env(CLOCK_BUDGET_CORE_PS) clk_ingress $::env(CLOCK_BUDGET_INGRESS_PS)]

  # Give the clocks the register mean
  # The port budgets count from the register mean once the tree is built, so the clocks themselves
  # carry the mean, and the ports keep their place against the registers.
  dict for {name mean} $means {
    set_clock_latency $mean [get_clocks $name]
  }

  # Widen setup uncertainty by the tree's derates
  # The derates part the early and late arrival at every clock pin, and pessimism removal returns only
  # the shared part of the tree. A latency spread would cost hold as much, and nothing repairs hold here.
  set uncertainty [clock_budget_uncertainty]
  if {[dict size $uncertainty] != [llength [all_clocks]]} {
    utl::error FLW 973 "clock budget: setup uncertainty found for [dict keys $uncertainty] alone"
  }
  dict for {name value} $uncertainty {
    set_clock_uncertainty -setup [expr {$value + 2 * $::env(CLOCK_BUDGET_SPREAD_PS)}] [get_clocks $name]
  }

  # Sort the clock pins
  set register_pins [dict create]
  set macro_pins [dict create]
  foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    set master [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
    if {[string match fake* $master]} {
      dict lappend macro_pins [get_name [lindex $clocks 0]] $pin
    } else {
      dict lappend register_pins [get_name [lindex $clocks 0]] $pin
    }
  }

  # Hold every register at the mean
  # A latency on a clock gate's pin carries on to the registers behind the gate, so each register pin
  # gets the mean of its own.
  dict for {name pins} $register_pins {
    set_clock_latency [dict get $means $name] $pins
  }

  # Put the macros ahead by the lead
  set lead $::env(CLOCK_BUDGET_MACRO_LEAD_PS)
  set macros 0
  dict for {name pins} $macro_pins {
    set_clock_latency [expr {[dict get $means $name] - $lead}] $pins
    incr macros [llength $pins]
  }

  # Put each clock gate ahead by its reach
  set gates 0
  set earliest {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [get_pins [$inst getName]/CLK]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    set reach [lindex [clock_budget_reach $inst] 2]
    set early [expr {$::env(CLOCK_BUDGET_GATE_BASE_PS) + $::env(CLOCK_BUDGET_GATE_PS_PER_UM) * $reach}]
    set_clock_latency [expr {[dict get $means [get_name [lindex $clocks 0]]] - $early}] $pin
    incr gates
    if {$earliest eq "" || $early > [lindex $earliest 1]} {
      set earliest [list [$inst getName] $early $reach]
    }
  }
  puts [format "clock budget: registers at %s ps, %d macro pins %.1f ps ahead, %d clock gates, the earliest %s %.1f ps ahead (reach %.0f um), setup uncertainty %s ps more" \
    [join [dict values $means] /] $macros $lead $gates {*}$earliest [expr {2 * $::env(CLOCK_BUDGET_SPREAD_PS)}]]
}

clock_budget_apply
