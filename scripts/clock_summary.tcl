# Kerava-SRT clock tree summary

set project [file dirname [file dirname [file normalize [info script]]]]
source $project/scripts/macro_views.tcl
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
foreach key {DESIGN SPEF} {
  if {![info exists ::env($key)] || ![file readable $::env($key)]} {
    puts "clock_summary: FAIL, give a readable $key"
    exit 1
  }
}

# Read the layout and the typical corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [lsort [glob $platform/lef/fake*.lef]] {
  read_lef $lef
}
read_def $::env(DESIGN)
set lib_dir $platform/lib/NLDM
foreach vt {L R SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set masters [[$inst getMaster] getName] 1
  }
}
foreach master [dict keys $masters] {
  read_liberty [macro_view $master TT]
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
set_propagated_clock [all_clocks]
puts "clock_summary: read [file tail $::env(DESIGN)] at TT"

# Count the tree's cells by clock
# A clock net is one that the layout marks as such. Its driver is a buffer, an inverter or a clock gate.
set nets {}
set buffers {}
set gates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == output"]
  set clock [expr {[llength $pin] ? [get_name [lindex [get_property [lindex $pin 0] clocks] 0]] : ""}]
  if {$clock eq ""} {
    set bterm [lindex [$net getBTerms] 0]
    set clock [expr {$bterm ne "" ? [$bterm getName] : "none"}]
  }
  dict incr nets $clock
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      dict incr buffers $clock
    } elseif {[string match ICG* $master]} {
      dict incr gates $clock
    }
  }
}
foreach clock {clk_core clk_ingress} {
  foreach key {nets buffers gates} {
    if {![dict exists [set $key] $clock]} {
      dict set $key $clock 0
    }
  }
  puts [format "clock_summary: %s %d buffers and inverters, %d gates, %d nets" $clock \
    [dict get $buffers $clock] [dict get $gates $clock] [dict get $nets $clock]]
}

# Report the clock network's power at TT
# The clocks toggle every cycle, so the Clock group needs no activity from a simulation.
sta::redirect_string_begin
report_power
set report [sta::redirect_string_end]
set found 0
foreach line [split $report \n] {
  if {[regexp {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
    puts [format "clock_summary: clock network power %.2f mW at TT (internal %.2f, switching %.2f, leakage %.3f)" \
      [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
    set found 1
  }
}
if {!$found} {
  puts "clock_summary: FAIL, the power report has no Clock group"
  exit 1
}
puts "clock_summary: pass"
