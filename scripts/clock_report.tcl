# Kerava-SRT clock report

set script [file normalize [info script]]
set project [file dirname [file dirname $script]]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
source [file join [file dirname [file dirname [file normalize [info script]]]] scripts macro_views.tcl]
set library_corners {slow SS typical TT fast FF}

# Measure one corner, in a session started below
if {[info exists ::env(CLOCK_REPORT_CORNER)]} {
  set corner $::env(CLOCK_REPORT_CORNER)
  set result [open $::env(CLOCK_REPORT_RESULT) w]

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
  puts "clocks: read $design"

  # Read the corner's libraries
  # Each SRAM macro has a view of its own at each corner.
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
  puts "clocks: $process libraries read, with [dict size $macro_masters] macro views"

  # Read the parasitics
  set spef_key SPEF_[string toupper $corner]
  if {[info exists ::env($spef_key)]} {
    read_spef $::env($spef_key)
    set parasitics "SPEF $::env($spef_key)"
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimates"
  }
  puts $result [list parasitics $parasitics]
  puts "clocks: parasitics from $parasitics"

  # Read the constraints as after the tree
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  report_wns
  puts "clocks: [file tail $::env(SDC)] read, clocks propagated"

  # Measure every flop and macro clock pin
  # The latency is taken midway between the early and late arrival, which removes the symmetric derates.
  set sinks [get_pins -hierarchical * -filter "is_register_clock == 1"]

  # Add macro clock pins that no timing check names
  # The RE buffers' Liberty checks against rclk alone, so their wclk pins are no register clocks there.
  set macro_clock_pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
      incr macro_clock_pins
      set pin [get_pins [$iterm getName]]
      if {[lsearch -exact $sinks $pin] < 0} {
        lappend sinks $pin
      }
    }
  }
  puts "clocks: $macro_clock_pins macro pins on clock nets"
  set unclocked 0
  foreach pin $sinks {
    set vertex [lindex [$pin vertices] 0]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    set clocks [get_property $pin clocks]
    if {$late eq "NULL" || $early eq "NULL" || [llength $clocks] != 1} {
      puts $result [list unclocked [get_full_name $pin] [llength $clocks]]
      incr unclocked
      continue
    }
    set clock [lindex $clocks 0]
    set edge [lindex [$clock waveform] 0]
    set late_ps [expr {([$late arrival] - $edge) * 1e12}]
    set early_ps [expr {([$early arrival] - $edge) * 1e12}]
    set kind [expr {[dict exists $macro_masters [get_property [$pin instance] ref_name]] ? "macro" : "register"}]
    puts $result [list sink [get_name $clock] $kind [get_full_name $pin] \
      [expr {($early_ps + $late_ps) / 2}] $early_ps $late_ps]
  }
  puts "clocks: [llength $sinks] clock pins measured, $unclocked without one clock"

  # Find the port registers
  # Only arcs that the case analysis leaves enabled are followed, because the reset bypass for test_mode
  # would otherwise tie rst_core_n to every register. scan_en and test_mode are left out for the same reason.
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set clock_pins {}
  foreach pin $sinks {
    dict lappend clock_pins [get_full_name [$pin instance]] [get_full_name $pin]
  }
  set port_registers {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports || $name in {scan_en test_mode}} continue
    if {[get_property $port direction] eq "input"} {
      set side input
      set cells [get_fanout -from $port -endpoints_only -only_cells -flat -trace_arcs enabled]
    } else {
      set side output
      set cells [get_fanin -to $port -startpoints_only -only_cells -flat -trace_arcs enabled]
    }
    set bus [regsub {\[\d+\]$} $name {}]
    foreach cell $cells {
      set cell_name [get_full_name $cell]
      if {![dict exists $clock_pins $cell_name]} continue
      foreach pin [dict get $clock_pins $cell_name] {
        dict set port_registers $pin $side $bus 1
      }
    }
  }
  dict for {pin sides} $port_registers {
    set side [expr {[dict size $sides] == 2 ? "both" : [lindex [dict keys $sides] 0]}]
    set buses [lsort -unique [concat {*}[lmap {key ports} $sides {dict keys $ports}]]]
    puts $result [list port $pin $side $buses]
  }
  puts "clocks: [dict size $port_registers] port register clock pins found"

  puts $result done
  close $result
  exit 0
}

# Check the inputs
if {![info exists ::env(DESIGN)] || ![file readable $::env(DESIGN)]} {
  puts "FAIL: give the clock-tree or routed layout as DESIGN=FILE.odb or FILE.def"
  exit 1
}
set design [file normalize $::env(DESIGN)]
set ::env(DESIGN) $design
set sdc [file normalize [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$project/constraints/func.sdc"}]]
if {![file readable $sdc]} {
  puts "FAIL: no constraints at $sdc"
  exit 1
}
set ::env(SDC) $sdc
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow typical fast"}]
foreach corner $corners {
  if {![dict exists $library_corners $corner]} {
    puts "FAIL: corner $corner is none of [dict keys $library_corners]"
    exit 1
  }
  set spef_key SPEF_[string toupper $corner]
  if {[info exists ::env($spef_key)] && ![file readable $::env($spef_key)]} {
    puts "FAIL: $spef_key names $::env($spef_key), which cannot be read"
    exit 1
  }
}
set clock_names [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "clk_core clk_ingress"}]
set handoff [file normalize [expr {[info exists ::env(HANDOFF)] ? $::env(HANDOFF) \
  : "[file dirname $design]/port_register_latency.csv"}]]
file mkdir [file dirname $handoff]

# Measure each corner in a session of its own
# With several corners in one session, clock latencies can mix the corners. A constraint that names
# nothing is only a warning to the timer, so every warning while the constraints are read is kept.
set running 0
proc relay {corner channel} {
  global running status reading sdc_warnings
  if {[gets $channel line] >= 0} {
    if {[string match "clocks: parasitics*" $line]} {
      set reading($corner) 1
    } elseif {[string match "clocks: *clocks propagated" $line]} {
      set reading($corner) 0
    }
    if {[info exists reading($corner)] && $reading($corner) && [string match {\[WARNING*} $line]} {
      lappend sdc_warnings($corner) $line
      puts "$corner: $line"
    } elseif {[regexp {^(clocks:|\[ERROR|Error)} $line]} {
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
foreach corner $corners {
  set ::env(CLOCK_REPORT_CORNER) $corner
  set ::env(CLOCK_REPORT_RESULT) [file rootname $handoff].$corner.txt
  file delete $::env(CLOCK_REPORT_RESULT)
  set channel [open |[list [info nameofexecutable] -exit -no_init -threads 1 $script 2>@1] r]
  fconfigure $channel -blocking 0 -buffering line
  fileevent $channel readable [list relay $corner $channel]
  incr running
  puts "clocks: $corner corner started"
}
while {$running} {
  vwait running
}
unset ::env(CLOCK_REPORT_CORNER)

# Read each corner's measurements
set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}
foreach corner $corners {
  set path [file rootname $handoff].$corner.txt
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
    fail "the $corner session ended without its measurements ($status($corner))"
    continue
  }
  foreach line [lrange $lines 0 end-1] {
    switch [lindex $line 0] {
      parasitics {
        puts "clocks: $corner parasitics from [lindex $line 1]"
      }
      sink {
        lassign $line - clock kind pin latency early late
        dict lappend sinks [list $clock $corner] [list $kind $pin $latency $late]
        dict set latency_of $pin $corner $latency
        dict set clock_of $pin $clock
      }
      unclocked {
        dict lappend unclocked $corner [lindex $line 1]
      }
      port {
        lassign $line - pin side buses
        dict set port_registers $pin [list $side $buses]
      }
      default {
        fail "unread line in $path: $line"
      }
    }
  }
}

# Report insertion and skew by clock and corner
# Insertion is held to 380 ps at the slow corner, and skew to 60 ps at every corner, macros included.
# The macros must lead the register mean by 20 to 40 ps at the slow corner, and by at least 14 ps at the
# typical and 11 ps at the fast corner, where the lead shrinks with the buffers' delay. The floor holds
# SRAM read setup at SS with 8 ps to spare, and the ceiling register-to-SRAM setup at SS and the window.
set lead_rule {slow {20.0 40.0} typical {14.0 {}} fast {11.0 {}}}
puts ""
puts [format "%-12s %-8s %9s %7s %8s %8s %8s %8s %14s" \
  clock corner registers macros max_ps min_ps skew_ps late_ps macro_offset_ps]
foreach clock $clock_names {
  foreach corner $corners {
    if {![info exists sinks] || ![dict exists $sinks [list $clock $corner]]} {
      fail "$clock reaches no flop or macro clock pin at the $corner corner"
      continue
    }
    set pins [dict get $sinks [list $clock $corner]]
    set ranked [lsort -real -index 2 $pins]
    lassign [lindex $ranked 0] - first_pin minimum
    lassign [lindex $ranked end] - last_pin maximum
    set latest [tcl::mathfunc::max {*}[lmap entry $pins {lindex $entry 3}]]
    set skew [expr {$maximum - $minimum}]
    set register_times {}
    set macro_times {}
    foreach entry $pins {
      if {[lindex $entry 0] eq "macro"} {
        lappend macro_times [lindex $entry 2]
      } else {
        lappend register_times [lindex $entry 2]
      }
    }
    set register_mean [expr {[llength $register_times] ? [tcl::mathop::+ {*}$register_times] / [llength $register_times] : 0}]
    set offset "-"
    if {[llength $macro_times] && [llength $register_times]} {
      set macro_mean [expr {[tcl::mathop::+ {*}$macro_times] / [llength $macro_times]}]
      set offset [format %.1f [expr {$macro_mean - $register_mean}]]
      dict set leads $clock $corner [list [expr {$register_mean - $macro_mean}] \
        [expr {[tcl::mathfunc::max {*}$register_times] - [tcl::mathfunc::min {*}$register_times]}] \
        [expr {[tcl::mathfunc::max {*}$macro_times] - [tcl::mathfunc::min {*}$macro_times]}]]
    }
    puts [format "%-12s %-8s %9d %7d %8.1f %8.1f %8.1f %8.1f %14s" $clock $corner \
      [llength $register_times] [llength $macro_times] $maximum $minimum $skew $latest $offset]
    dict set extremes $clock $corner [list $first_pin $minimum $last_pin $maximum]
    if {$corner eq "slow" && $maximum > 380.0} {
      fail [format "%s reaches %s after %.1f ps at the slow corner, over 380 ps" $clock $last_pin $maximum]
    }
    if {$skew > 60.0} {
      fail [format "%s skew is %.1f ps at the %s corner, from %s to %s, over 60 ps" $clock $skew $corner $first_pin $last_pin]
    }
  }
}

# Check the macro lead at each corner
puts ""
puts [format "%-12s %-8s %8s %15s %12s  %s" clock corner lead_ps register_range macro_range rule_ps]
dict for {clock by_corner} [expr {[info exists leads] ? $leads : {}}] {
  dict for {corner figures} $by_corner {
    lassign $figures lead register_range macro_range
    lassign [dict get $lead_rule $corner] least most
    set rule [expr {$most eq "" ? "at least $least" : "$least to $most"}]
    puts [format "%-12s %-8s %8.1f %15.1f %12.1f  %s" $clock $corner $lead $register_range $macro_range $rule]
    if {$lead < $least || ($most ne "" && $lead > $most)} {
      fail [format "%s macros lead the register mean by %.1f ps at the %s corner, outside %s ps" $clock $lead $corner $rule]
    }
  }
}
if {"clk_core" in $clock_names && ![dict exists [expr {[info exists leads] ? $leads : {}}] clk_core]} {
  fail "no macro lead was measured on clk_core"
}
puts ""
dict for {clock by_corner} [expr {[info exists extremes] ? $extremes : {}}] {
  dict for {corner pins} $by_corner {
    lassign $pins first_pin minimum last_pin maximum
    puts [format "clocks: %s %s earliest %s (%.1f ps), latest %s (%.1f ps)" $clock $corner $first_pin $minimum $last_pin $maximum]
  }
}
if {[info exists unclocked]} {
  dict for {corner pins} $unclocked {
    fail "[llength $pins] clock pins see no single clock at the $corner corner, first [lindex $pins 0]"
  }
}

# Check the port registers against the neighbours' window
# The neighbours clock their port registers at 380 ps at SS, and every register on a port path of either
# clock must lie from 360 to 380 ps there (doc/specification.rst, Port registers and the neighbours).
set window {360.0 380.0}
if {"slow" ni $corners} {
  fail "the slow corner was not measured, so the port registers were not held to their window"
} elseif {![info exists port_registers]} {
  fail "no port register was found to hold to its window"
} else {
  foreach pin [dict keys $port_registers] {
    if {![dict exists $clock_of $pin] || ![dict exists $latency_of $pin slow]} {
      fail "port register $pin has no clock or no latency at the slow corner"
    }
  }
  foreach clock $clock_names {
    set latencies {}
    foreach pin [dict keys $port_registers] {
      if {[dict exists $clock_of $pin] && [dict get $clock_of $pin] eq $clock && [dict exists $latency_of $pin slow]} {
        lappend latencies [list [dict get $latency_of $pin slow] $pin]
      }
    }
    if {![llength $latencies]} {
      fail "no port register of $clock was measured at the slow corner"
      continue
    }
    set latencies [lsort -real -index 0 $latencies]
    lassign [lindex $latencies 0] least least_pin
    lassign [lindex $latencies end] most most_pin
    puts [format "clocks: %s port registers %.1f to %.1f ps at SS over %d pins, window %.0f to %.0f ps" \
      $clock $least $most [llength $latencies] {*}$window]
    set outside [lmap entry $latencies {
      expr {[lindex $entry 0] < [lindex $window 0] || [lindex $entry 0] > [lindex $window 1] ? $entry : [continue]}
    }]
    if {[llength $outside]} {
      fail [format "%d %s port registers lie outside %.0f to %.0f ps at SS, from %s at %.1f ps to %s at %.1f ps" \
        [llength $outside] $clock {*}$window $least_pin $least $most_pin $most]
    }
  }
}

# Write the hand-off table
set channel [open $handoff w]
puts $channel "# Clock latency at the port registers, written by scripts/clock_report.tcl from [file tail $design]"
puts $channel [join [concat {clock_pin clock side ports} [lmap corner $corners {string cat latency_${corner}_ps}]] ,]
set rows 0
if {[info exists port_registers]} {
  foreach pin [lsort -dictionary [dict keys $port_registers]] {
    lassign [dict get $port_registers $pin] side buses
    set clock [expr {[dict exists $clock_of $pin] ? [dict get $clock_of $pin] : ""}]
    set row [list "\"$pin\"" $clock $side "\"$buses\""]
    foreach corner $corners {
      lappend row [expr {[dict exists $latency_of $pin $corner] ? [format %.1f [dict get $latency_of $pin $corner]] : ""}]
    }
    puts $channel [join $row ,]
    incr rows
  }
}
close $channel
puts "clocks: $rows port register clock pins written to $handoff"
if {!$rows} {
  fail "no port register was found"
}

if {$failures} {
  puts "clock_report: $failures failures"
  exit 1
}
puts "clock_report: pass"
