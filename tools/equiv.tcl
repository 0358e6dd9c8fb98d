# Kerava-SRT equivalence job

set work_dir $::env(EQUIV_WORK)
set netlist $::env(EQUIV_NETLIST)
set scan_outputs $::env(SCAN_OUTPUTS)
file mkdir $work_dir/inputs
puts "equiv: netlist $netlist"

# Read the netlist
set in [open $netlist]
set text [read $in]
close $in

# Drop the scan outputs from the port list
# The RTL ties them low while the chains drive them in the layout. They stay behind as wires.
set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
foreach port $scan_outputs {
  set before $header
  regsub -all "\\s*\\m$port\\M\\s*," $header "" header
  regsub "\\s*,\\s*\\m$port\\M\\s*\\)" $header ")" header
  if {$header eq $before} {
    puts "equiv: $port is not a port of the netlist"
    exit 1
  }
  if {![regsub -line "^(\\s*)output(\\s+\\\[\[^\\\]\]*\\\])?\\s+$port\\s*;" $body "\\1wire\\2 $port;" body]} {
    puts "equiv: no output declaration of $port"
    exit 1
  }
  puts "equiv: $port removed from the netlist copy"
}

# Write the netlist copy
set out [open $work_dir/inputs/net.v w]
puts -nonewline $out "$header$body"
close $out

# Quote a list for the job file
proc quoted {items} {
  set words {}
  foreach item $items {
    lappend words "'$item'"
  }
  return "\[[join $words {, }]\]"
}

# Write the job
# The pulse rule is switched off because there are two clocks. Glitches and crossings are left to the
# crossing check of sign-off.
set constants {}
foreach port $::env(SCAN_ENABLE) {
  lappend constants "$port: 0"
}
set job [open $work_dir/job.yaml w]
puts $job "input_paths:"
puts $job {  - ['inputs/ref.v', 'inputs/ref.v.boxes']}
puts $job {  - ['inputs/net.v', 'inputs/ref.v.boxes']}
puts $job "verilog_design1_top: '$::env(TOP)'"
puts $job "verilog_design2_top: '$::env(TOP)'"
puts $job "liberty_files: [quoted $::env(EQUIV_LIBS)]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: [quoted $::env(CLOCKS)]"
puts $job "control_rule: off"
puts $job "constants: {[join $constants {, }]}"
puts $job "ignored_cells: [quoted $::env(PHYSICAL_CELLS)]"
puts $job "hints: [quoted [list [file normalize $::env(EQUIV_HINTS)]]]"
puts $job "threads: $::env(EQUIV_THREADS)"
puts $job "budget_wall_s: $::env(EQUIV_WALL_S)"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job
puts "equiv: job written to $work_dir/job.yaml"
