# Kerava-SRT clock tree without its repair

source $::env(SCRIPTS_DIR)/load.tcl
set placed $::env(PROBE_PLACED)
if {[file pathtype $placed] ne "absolute"} {
  set placed $::env(RESULTS_DIR)/$placed
}
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $placed
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Build the tree as the cts stage does
source $::env(PRE_CTS_TCL)
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis {*}$::env(CTS_ARGS)
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# Run the post-CTS hook without its repair
rename repair_timing_helper repair_timing_helper_flow
proc repair_timing_helper {args} {
  puts "tree probe: repair_timing_helper $args left out"
}
source $::env(POST_CTS_TCL)
rename repair_timing_helper {}
rename repair_timing_helper_flow repair_timing_helper

write_db $::env(PROBE_ODB)
puts "tree probe: wrote $::env(PROBE_ODB)"
