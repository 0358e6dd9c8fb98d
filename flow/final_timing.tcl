# Kerava-SRT final timing

# Extract the final layout as sign-off does
# The layout tool's own extraction put about 15% more capacitance on the nets than the open extractor
# that sign-off runs, which cost the worst setup path 4 ps (runs/flow_timing.rst). The final figures are
# therefore read on the open extractor's SPEF of the final DEF.
set spef $::env(RESULTS_DIR)/6_final_open.spef
exec env EXTRACT_DEF=$::env(RESULTS_DIR)/6_final.def EXTRACT_RULES=$::env(RCX_RULES) EXTRACT_SPEF=$spef \
  openroad -exit -no_init -threads 1 $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr

# Read the committed constraints again
# The stage constraints carry the flow's early input hold from the clock tree on, which is a repair
# target and no limit.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# Time each corner on its own parasitics
set timing [open $::env(RESULTS_DIR)/6_final_timing.tsv w]
puts $timing [join {corner check worst_ps endpoint} \t]
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $spef
}
foreach corner [sta::corners] {
  foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -corner [$corner name] -path_delay $delay -sort_by_slack] 0]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts $timing [join [list [$corner name] $check [format %.2f $slack] $endpoint] \t]
    puts [format "final timing: %s %s worst %.2f ps at %s" [$corner name] $check $slack $endpoint]
  }
}
close $timing
