# Kerava-SRT functional mode

# Clocks
set core_period 709.2
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

set ingress_period 2034.5
create_clock -name clk_ingress -period $ingress_period [get_ports clk_ingress]
set_clock_uncertainty -setup 60 [get_clocks clk_ingress]
set_clock_uncertainty -hold 8 [get_clocks clk_ingress]

# Test inputs
# scan_en and test_mode are static in func, so hold them low here and time them only in shift
# (design review R14).
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Ingress stream, west
set ingress_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$ingress_outside -max 920 $ingress_inputs
set_input_delay {*}$ingress_outside -min 0 $ingress_inputs
set_output_delay {*}$ingress_outside -max 920 [get_ports s_axis_tready]
set_output_delay {*}$ingress_outside -min 0 [get_ports s_axis_tready]

# Occasion timestamp, north
set_input_delay {*}$core_outside -max 355 [get_ports {timestamp[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {timestamp[*]}]

# Report stream, east
set report_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_outside -max 280 $report_outputs
set_output_delay {*}$core_outside -min 0 $report_outputs
set_input_delay {*}$core_outside -max 280 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# Resets and test ports at half the period
set core_half [expr {$core_period / 2}]
set core_inputs [get_ports {rst_core_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max $core_half $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max $core_half $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set ingress_half [expr {$ingress_period / 2}]
set_input_delay {*}$ingress_outside -max $ingress_half [get_ports {rst_ingress_n scan_in[7]}]
set_input_delay {*}$ingress_outside -min 0 [get_ports {rst_ingress_n scan_in[7]}]
set_output_delay {*}$ingress_outside -max $ingress_half [get_ports {scan_out[7]}]
set_output_delay {*}$ingress_outside -min 0 [get_ports {scan_out[7]}]

# Crossings between clk_core and clk_ingress
# The two clocks are asynchronous. Every crossing goes through the FIFO's Gray pointers and data words or
# a two-flop synchronizer, so bound it to one core period, which keeps the FIFO word ahead of its pointer,
# and drop hold.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ingress] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ingress] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ingress]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ingress]

# Each reset pin also feeds the other domain's reset synchronizer. Those paths end at a synchronizer's
# first stage, so each is bounded to one period of the slower ingress clock.
set_max_delay $ingress_period -ignore_clock_latency -from [get_ports rst_ingress_n] -to [get_clocks clk_core]
set_max_delay $ingress_period -ignore_clock_latency -from [get_ports rst_core_n] -to [get_clocks clk_ingress]
