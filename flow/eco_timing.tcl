# Kerava-SRT ECO timing

foreach name {ECO_DEF ECO_SPEF ECO_SDC ECO_MODE ECO_CORNER ECO_ENDS ECO_SEQ_LIB_DIR ECO_HOLD_LIST_PS ECO_SETUP_LIST_PS} {
  if {![info exists ::env($name)]} {
    puts "FAIL: ECO timing needs $name"
    exit 1
  }
}
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
source [file join [file dirname [file dirname [file normalize [info script]]]] scripts macro_views.tcl]
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
if {$corner ni {SS TT FF}} {
  puts "FAIL: corner $corner is none of SS TT FF"
  exit 1
}

# Read the routed layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [lsort [glob $platform/lef/fake*.lef]] {
  read_lef $lef
}
read_def $::env(ECO_DEF)
puts "eco timing: $mode $corner, read $::env(ECO_DEF)"

# Read the corner's libraries
# The sequential libraries are copies whose clock gates pass the clock whatever their enables hold.
# OpenSTA takes the kit's condition on the gate's clock arc literally, so that shift, which holds SE at
# 1, would leave every register behind a clock gate untimed. The macros take their own view of the corner.
set lib_dir $platform/lib/NLDM
foreach vt {L R SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $::env(ECO_SEQ_LIB_DIR)/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}
foreach master [lsort [dict keys $macro_masters]] {
  read_liberty [macro_view $master $corner]
}

# Read the parasitics and the mode's constraints
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
puts "eco timing: parasitics from $::env(ECO_SPEF), constraints from $::env(ECO_SDC)"

# Class an endpoint by the path that sets its slack
proc path_class {end_pin start_pin} {
  if {[string first / $start_pin] < 0} {
    return port
  }
  set inst [[ord::get_db_block] findInst [file dirname $end_pin]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    return register_to_sram
  }
  if {[file tail $end_pin] eq "SI"} {
    return scan_link
  }
  return other
}

# Write the endpoints near a miss
# Hold is listed below ECO_HOLD_LIST_PS, setup below ECO_SETUP_LIST_PS. Each row gives the worst
# path's start and the endpoint's class.
set ends [open $::env(ECO_ENDS) w]
foreach {delay check limit} [list min hold $::env(ECO_HOLD_LIST_PS) max setup $::env(ECO_SETUP_LIST_PS)] {
  set count 0
  foreach path_end [find_timing_paths -path_delay $delay -slack_max $limit -group_path_count 1000000 \
                      -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path_end slack]
    set end_pin [get_full_name [get_property $path_end endpoint]]
    set start_pin [get_full_name [get_property $path_end startpoint]]
    set class [path_class $end_pin $start_pin]
    puts $ends [join [list $check $mode $corner $end_pin $start_pin $class [format %.3f $slack]] \t]
    incr count
  }
  set worst [sta::worst_slack_cmd $delay]
  puts $ends [join [list worst_$check $mode $corner [format %.3f [expr {$worst * 1e12}]]] \t]
  puts [format "eco timing: %s %s %s, worst %.3f ps, %d endpoints under %s ps" $mode $corner $check \
    [expr {$worst * 1e12}] $count $limit]
}
close $ends
puts "eco timing: wrote $::env(ECO_ENDS)"
