# Layout tool timer settings

# Keep the platform's message settings
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Time each gate input alone
# By default the layout tool times the inputs of a gate that carry one signal as switching together. The
# sign-off timer times each arc alone, and every stage's repairs and reports must see the same delays.
set_joint_inputs 0
