# Kerava-SRT scan shift mode

# Clocks
set shift_period 10000
create_clock -name clk_core -period $shift_period [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_ingress -period $shift_period [get_ports clk_ingress]
set_clock_uncertainty -setup 60 [get_clocks clk_ingress]
set_clock_uncertainty -hold 8 [get_clocks clk_ingress]

# Static test controls
# A test session holds test_mode at 1 and both reset pins inactive for the whole shift. With test_mode
# at 1 each reset pin bypasses its synchronizer, so left free they would reach s_axis_tready through
# logic alone, a port-to-port path that the half-period budgets at both ends cannot hold.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports {rst_core_n rst_ingress_n}]

# On-chip variation
# The SRAM macros take the cells' 5%, because their slow and fast views already take the pessimistic end
# of the kit's corner spread (doc/specification.rst, SRAM corner views).
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ingress_outside [at_mean_arrival clk_ingress]
set half [expr {$shift_period / 2}]

# Core ports, scan chains 0 to 6 and the test controls
set core_inputs [get_ports {rst_core_n timestamp[*] m_axis_tready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max $half $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max $half $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Ingress ports and scan chain 7
set ingress_inputs [get_ports {rst_ingress_n s_axis_tdata[*] s_axis_tvalid s_axis_tlast scan_in[7]}]
set_input_delay {*}$ingress_outside -max $half $ingress_inputs
set_input_delay {*}$ingress_outside -min 0 $ingress_inputs
set ingress_outputs [get_ports {s_axis_tready scan_out[7]}]
set_output_delay {*}$ingress_outside -max $half $ingress_outputs
set_output_delay {*}$ingress_outside -min 0 $ingress_outputs

# scan_en also reaches the ingress chain, so it gets a second budget on that clock.
set_input_delay {*}$ingress_outside -max $half -add_delay [get_ports scan_en]
set_input_delay {*}$ingress_outside -min 0 -add_delay [get_ports scan_en]

# Crossings between clk_core and clk_ingress
# The tester may run the two clocks apart, so crossings keep the functional treatment at this period: a
# bound of one period and no hold check. No scan chain crosses.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_ingress] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ingress] -to [get_clocks clk_core]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ingress]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ingress]
