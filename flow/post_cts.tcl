# Kerava-SRT repair after the clock tree

# Raise both trees to the neighbours' latency
trim_port_registers clk_core $::env(CLOCK_PORT_TRIM_PS) $::env(CLOCK_PORT_TRIM_REACH_UM)
trim_port_registers clk_ingress $::env(CLOCK_PORT_TRIM_PS) $::env(CLOCK_PORT_TRIM_REACH_UM)
raise_tree clk_core $::env(CLOCK_CORE_PORT_TARGET_PS) $::env(CLOCK_CORE_ESTIMATE_OFFSET_PS)
raise_tree clk_ingress $::env(CLOCK_INGRESS_PORT_TARGET_PS) \
  $::env(CLOCK_INGRESS_ESTIMATE_OFFSET_PS)

# Put the trunk and branches on the double spacing rule
# The leaf nets keep the default rule. They are most of the clock wire, and each drops to a dozen or more
# register pins, where the wider spacing mainly takes tracks from the signals around them.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set branch 1
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && ![regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set branch 0
      break
    }
  }
  if {$branch} {
    assign_ndr -ndr clock_double -net [$net getName]
    incr ruled
  }
}
puts "post cts: $ruled clock nets on the double rule"

# Move synchronizer first stages off the chain ends
# The stitch clears a single first stage at a chain's end. Where first stages end a chain in a row, the
# chain's last ordinary flop is moved behind them here, after the tree. A change to the stitch ahead of
# placement moved the placement, and the tree then came out 45 ps later with twice the buffers (r21).
proc first_stage {inst} {
  regexp {\.stage(\\?\[\d+\\?\])?\$} [$inst getName]
}

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follow a chain link back from an input pin, through buffers and inverters, to the flop that drives it
proc link_source {iterm} {
  while {1} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq ""} {
      utl::error FLW 941 "no driver for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      return [list $inst $iterm]
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      utl::error FLW 942 "scan link through [$inst getName], which is no buffer or inverter"
    }
  }
}

set block [ord::get_db_block]
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} continue

  # Find the last flop and the pin that its output feeds toward the port
  set port_driver [driver_of [$bterm getNet]]
  if {$port_driver eq "" || [is_scan_flop [$port_driver getInst]]} {
    utl::error FLW 943 "[$bterm getName] has no port buffer"
  }
  lassign [link_source [[$port_driver getInst] findITerm A]] last tail_input
  if {![first_stage $last]} continue

  # Walk back to the last ordinary flop
  set next_input ""
  set flop $last
  while {[first_stage $flop]} {
    lassign [link_source [$flop findITerm SI]] flop next_input
  }

  # Splice the flop out of its place and in at the end
  set before [[$flop findITerm SI] getNet]
  $next_input disconnect
  $next_input connect $before
  [$flop findITerm SI] disconnect
  [$flop findITerm SI] connect [[$last findITerm QN] getNet]
  $tail_input disconnect
  $tail_input connect [[$flop findITerm QN] getNet]
  puts "post cts: [$flop getName] moved to the end of the chain at [$bterm getName], behind [$last getName]"
  incr moved
}
puts "post cts: $moved chain ends moved off synchronizer first stages"

# Read the constraints again on the built tree
# The port budgets count from the registers' mean clock arrival, which only exists once the tree does.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# Buffer scan_en at its port
# The flow buffers the input ports before the tree, but passes scan_en by, since func holds it at 0.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_box [[$block findBTerm scan_en] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 1.0}]
insert_buffer -net scan_en -buffer_cell BUFx6f_ASAP7_75t_R -location [list $port_x $port_y] \
  -buffer_name scan_en_port -net_name scan_en_tree

# Repair slew on the test inputs' nets
# func holds scan_en and test_mode constant, so the repairs pass their nets by, while the slew limits
# hold in every mode. Both are freed for this repair.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design

# Strengthen and keep the test_mode tree
# Once test_mode is held at 0 again, setup repair takes the tree's buffers for idle ones and removes
# them, and routed wires added a third to the slew that this repair had left at the limit. Every
# buffer and inverter on the tree gets at least a x4 drive and is fixed before that.
set db [ord::get_db]
set nets [list [[$block findBTerm test_mode] getNet]]
set kept 0
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    if {![regexp {^(BUF|INV)x(\d+)[a-z]*_(ASAP7_75t_.*)$} [[$inst getMaster] getName] -> kind drive vt]} continue
    if {$drive < 4} {
      $inst swapMaster [$db findMaster ${kind}x4_$vt]
    }
    set_dont_touch [get_cells [$inst getName]]
    incr kept
    lappend nets [[$inst findITerm Y] getNet]
  }
}
puts "post cts: $kept buffers and inverters on the test_mode tree kept"
set_case_analysis 0 [get_ports test_mode]

# Leave scan_en free for hold repair
# In shift scan_en reaches every SE pin with no minimum input delay, and the flow times func alone.
# Its setup is shift's, at half of 10 ns, so only its hold is repaired here.
set_false_path -setup -from [get_ports scan_en]

# Repair the data inputs' hold 10 ps early
# Their minimum delay counts from the register nearest the mean clock arrival. Routing moved capture
# registers against that register by up to 8 ps (s_axis_tdata in r18, timestamp in the r11 flow), so the
# repair here sees every data input 10 ps earlier than the constraints do. scan_en and test_mode are
# left as they are.
set ingress_data [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast rst_ingress_n scan_in[7]}]
set_input_delay -min -10 {*}[at_mean_arrival clk_ingress] $ingress_data
set core_data [get_ports {timestamp[*] m_axis_tready rst_core_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -min -10 {*}[at_mean_arrival clk_core] $core_data

estimate_parasitics -placement
puts "post cts: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair setup with a margin for routing, then hold
set ::env(SETUP_SLACK_MARGIN) $::env(AFTER_TREE_SETUP_MARGIN)
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# Report the repaired tree
estimate_parasitics -placement
puts "post cts: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
