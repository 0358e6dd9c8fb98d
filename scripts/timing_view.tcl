# Kerava-SRT timing view

foreach name {DESIGN CORNER SPEF SDC LIBERTY} {
  if {![info exists ::env($name)]} {
    puts "FAIL: timing view needs $name"
    exit 1
  }
}
set corner $::env(CORNER)
set processes {slow SS typical TT fast FF}
if {![dict exists $processes $corner]} {
  puts "FAIL: corner $corner is none of [dict keys $processes]"
  exit 1
}
set process [dict get $processes $corner]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
source [file join [file dirname [file dirname [file normalize [info script]]]] scripts macro_views.tcl]
set lib_dir $platform/lib/NLDM

# Read the routed layout
read_db $::env(DESIGN)
set block [ord::get_db_block]
puts "timing view: read $::env(DESIGN)"

# Read this corner's cell libraries
# Only one corner is loaded, because with several the fast view takes the slow delays.
foreach vt {L R SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}

# Read the macro views
# Each SRAM macro has a view of its own at each corner.
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set macro_masters [$master getName] 1
  }
}
foreach master [lsort [dict keys $macro_masters]] {
  read_liberty [macro_view $master $process]
}
puts "timing view: $process libraries read, with [dict size $macro_masters] macro views"

# Read the corner's parasitics
read_spef $::env(SPEF)
puts "timing view: parasitics from $::env(SPEF)"

# Read the constraints on the built tree
# The copy of the constraints has no set_driving_cell, because the model would count the driver of the
# clock port into every arc.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "timing view: [file tail $::env(SDC)] read, clocks [lmap clock [all_clocks] {get_name $clock}]"

# Apply the timer settings of the layout tool
# They are kept with the tool, so that this script stays with the common commands.
if {[info exists ::env(TIMER_SETTINGS)] && $::env(TIMER_SETTINGS) ne ""} {
  source $::env(TIMER_SETTINGS)
  puts "timing view: timer settings from $::env(TIMER_SETTINGS)"
}

# Report the slack that the model stands for
report_worst_slack -max
report_worst_slack -min

# Write the model
file mkdir [file dirname $::env(LIBERTY)]
write_timing_model -library_name kerava_srt_$corner -cell_name kerava_srt $::env(LIBERTY)
puts "timing view: wrote $::env(LIBERTY)"
