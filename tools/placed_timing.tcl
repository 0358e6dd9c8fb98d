# Kerava-SRT setup by end point

source $::env(SCRIPTS_DIR)/load.tcl
set database $::env(TIMING_ODB)
if {[file pathtype $database] ne "absolute"} {
  set database $::env(RESULTS_DIR)/$database
}
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database

# Read the clocks as placement, the budget or the tree has them
switch $::env(TIMING_CLOCKS) {
  ideal {
    read_sdc $::env(RESULTS_DIR)/3_place.sdc
  }
  budget {
    read_sdc $::env(RESULTS_DIR)/3_place.sdc
    source $::env(FLOW_DIR)/clock_budget.tcl
  }
  propagated {
    set ::clock_tree_built 1
    read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
    set_propagated_clock [all_clocks]
  }
  default {
    utl::error FLW 961 "TIMING_CLOCKS is ideal, budget or propagated, not $::env(TIMING_CLOCKS)"
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the worst path of each end point
# The layout tool's own report splits each path into launch, gates, buffers, wire and skew.
puts "placed timing: [file tail $database], clocks $::env(TIMING_CLOCKS)"
report_worst_slack -max
report_tns
report_failing_paths -format tsv -bits -scene slow -slack_max 1000 -file $::env(TIMING_TSV)
puts "placed timing: wrote $::env(TIMING_TSV)"
