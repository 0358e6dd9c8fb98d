# Kerava-SRT resizing hooks

# Move the ingress write side, then time the clocks as the tree will leave them
source $::env(FLOW_DIR)/ingress_entries.tcl
source $::env(FLOW_DIR)/clock_budget.tcl
