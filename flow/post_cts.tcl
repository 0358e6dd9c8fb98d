# Kerava-SRT repair after the clock tree

# Put the trunk and branches on the double rule
# The leaf nets keep the default rule. They are most of the clock wire, and each drops to a dozen or more
# register pins, where a wider wire mainly takes tracks from the signals around them.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set branch 1
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && ![regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set branch 0
      break
    }
  }
  if {$branch} {
    assign_ndr -ndr clock_double -net [$net getName]
    incr ruled
  }
}
puts "post cts: $ruled clock nets on the double rule"

# Read the constraints again on the built tree
# The port budgets count from the registers' mean clock arrival, which only exists once the tree does.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "post cts: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair setup, then hold
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# Report the repaired tree
estimate_parasitics -placement
puts "post cts: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
