# Layout tool timer settings

# Keep the platform's message settings
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Time each gate input alone
# By default the layout tool times the inputs of a gate that carry one signal as switching together. The
# sign-off timer times each arc alone, and every stage's repairs and reports must see the same delays.
set_joint_inputs 0

# Estimate wires from the extraction rules
# The platform's wire settings put 19 to 27 ps more delay on the clock tree at global route than the
# routed tree had, unevenly, so that hold repaired there fell by up to 9.8 ps after routing. With the
# rules read, the tool's estimates foretell the extraction, and -flow keeps them in force when the
# platform's scripts set wire values.
set_extraction_rules_file -flow $::env(RCX_RULES)
