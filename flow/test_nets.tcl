# Kerava-SRT test input repair on global routes

# Repair slew on the test_mode tree with routed wires
# func holds test_mode at 0, so the flow's repairs pass its tree by, while the slew limits hold in
# every mode. After detailed routing its clock gates' enable pins came out about 15% slower than the
# global routes foretold, so this repair keeps 30% of the limit in hand. It changes some 20 nets.
estimate_parasitics -global_routing
unset_case_analysis [get_ports test_mode]
global_route -start_incremental
repair_design -slew_margin 30
detailed_placement
global_route -end_incremental
set_case_analysis 0 [get_ports test_mode]
