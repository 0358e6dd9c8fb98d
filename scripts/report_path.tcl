# Kerava-SRT path report at SS

source [file join [file dirname [file normalize [info script]]] macro_views.tcl]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Read the slow cells and macro views
# The flops come from the ECO's copies of the kit's sequential views, whose ICG lines the timer cannot read.
foreach vt {RVT LVT SLVT} {
  foreach kind {AO INVBUF OA SIMPLE} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${kind}_${vt}_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
  foreach lib [glob $::env(SEQ_LIB_DIR)/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib] {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeram7_64x28 fakeregfile_128x64} {
  read_liberty [macro_view $macro SS]
}

# Read the layout and its extraction
read_db $::env(DESIGN)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Report the worst setup path to each end point
foreach end $::env(ENDS) {
  puts "report_path: $end"
  report_checks -path_delay max -to $end -format full -fields {cap slew fanout} -digits 4
}
