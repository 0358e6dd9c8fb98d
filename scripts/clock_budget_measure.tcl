# Kerava-SRT clock budget from a built tree

set project [file dirname [file dirname [file normalize [info script]]]]
source $project/scripts/macro_views.tcl
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]

set design $::env(DESIGN)
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef [lsort [glob $platform/lef/fake*.lef]] {
    read_lef $lef
  }
  read_def $design
}
set lib_dir $platform/lib/NLDM
foreach vt {L R SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set block [ord::get_db_block]
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}
foreach master [dict keys $macro_masters] {
  read_liberty [macro_view $master SS]
}
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics "SPEF [file tail $::env(SPEF)]"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$project/constraints/func.sdc"}]
set_propagated_clock [all_clocks]

# Midpoint and half spread of a rising edge, in ps
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    return {}
  }
  set late_ps [expr {[$late arrival] * 1e12}]
  set early_ps [expr {[$early arrival] * 1e12}]
  return [list [expr {($late_ps + $early_ps) / 2}] [expr {($late_ps - $early_ps) / 2}]]
}

proc mean {values} {
  expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}
}

# Average the register and macro pins
set sums {}
foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  set times [arrival $pin]
  if {$times eq ""} continue
  set kind [expr {[dict exists $macro_masters [get_property [$pin instance] ref_name]] ? "macro" : "register"}]
  set key "[get_name [lindex $clocks 0]] $kind"
  dict lappend sums $key [lindex $times 0]
  dict lappend spreads $key [lindex $times 1]
}

set out [open $::env(BUDGET_TSV) w]
puts $out [join {kind clock pin arrival_ps half_spread_ps registers} \t]
dict for {key values} $sums {
  lassign $key clock kind
  set line [list $kind $clock - [format %.1f [mean $values]] [format %.1f [mean [dict get $spreads $key]]] [llength $values]]
  puts $out [join $line \t]
  puts [format "clock budget: %s %s mean %.1f ps over %d pins, half spread %.1f ps" $clock $kind [mean $values] \
    [llength $values] [mean [dict get $spreads $key]]]
}

# Measure each clock gate
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [get_pins [$inst getName]/CLK]
  set clocks [get_property $pin clocks]
  set times [arrival $pin]
  if {$times eq "" || [llength $clocks] != 1} continue
  set behind [llength [get_fanout -from [get_pins [$inst getName]/GCLK] -endpoints_only -flat]]
  puts $out [join [list gate [get_name [lindex $clocks 0]] [$inst getName] [format %.1f [lindex $times 0]] \
    [format %.1f [lindex $times 1]] $behind] \t]
}
close $out
puts "clock budget: $parasitics, wrote $::env(BUDGET_TSV)"
