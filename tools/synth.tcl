# Kerava-SRT synthesis

lassign $argv out_dir lanes sdc_file
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir
set_thread_count 8
puts "synthesis: LANES=$lanes, [llength $rtl_files] source files, results in $out_dir"

# Read the slow-corner libraries, standard cells before macros
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set libs {}
foreach vt {L R SL} {
  lappend libs $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set macros {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeram7_64x28 fakeregfile_128x64}
foreach macro $macros {
  lappend libs $lib_dir/$macro.lib
}
read_liberty {*}$libs

# Keep the cells the layout may use
# DFFHQx4 has no scan twin, and scan flops come in only by the swap after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer BUFx2_ASAP7_75t_L

# Read the layout views
set lef_dir $platform/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $lef_dir/$macro.lef
}
flow_source $platform/setRC.tcl

# Keep every register of the source under its own name
# The sign-off register check pairs flops with the RTL by name and cannot follow merged or constant ones.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# Keep the units as modules for the cell report
set_keep_hierarchy -all -across

# Read the design
read_rtl -top kerava_srt -parameter LANES=$lanes -ignore_assertions {*}$rtl_files
link_design
puts "synthesis: design linked"

# Keep the instantiated clock gates
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synthesis: [llength $gates] clock gates kept"
set_dont_touch $gates

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff $sdc_file

# Build
synthesize -stages $out_dir/stages
puts "synthesis: done"

# Write the netlist and reports
write_netlist -flat -paths $out_dir/kerava_srt.v
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_cell_usage -flat > $out_dir/cell_usage_flat.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/checks.txt
report_memories > $out_dir/memories.txt
report_results
