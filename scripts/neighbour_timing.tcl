# Kerava-SRT port timing against the neighbours

set script [file normalize [info script]]
set project [file dirname [file dirname $script]]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
source [file join $project scripts macro_views.tcl]
set library_corners {slow SS typical TT fast FF}

# Port groups, each with the side of the block that it enters
set port_groups {
  ingress_stream {input {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}}
  ingress_ready {output {s_axis_tready}}
  timestamp {input {timestamp[*]}}
  report_stream {output {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}}
  report_ready {input {m_axis_tready}}
  resets {input {rst_core_n rst_ingress_n}}
  scan_inputs {input {scan_in[*]}}
  scan_outputs {output {scan_out[*]}}
}

# Time one corner, in a session started below
if {[info exists ::env(NEIGHBOUR_CORNER)]} {
  set corner $::env(NEIGHBOUR_CORNER)
  set result_path $::env(NEIGHBOUR_RESULT)
  set result [open $result_path w]

  # Read the layout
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
  puts "neighbour: read $design"

  # Read the corner's libraries
  set process [dict get $library_corners $corner]
  set lib_dir $platform/lib/NLDM
  foreach vt {L R SL} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  }
  set macro_masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macro_masters [[$inst getMaster] getName] 1
    }
  }
  foreach master [dict keys $macro_masters] {
    read_liberty [macro_view $master $process]
  }
  puts "neighbour: $process libraries read, with [dict size $macro_masters] macro views"

  # Read the parasitics
  set spef $::env(SPEF_[string toupper $corner])
  read_spef $spef
  puts $result [list parasitics $spef]
  puts "neighbour: parasitics from $spef"

  # Catch the port delays and the clock exceptions while the constraints are read
  # Each port delay is kept for the neighbour of its clock and dropped for the real clock, so that no
  # port is timed twice. The exceptions run as written and are kept to be repeated for the neighbours.
  namespace eval ::neighbour {
    variable port_delays {}
    variable exceptions {}
    variable uncertainty {}
  }
  proc ::neighbour::port_delay {command arguments} {
    variable port_delays
    set clock ""
    set kept {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
      set word [lindex $arguments $i]
      if {$word eq "-reference_pin"} {
        incr i
      } elseif {$word eq "-clock"} {
        incr i
        set clock [get_name [sta::get_clock_error clock [lindex $arguments $i]]]
      } else {
        lappend kept $word
      }
    }
    if {$clock eq ""} {
      error "$command $arguments names no clock, so it has no neighbour"
    }
    lappend port_delays [list $command $clock $kept]
  }
  # Run every caught command through uplevel with a plain list, because the timer reads the text of each
  # calling frame as a list when it records where an exception was set.
  proc ::neighbour::exception {command arguments} {
    variable exceptions
    uplevel #0 [linsert $arguments 0 ::neighbour::sdc_$command]
    lappend exceptions [list $command $arguments]
  }
  proc ::neighbour::clock_uncertainty {arguments} {
    variable uncertainty
    uplevel #0 [linsert $arguments 0 ::neighbour::sdc_set_clock_uncertainty]
    set checks {}
    set values {}
    foreach word $arguments {
      switch -- $word {
        -setup { lappend checks setup }
        -hold { lappend checks hold }
        -from - -to - -rise_from - -fall_from - -rise_to - -fall_to {
          error "set_clock_uncertainty between clocks is not repeated for the neighbours"
        }
        default { lappend values $word }
      }
    }
    if {![llength $checks]} {
      set checks {setup hold}
    }
    lassign $values value objects
    foreach clock [get_clocks -quiet $objects] {
      foreach check $checks {
        dict set uncertainty [get_name $clock] $check $value
      }
    }
  }
  set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path}
  foreach command {set_input_delay set_output_delay set_clock_uncertainty} {
    rename ::$command ::neighbour::sdc_$command
  }
  foreach command $exception_commands {
    rename ::$command ::neighbour::sdc_$command
    proc ::$command {args} "::neighbour::exception $command \$args"
  }
  proc ::set_input_delay {args} { ::neighbour::port_delay set_input_delay $args }
  proc ::set_output_delay {args} { ::neighbour::port_delay set_output_delay $args }
  proc ::set_clock_uncertainty {args} { ::neighbour::clock_uncertainty $args }

  # Read the constraints as after the tree
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  foreach command [concat set_input_delay set_output_delay set_clock_uncertainty $exception_commands] {
    rename ::$command {}
    rename ::neighbour::sdc_$command ::$command
  }
  set real_clocks [all_clocks]
  set_propagated_clock $real_clocks
  puts "neighbour: [file tail $::env(SDC)] read, [llength $::neighbour::port_delays] port delays caught"

  # Create a virtual neighbour for each clock
  # Its latency stays ideal. A propagated virtual clock would drop that latency, so only the real clocks
  # were propagated above.
  set neighbour_of {}
  foreach clock $real_clocks {
    set name [get_name $clock]
    set period [sta::time_sta_ui [$clock period]]
    set waveform [lmap edge [$clock waveform] {sta::time_sta_ui $edge}]
    create_clock -name ${name}_neighbour -period $period -waveform $waveform
    dict set neighbour_of $name ${name}_neighbour
    if {![dict exists $::neighbour::uncertainty $name setup] || ![dict exists $::neighbour::uncertainty $name hold]} {
      error "$name has no setup or hold uncertainty to give its neighbour"
    }
    foreach check {setup hold} {
      set value [dict get $::neighbour::uncertainty $name $check]
      set_clock_uncertainty -from ${name}_neighbour -to $name -$check $value
      set_clock_uncertainty -from $name -to ${name}_neighbour -$check $value
    }
  }

  # Give every port budget to the neighbour of its clock
  set port_clock {}
  foreach entry $::neighbour::port_delays {
    lassign $entry command clock arguments
    uplevel #0 [linsert $arguments 0 $command -clock [dict get $neighbour_of $clock]]
    foreach object [lindex $arguments end] {
      dict set port_clock [get_full_name $object] $clock
    }
  }

  # Repeat each clock exception for the neighbours
  # An exception from or to a real clock also covered the ports that were timed against it, so the same
  # exception is set once more with the neighbour in that place. Without it the ports' paths into the
  # other clock's domain would be timed as synchronous, and the reset paths would gain a hold check.
  set real_objects {}
  foreach clock $real_clocks {
    dict set real_objects $clock [get_clocks [dict get $neighbour_of [get_name $clock]]]
  }
  set mirrored 0
  foreach entry $::neighbour::exceptions {
    lassign $entry command arguments
    for {set i 0} {$i < [llength $arguments] - 1} {incr i} {
      if {[lindex $arguments $i] ni {-from -to -rise_from -fall_from -rise_to -fall_to}} continue
      set objects [lindex $arguments $i+1]
      if {![llength $objects] || [llength [lmap object $objects {
        expr {[dict exists $real_objects $object] ? [continue] : $object}
      }]]} continue
      set neighbours [lmap object $objects {dict get $real_objects $object}]
      uplevel #0 [linsert [lreplace $arguments $i+1 $i+1 $neighbours] 0 $command]
      incr mirrored
    }
  }
  puts $result [list delays [llength $::neighbour::port_delays] $mirrored]

  # Measure the block's own register means
  foreach clock $real_clocks {
    set name [get_name $clock]
    set mean($name) [mean_clock_arrival $name]
    puts $result [list mean $name $mean($name)]
  }

  # Set the neighbour latency
  # At SS it is the neighbours' build target. At TT and FF it is assumed to scale as a tree of buffers
  # does, by the ratios of release 2.2's own tree, since the neighbours' corner latencies are not known.
  # This block's tree is no measure of them since its trunk delay chains, which scale otherwise.
  # The neighbours' trees see the same on-chip variation as this block's, so their latency is taken
  # early and late by the derate about its figure. It is set as source latency, the only kind that
  # takes an early and a late figure, which on a virtual clock is all of its latency.
  set latency_ss $::env(NEIGHBOUR_LATENCY_PS)
  set derate $::env(NEIGHBOUR_DERATE)
  foreach clock $real_clocks {
    set name [get_name $clock]
    set latency [expr {$latency_ss * [dict get $::env(NEIGHBOUR_SCALES) $name $corner]}]
    set_clock_latency -source -early [expr {(1 - $derate) * $latency}] [get_clocks [dict get $neighbour_of $name]]
    set_clock_latency -source -late [expr {(1 + $derate) * $latency}] [get_clocks [dict get $neighbour_of $name]]
    puts $result [list neighbour $name $latency]
    puts [format "neighbour: %s at %.1f ps against a register mean of %.1f ps" [dict get $neighbour_of $name] $latency $mean($name)]
  }
  puts "neighbour: $mirrored clock exceptions repeated, constraints set"

  # Check that no port keeps a delay against a real clock
  set written [file rootname $result_path].sdc
  write_sdc $written
  set channel [open $written]
  set held {}
  set delayed {}
  set real_delays {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^set_case_analysis \S+ \[get_ports \{([^\}]*)\}\]} $line -> ports]} {
      foreach port $ports {
        dict set held $port 1
      }
    }
    if {![regexp {^set_(input|output)_delay } $line]} continue
    if {![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $line -> clock] || ![regexp {\[get_ports \{([^\}]*)\}\]} $line -> ports]} {
      puts $result [list unread_delay $line]
      continue
    }
    foreach port $ports {
      if {$clock in [dict keys $neighbour_of] || [string match "*-reference_pin*" $line]} {
        dict set real_delays [list $port $clock] 1
      } else {
        dict set delayed $port 1
      }
    }
  }
  close $channel
  foreach key [dict keys $real_delays] {
    puts $result [list real_delay {*}$key]
  }
  puts "neighbour: [dict size $delayed] ports with a delay against a neighbour"

  # Find each group's ports
  set grouped {}
  foreach {group entry} $port_groups {
    lassign $entry side patterns
    set ports {}
    foreach pattern $patterns {
      set found [get_ports -quiet $pattern]
      if {![llength $found]} {
        puts $result [list no_port $group $pattern]
      }
      lappend ports {*}$found
    }
    dict set group_ports $group $ports
    foreach port $ports {
      dict set grouped [get_full_name $port] $group
    }
  }
  foreach port [dict keys $delayed] {
    if {![dict exists $grouped $port]} {
      puts $result [list ungrouped $port [dict exists $held $port]]
    }
  }

  # Time each group's worst path to or from every endpoint
  # A path moves with the block's tree unless it ends at a port on both sides or is bounded without
  # the clock latency.
  foreach {group entry} $port_groups {
    set side [lindex $entry 0]
    set ports [dict get $group_ports $group]
    if {![llength $ports]} continue
    foreach {check delay_type} {setup max hold min} {
      if {$side eq "input"} {
        set ends [find_timing_paths -from $ports -path_delay $delay_type -group_path_count 1000000 -endpoint_path_count 1]
      } else {
        set ends [find_timing_paths -to $ports -path_delay $delay_type -group_path_count 1000000 -endpoint_path_count 1]
      }
      foreach end $ends {
        set start_pin [[[$end path] start_path] pin]
        set start [get_full_name $start_pin]
        set finish [get_full_name [$end pin]]
        set port [expr {$side eq "input" ? $start : $finish}]
        set clock [expr {[dict exists $port_clock $port] ? [dict get $port_clock $port] : "none"}]
        set block_side_register [expr {$side eq "input" ? ![$end is_output_delay] : ![$start_pin is_top_level_port]}]
        set moves [expr {$block_side_register && ![$end is_path_delay]}]
        puts $result [list path $group $clock $check [sta::time_sta_ui [$end slack]] $start $finish $moves]
      }
    }
  }
  puts "neighbour: group paths timed"

  # Write each group's worst paths in full
  set report [file rootname $result_path].paths.txt
  file delete $report
  foreach {group entry} $port_groups {
    set ports [dict get $group_ports $group]
    if {![llength $ports]} continue
    set direction [expr {[lindex $entry 0] eq "input" ? "-from" : "-to"}]
    foreach delay_type {max min} {
      report_checks $direction $ports -path_delay $delay_type -format full_clock_expanded -digits 2 >> $report
    }
  }

  # Measure the latency of each group's block-side registers
  # The latency is taken midway between the early and late arrival, as the clock report takes it.
  foreach {group entry} $port_groups {
    set side [lindex $entry 0]
    set registers {}
    foreach port [dict get $group_ports $group] {
      set port_name [get_full_name $port]
      set clock [expr {[dict exists $port_clock $port_name] ? [dict get $port_clock $port_name] : "none"}]
      if {$side eq "input"} {
        set cells [get_fanout -from $port -endpoints_only -only_cells -flat -trace_arcs enabled]
      } else {
        set cells [get_fanin -to $port -startpoints_only -only_cells -flat -trace_arcs enabled]
      }
      foreach cell $cells {
        foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
          dict set registers [list $clock [get_full_name $pin]] $pin
        }
      }
    }
    dict for {key pin} $registers {
      lassign $key port_clock_name name
      set vertex [lindex [$pin vertices] 0]
      set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
      set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
      set clocks [get_property $pin clocks]
      if {$late eq "NULL" || $early eq "NULL" || [llength $clocks] != 1} {
        puts $result [list unclocked $group $name]
        continue
      }
      set edge [lindex [[lindex $clocks 0] waveform] 0]
      set latency [sta::time_sta_ui [expr {([$late arrival] + [$early arrival]) / 2 - $edge}]]
      puts $result [list register $group $port_clock_name [get_name [lindex $clocks 0]] $name $latency]
    }
  }
  puts "neighbour: block-side registers measured"

  puts $result done
  close $result
  exit 0
}

# Check the inputs
set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}
proc finish {} {
  global failures
  if {$failures} {
    puts "neighbour_timing: $failures failures"
    exit 1
  }
  puts "neighbour_timing: pass"
  exit 0
}
set corners {slow typical fast}
if {![info exists ::env(DESIGN)] || ![file readable $::env(DESIGN)]} {
  fail "give the routed layout as DESIGN=FILE.def or FILE.odb"
} else {
  set ::env(DESIGN) [file normalize $::env(DESIGN)]
}
foreach corner $corners {
  set spef_key SPEF_[string toupper $corner]
  if {![info exists ::env($spef_key)]} {
    fail "$spef_key is not set, and the ports are timed only on extracted parasitics"
  } elseif {![file readable $::env($spef_key)]} {
    fail "$spef_key names $::env($spef_key), which cannot be read"
  } else {
    set ::env($spef_key) [file normalize $::env($spef_key)]
  }
}
set sdc [file normalize [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$project/constraints/func.sdc"}]]
if {![file readable $sdc]} {
  fail "no constraints at $sdc"
}
set ::env(SDC) $sdc
if {![info exists ::env(SRAM_VIEWS)] || ![file isdirectory $::env(SRAM_VIEWS)]} {
  fail "give the folder of the SRAM corner views as SRAM_VIEWS"
}
set latency_ss [expr {[info exists ::env(NEIGHBOUR_LATENCY_PS)] ? $::env(NEIGHBOUR_LATENCY_PS) : 380}]
if {![string is double -strict $latency_ss] || $latency_ss <= 0} {
  fail "NEIGHBOUR_LATENCY_PS is $latency_ss, not a latency in ps"
}
set ::env(NEIGHBOUR_LATENCY_PS) $latency_ss
set derate [expr {[info exists ::env(NEIGHBOUR_DERATE)] ? $::env(NEIGHBOUR_DERATE) : 0.05}]
if {![string is double -strict $derate] || $derate < 0 || $derate >= 1} {
  fail "NEIGHBOUR_DERATE is $derate, not a share below 1"
}
set ::env(NEIGHBOUR_DERATE) $derate

# Neighbour latency at each corner as a share of SS, for each clock
# The defaults are the register means of release 2.2's trees (r54) over their SS figure.
set scales [expr {[info exists ::env(NEIGHBOUR_SCALES)] ? $::env(NEIGHBOUR_SCALES) \
  : {clk_core {slow 1.0 typical 0.7546 fast 0.6178} clk_ingress {slow 1.0 typical 0.7442 fast 0.6014}}}]
foreach clock {clk_core clk_ingress} {
  foreach corner {slow typical fast} {
    if {[catch {dict get $scales $clock $corner} scale] || ![string is double -strict $scale] || $scale <= 0} {
      fail "NEIGHBOUR_SCALES gives no share for $clock at the $corner corner"
    }
  }
}
set ::env(NEIGHBOUR_SCALES) $scales
if {$failures} {
  finish
}
set results [file normalize [expr {[info exists ::env(NEIGHBOUR_RESULTS)] ? $::env(NEIGHBOUR_RESULTS) \
  : "[file dirname $::env(DESIGN)]/neighbour_timing"}]]
file mkdir $results
puts "neighbour_timing: neighbours at $latency_ss ps at SS, results in $results"
puts "neighbour_timing: at TT and FF the neighbour latency is assumed to scale by the ratios in NEIGHBOUR_SCALES, those of release 2.2's own trees"

# Start one session per corner
# A constraint that names nothing is only a warning to the timer, so every warning while the
# constraints are read is kept.
set running 0
proc relay {corner channel} {
  global running status reading sdc_warnings
  if {[gets $channel line] >= 0} {
    if {[string match "neighbour: parasitics*" $line]} {
      set reading($corner) 1
    } elseif {[string match "neighbour: *constraints set" $line]} {
      set reading($corner) 0
    }
    if {[info exists reading($corner)] && $reading($corner) && [string match {\[WARNING*} $line]} {
      lappend sdc_warnings($corner) $line
      puts "$corner: $line"
    } elseif {[regexp {^(neighbour:|\[ERROR|Error)} $line]} {
      puts "$corner: $line"
    }
    return
  }
  if {[eof $channel]} {
    fconfigure $channel -blocking 1
    set status($corner) [expr {[catch {close $channel} message] ? $message : "ok"}]
    incr running -1
  }
}
proc start {corner} {
  global script results running
  set ::env(NEIGHBOUR_CORNER) $corner
  set ::env(NEIGHBOUR_RESULT) $results/neighbour.$corner.txt
  file delete $::env(NEIGHBOUR_RESULT)
  set channel [open |[list [info nameofexecutable] -exit -no_init -threads 1 $script 2>@1] r]
  fconfigure $channel -blocking 0 -buffering line
  fileevent $channel readable [list relay $corner $channel]
  incr running
  puts "neighbour_timing: $corner corner started"
}
proc wait_all {} {
  global running
  while {$running} {
    vwait running
  }
}

# Read one corner's result file
# Returns 1 when the session finished and every line was understood.
proc read_corner {corner} {
  global results status sdc_warnings figures paths registers
  set path $results/neighbour.$corner.txt
  set lines {}
  if {[file readable $path]} {
    set channel [open $path]
    set lines [split [string trim [read $channel]] \n]
    close $channel
  }
  if {[info exists sdc_warnings($corner)]} {
    fail "the constraints gave [llength $sdc_warnings($corner)] warnings at the $corner corner, first [lindex $sdc_warnings($corner) 0]"
  }
  if {[lindex $lines end] ne "done"} {
    fail "the $corner session ended without its results ($status($corner))"
    return 0
  }
  set understood 1
  foreach line [lrange $lines 0 end-1] {
    if {[catch {llength $line} words]} {
      fail "unread line in $path: $line"
      set understood 0
      continue
    }
    switch -- [lindex $line 0] {
      parasitics {
        dict set figures $corner parasitics [lindex $line 1]
      }
      delays {
        lassign $line - delays mirrored
        dict set figures $corner delays [list $delays $mirrored]
      }
      mean {
        lassign $line - clock value
        dict set figures $corner mean $clock $value
      }
      neighbour {
        lassign $line - clock value
        dict set figures $corner neighbour $clock $value
      }
      path {
        if {[llength $line] != 8 || ![string is double -strict [lindex $line 4]]} {
          fail "unread line in $path: $line"
          set understood 0
          continue
        }
        lassign $line - group clock check slack start finish moves
        if {![dict exists $figures $corner neighbour $clock]} {
          fail "a $check path of group $group at the $corner corner has no port budget clock ($start to $finish)"
          continue
        }
        lappend paths($corner) [list $group $clock $check $slack $start $finish $moves]
      }
      register {
        if {[llength $line] != 6 || ![string is double -strict [lindex $line 5]]} {
          fail "unread line in $path: $line"
          set understood 0
          continue
        }
        lassign $line - group clock register_clock pin latency
        lappend registers($corner) [list $group $clock $register_clock $pin $latency]
      }
      real_delay {
        fail "[lindex $line 1] keeps a delay against [lindex $line 2] at the $corner corner"
      }
      unread_delay {
        fail "a port delay written back at the $corner corner could not be read: [lindex $line 1]"
      }
      no_port {
        fail "group [lindex $line 1] finds no port [lindex $line 2]"
      }
      ungrouped {
        if {![lindex $line 2]} {
          fail "[lindex $line 1] has a delay at the $corner corner but belongs to no port group"
        } else {
          dict set figures $corner held [lindex $line 1] 1
        }
      }
      unclocked {
        fail "register clock pin [lindex $line 2] of group [lindex $line 1] sees no single clock at the $corner corner"
      }
      default {
        fail "unread line in $path: $line"
        set understood 0
      }
    }
  }
  return $understood
}

set figures {}

# Time SS first, because its register means set the neighbour latency at TT and FF
start slow
wait_all
set ss_ready 0
if {[read_corner slow]} {
  set means [expr {[dict exists $figures slow mean] ? [dict get $figures slow mean] : {}}]
  if {[dict size $means] && [llength [lmap {clock value} $means {expr {$value > 0 ? [continue] : $clock}}]] == 0} {
    set ss_ready 1
    set ::env(NEIGHBOUR_SS_MEANS) $means
  } else {
    fail "the slow session gave no register mean for every clock ($means)"
  }
}

# Time TT and FF side by side
if {$ss_ready} {
  start typical
  start fast
  wait_all
  read_corner typical
  read_corner fast
} else {
  fail "the typical and fast corners were not timed, because SS gave no register means"
}
unset -nocomplain ::env(NEIGHBOUR_CORNER)
set timed [lmap corner $corners {expr {[info exists paths($corner)] ? $corner : [continue]}}]
foreach corner $corners {
  if {$corner ni $timed} {
    fail "the $corner corner gave no timed path"
  }
}

# Collect the worst path of each group, clock, corner and check
# Rows are keyed by the group and the clock of the port's budget.
set rows {}
set count {}
set group_count {}
set worst {}
set moving {}
set latencies {}
foreach corner $timed {
  foreach entry $paths($corner) {
    lassign $entry group clock check slack start finish moves
    set key [list $group $clock]
    if {$key ni $rows} {
      lappend rows $key
    }
    dict incr count [list $group $clock $corner $check]
    dict incr group_count [list $group $corner $check]
    set index [list $group $clock $corner $check]
    if {![dict exists $worst $index] || $slack < [lindex [dict get $worst $index] 0]} {
      dict set worst $index [list $slack $start $finish]
    }
    if {$moves && (![dict exists $moving $index] || $slack < [dict get $moving $index])} {
      dict set moving $index $slack
    }
  }
  if {[info exists registers($corner)]} {
    foreach entry $registers($corner) {
      lassign $entry group clock register_clock pin latency
      dict lappend latencies [list $group $clock $register_clock $corner] $latency
    }
  }
}
set ordered {}
foreach {group entry} $port_groups {
  foreach key $rows {
    if {[lindex $key 0] eq $group} {
      lappend ordered $key
    }
  }
}
set rows $ordered
proc range {group clock register_clock corner} {
  global latencies
  set key [list $group $clock $register_clock $corner]
  if {![dict exists $latencies $key]} {
    return {}
  }
  set values [dict get $latencies $key]
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}
proc bound {value} {
  if {$value eq ""} {
    return "any"
  }
  format %+.1f $value
}
proc signed {value} {
  if {$value eq ""} {
    return "-"
  }
  format %+.1f $value
}
proc worst_slack {index} {
  global worst
  if {![dict exists $worst $index]} {
    return ""
  }
  lindex [dict get $worst $index] 0
}
proc moving_slack {index} {
  global moving
  if {![dict exists $moving $index]} {
    return ""
  }
  dict get $moving $index
}

# Report each corner
foreach corner $timed {
  puts ""
  puts "neighbour_timing: $corner corner, parasitics from [dict get $figures $corner parasitics]"
  lassign [dict get $figures $corner delays] delays mirrored
  puts "neighbour_timing: $delays port delays moved to the neighbours, $mirrored clock exceptions repeated for them"
  dict for {clock value} [dict get $figures $corner neighbour] {
    puts [format "neighbour_timing: %s_neighbour at %.1f ps, block register mean %.1f ps" $clock $value \
      [dict get $figures $corner mean $clock]]
  }
  if {[dict exists $figures $corner held]} {
    puts "neighbour_timing: held by case analysis and not timed: [lsort [dict keys [dict get $figures $corner held]]]"
  }
  puts [format "%-15s %-12s %9s %9s %6s %6s %10s  %s" group clock setup_ps hold_ps setups holds neighbour_ps registers_ps]
  foreach key $rows {
    lassign $key group clock
    set register_text {}
    foreach register_clock [dict keys [dict get $figures $corner neighbour]] {
      set span [range $group $clock $register_clock $corner]
      if {[llength $span]} {
        lappend register_text [format "%s %.1f to %.1f" $register_clock {*}$span]
      }
    }
    set neighbour [format %.1f [dict get $figures $corner neighbour $clock]]
    set counts {}
    foreach check {setup hold} {
      set index [list $group $clock $corner $check]
      lappend counts [expr {[dict exists $count $index] ? [dict get $count $index] : 0}]
    }
    puts [format "%-15s %-12s %9s %9s %6d %6d %10s  %s" $group $clock \
      [signed [worst_slack [list $group $clock $corner setup]]] [signed [worst_slack [list $group $clock $corner hold]]] \
      {*}$counts $neighbour [join $register_text ", "]]
  }
  foreach key $rows {
    lassign $key group clock
    foreach check {setup hold} {
      set index [list $group $clock $corner $check]
      if {![dict exists $worst $index]} continue
      lassign [dict get $worst $index] slack start finish
      puts [format "  %s %s %s %+.1f ps from %s to %s" $group $clock $check $slack $start $finish]
    }
  }
}

# Summarize the corners
# A star marks the judged figures, setup at SS and hold at FF.
puts ""
puts [format "%-15s %-12s %9s %9s %9s %9s %9s %9s" group clock setup_ss* setup_tt setup_ff hold_ss hold_tt hold_ff*]
foreach key $rows {
  lassign $key group clock
  set figures_text {}
  foreach check {setup hold} {
    foreach corner $corners {
      lappend figures_text [signed [worst_slack [list $group $clock $corner $check]]]
    }
  }
  puts [format "%-15s %-12s %9s %9s %9s %9s %9s %9s" $group $clock {*}$figures_text]
}

# Judge setup at SS and hold at FF
puts ""
foreach {group entry} $port_groups {
  foreach corner $timed {
    foreach check {setup hold} {
      if {![dict exists $group_count [list $group $corner $check]]} {
        fail "group $group has no timed $check path at the $corner corner"
      }
    }
  }
}
foreach key $rows {
  lassign $key group clock
  foreach {corner check} {slow setup fast hold} {
    set index [list $group $clock $corner $check]
    if {[dict exists $worst $index] && [lindex [dict get $worst $index] 0] < 0} {
      lassign [dict get $worst $index] slack start finish
      fail [format "%s %s %s at the %s corner is %+.1f ps, from %s to %s" $group $clock $check $corner $slack $start $finish]
    }
  }
}

# Report the tree shift that each group allows
# Every block-side register moving by D at SS moves by D times the FF/SS mean ratio at FF. An input's
# setup allows D >= -S and its hold D <= H, an output's setup D <= S and its hold D >= -H. Paths that
# do not move with the tree are left out.
if {"slow" in $timed && "fast" in $timed} {
  puts [format "%-15s %-12s %9s %9s %6s %9s %9s  %s" group clock setup_ss hold_ff ff/ss shift_min shift_max "window at SS (ps)"]
  foreach key $rows {
    lassign $key group clock
    set side [lindex [dict get $port_groups $group] 0]
    set scale [expr {[dict get $figures fast mean $clock] / [dict get $figures slow mean $clock]}]
    set setup [moving_slack [list $group $clock slow setup]]
    set hold [moving_slack [list $group $clock fast hold]]
    set lowest ""
    set highest ""
    if {$side eq "input"} {
      if {$setup ne ""} { set lowest [expr {-$setup}] }
      if {$hold ne ""} { set highest [expr {$hold / $scale}] }
    } else {
      if {$setup ne ""} { set highest $setup }
      if {$hold ne ""} { set lowest [expr {-$hold / $scale}] }
    }
    set span [range $group $clock $clock slow]
    if {$lowest ne "" && $highest ne "" && $lowest > $highest} {
      set window "none"
    } elseif {![llength $span]} {
      set window "no register on $clock"
    } else {
      # A bound below zero latency cannot bind, so the window is then given as an upper limit.
      lassign $span earliest latest
      set from [expr {$lowest eq "" ? "" : $earliest + $lowest}]
      set to [expr {$highest eq "" ? "" : $latest + $highest}]
      if {$from eq "" || $from <= 0} {
        set window [expr {$to eq "" ? "any" : [format "up to %.1f" $to]}]
      } else {
        set window [expr {$to eq "" ? [format "from %.1f" $from] : [format "%.1f to %.1f" $from $to]}]
      }
    }
    puts [format "%-15s %-12s %9s %9s %6.3f %9s %9s  %s" $group $clock [signed $setup] [signed $hold] $scale \
      [bound $lowest] [bound $highest] $window]
  }
  puts ""
}

finish
