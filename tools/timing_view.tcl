# Timing view timer settings

# Time each gate input alone
# The layout tool times the inputs of a gate that carry one signal as switching together, which takes
# 3.6 ps off the AO33x2 behind s_axis_tvalid at FF. The sign-off timer times each arc alone, and the
# model must agree with it.
set_joint_inputs 0
puts "timing view: inputs of a gate timed one by one"
