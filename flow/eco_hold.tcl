# Kerava-SRT hold edits

# Gather the worst hold and setup at each listed endpoint
# ECO_ENDS names the endpoint lists of flow/eco_timing.tcl, one per mode and corner. Hold counts at the
# typical and fast corners, setup at the slow one. An endpoint that no setup list names has at least
# ECO_SETUP_LIST_PS of setup slack.
set hold_target [expr {$::env(ECO_HOLD_TARGET_PS) + $::env(ECO_HOLD_GUARD_PS)}]
set setup_keep $::env(ECO_SETUP_KEEP_PS)
set hold_worst {}
set hold_start {}
set setup_worst {}
foreach file $::env(ECO_ENDS) {
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      hold - setup {
        lassign $fields check mode corner end_pin start_pin class slack
      }
      worst_hold - worst_setup {
        continue
      }
      default {
        puts "FAIL: unknown line in $file: $line"
        exit 1
      }
    }
    if {$check eq "hold" && $corner in {TT FF}} {
      if {![dict exists $hold_worst $end_pin] || $slack < [dict get $hold_worst $end_pin]} {
        dict set hold_worst $end_pin $slack
        dict set hold_start $end_pin [list $start_pin $class $mode $corner]
      }
    } elseif {$check eq "setup" && $corner eq "SS"} {
      if {![dict exists $setup_worst $end_pin] || $slack < [dict get $setup_worst $end_pin]} {
        dict set setup_worst $end_pin $slack
      }
    }
  }
  close $stream
}
puts "eco hold: [dict size $hold_worst] endpoints listed, target $hold_target ps"

# Put a delay cell at each load pin under the target
# The cell is placed on the load pin's instance, where the legalizer finds it a site. An endpoint whose
# setup at SS could not carry the cell stays as it is and is listed.
set delay_cell $::env(ECO_DELAY_CELL)
set report [open $::env(ECO_FIX_REPORT) w]
puts $report [join {endpoint class start mode corner hold_ps setup_ss_ps action cell} \t]
set block [ord::get_db_block]
foreach end_pin [lsort [dict keys $hold_worst]] {
  set slack [dict get $hold_worst $end_pin]
  if {$slack >= $hold_target} continue
  lassign [dict get $hold_start $end_pin] start_pin class mode corner
  set setup [expr {[dict exists $setup_worst $end_pin] ? [dict get $setup_worst $end_pin] : "over_$::env(ECO_SETUP_LIST_PS)"}]
  if {[string is double $setup] && $setup < $setup_keep} {
    puts $report [join [list $end_pin $class $start_pin $mode $corner $slack $setup kept_for_setup -] \t]
    puts "eco hold: $end_pin ($class) kept, setup at SS $setup ps"
    continue
  }
  set iterm [$block findITerm $end_pin]
  if {$iterm eq "NULL"} {
    puts "FAIL: endpoint $end_pin is not in the design"
    exit 1
  }
  set net_name [[$iterm getNet] getName]
  lassign [[$iterm getInst] getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $end_pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_hold -net_name eco_hold_net]
  set buffer_name [get_full_name $buffer]
  set new_net [[[$block findITerm $end_pin] getNet] getName]
  lappend eco_cells $buffer_name
  lappend eco_nets $net_name $new_net
  puts $report [join [list $end_pin $class $start_pin $mode $corner $slack $setup added $buffer_name] \t]
  puts "eco hold: $end_pin ($class, $slack ps at $mode $corner) gets $buffer_name on $new_net"
}
close $report
