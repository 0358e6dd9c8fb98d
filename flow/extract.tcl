# Kerava-SRT routed extraction

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [lsort [glob $platform/lef/fake*.lef]] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give the cut layers the platform's via resistance
# The extraction rules hold no via resistance and the technology LEF none either. The platform's wire
# settings give each via layer's resistance in kOhm for the placement estimates, and the same values go
# onto the cut layers here, as the sign-off extraction does.
set tech [ord::get_db_tech]
set vias 0
set settings [open $platform/setRC.tcl]
foreach line [split [read $settings] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
    [$tech findLayer $layer] setResistance [expr {$kohm * 1000.0}]
    incr vias
  }
}
close $settings
if {$vias == 0} {
  puts "FAIL: no via resistance found in $platform/setRC.tcl"
  exit 1
}
puts "extract: $vias via layers given their resistance"

# Extract one corner
# The ASAP7 rules have one process corner, so the slow, typical and fast corners share this file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
