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
puts $out [join {kind clock pin arrival_ps half_spread_ps registers reach_um lead_ps} \t]
dict for {key values} $sums {
  lassign $key clock kind
  set line [list $kind $clock - [format %.1f [mean $values]] [format %.1f [mean [dict get $spreads $key]]] [llength $values]]
  puts $out [join $line \t]
  puts [format "clock budget: %s %s mean %.1f ps over %d pins, half spread %.1f ps" $clock $kind [mean $values] \
    [llength $values] [mean [dict get $spreads $key]]]
}

# Measure each clock gate
# A gate's reach is the distance from the centre of its registers to the farthest of them, which is
# how flow/clock_budget.tcl places the gate ahead of the register mean before the tree.
set dbu [$block getDbUnitsPerMicron]
set register_means [dict create]
dict for {key values} $sums {
  lassign $key clock kind
  if {$kind eq "register"} {
    dict set register_means $clock [mean $values]
  }
}
set fit_points {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [get_pins [$inst getName]/CLK]
  set clocks [get_property $pin clocks]
  set times [arrival $pin]
  if {$times eq "" || [llength $clocks] != 1} continue
  set clock [get_name [lindex $clocks 0]]
  set points {}
  foreach end [get_fanout -from [get_pins [$inst getName]/GCLK] -endpoints_only -flat] {
    set box [[sta::sta_to_db_inst [$end instance]] getBBox]
    lappend points [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set count [expr {[llength $points] / 2}]
  set reach 0.0
  if {$count} {
    set sum_x 0.0
    set sum_y 0.0
    foreach {x y} $points {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    foreach {x y} $points {
      set reach [expr {max($reach, abs($x - $centre_x) + abs($y - $centre_y))}]
    }
  }
  set lead [expr {[dict get $register_means $clock] - [lindex $times 0]}]
  lappend fit_points [list $reach $lead [$inst getName]]
  puts $out [join [list gate $clock [$inst getName] [format %.1f [lindex $times 0]] \
    [format %.1f [lindex $times 1]] $count [format %.1f $reach] [format %.1f $lead]] \t]
}

# Fit the gates' lead to their reach
# A least-squares line, lead = base + slope x reach, over every gate of both clocks.
set count [llength $fit_points]
if {$count < 3} {
  close $out
  puts "clock budget: FAIL, only $count clock gates to fit"
  exit 1
}
set sum_x 0.0
set sum_y 0.0
set sum_xx 0.0
set sum_xy 0.0
foreach point $fit_points {
  lassign $point x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  set sum_xx [expr {$sum_xx + $x * $x}]
  set sum_xy [expr {$sum_xy + $x * $y}]
}
set slope [expr {($count * $sum_xy - $sum_x * $sum_y) / ($count * $sum_xx - $sum_x * $sum_x)}]
set base [expr {($sum_y - $slope * $sum_x) / $count}]
set squares 0.0
set worst {0.0 -}
foreach point $fit_points {
  lassign $point x y name
  set error [expr {$y - $base - $slope * $x}]
  set squares [expr {$squares + $error * $error}]
  if {abs($error) > abs([lindex $worst 0])} {
    set worst [list $error $name]
  }
}
puts $out [join [list fit - - [format %.1f $base] [format %.3f $slope] $count] \t]
close $out
puts [format "clock budget: gate lead %.1f ps + %.3f ps/um of reach over %d gates, rms %.1f ps, worst %+.1f ps at %s" \
  $base $slope $count [expr {sqrt($squares / $count)}] {*}$worst]
puts "clock budget: $parasitics, wrote $::env(BUDGET_TSV)"
