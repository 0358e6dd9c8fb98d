# Kerava-SRT timing model check

set script [file normalize [info script]]
set top kerava_srt
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
source [file join [file dirname [file dirname [file normalize [info script]]]] scripts macro_views.tcl]
set library_corners {slow SS typical TT fast FF}

# Time one corner, in a session started below
if {[info exists ::env(MODEL_CHECK_CORNER)]} {
  set corner $::env(MODEL_CHECK_CORNER)
  set views $::env(VIEWS)
  set result [open $::env(MODEL_CHECK_RESULT) w]

  # Read the cells and the routed netlist
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef [lsort [glob $platform/lef/fake*.lef]] {
    read_lef $lef
  }
  set process [dict get $library_corners $corner]
  set lib_dir $platform/lib/NLDM
  foreach vt {L R SL} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  }
  read_verilog $views/$top.v
  link_design $top

  # Read the macro views
  # Each SRAM macro has a view of its own at each corner.
  set macro_masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macro_masters [[$inst getMaster] getName] 1
    }
  }
  foreach master [lsort [dict keys $macro_masters]] {
    read_liberty [macro_view $master $process]
  }
  puts "models: $process libraries read, with [dict size $macro_masters] macro views"

  # Read the parasitics and the constraints
  read_spef $views/$top.$corner.spef
  puts "models: parasitics from $views/$top.$corner.spef"
  set ::clock_tree_built 1
  read_sdc $::env(MODEL_CHECK_SDC)
  set_propagated_clock [all_clocks]
  puts "models: [file tail $::env(MODEL_CHECK_SDC)] read, clocks propagated"

  # List the clocks and ports
  set clock_ports {}
  foreach clock [all_clocks] {
    set sources [lmap source [get_property $clock sources] {get_full_name $source}]
    puts $result [list clock [get_name $clock] $sources [expr {[lindex [$clock waveform] 0] * 1e12}] \
      [expr {[lindex [$clock waveform] 1] * 1e12}]]
    foreach source $sources {
      lappend clock_ports $source
    }
  }
  set data_inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    puts $result [list port $name input]
    if {$name ni $clock_ports} {
      lappend data_inputs $port
    }
  }
  foreach port [all_outputs] {
    puts $result [list port [get_full_name $port] output]
  }

  # Give every data input an unclocked arrival at 0
  # The model writer starts each input this way, so a check counts from the clock port's edge and the
  # capture clock's latency is taken off it. Such an arrival reaches a check only on the timer's
  # default arrival clock, which the writer uses too.
  set_input_delay 0 $data_inputs
  sta::set_use_default_arrival_clock 1
  sta::worst_slack_cmd max
  foreach port [all_inputs] {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach rf {rise fall} {
      puts $result [list slew [get_full_name $port] $rf [expr {[$vertex slew $rf max] * 1e12}]]
    }
  }

  # Find the worst setup and hold at each input bit, for each clock
  # Setup is the data delay plus the library setup less the capture clock's latency, and hold the
  # latency less the data delay plus the library hold. The OCV derates stay in and the uncertainty
  # stays out, as in the written models.
  set timed 0
  foreach port $data_inputs {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      set worst {}
      set ends [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 10000000 \
        -endpoint_path_count 1]
      foreach end $ends {
        if {[$end target_clk] eq "NULL"} continue
        set edge [$end target_clk_edge]
        set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        set latency [$end target_clk_delay]
        if {[$end min_max] eq "max"} {
          set role setup
          set value [expr {($data - $latency + [$end margin]) * 1e12}]
        } else {
          set role hold
          set value [expr {($latency - $data + [$end margin]) * 1e12}]
        }
        set key [list [get_name [$edge clock]] [$edge transition] $role]
        if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $value [get_full_name [$end pin]]]
        }
      }
      dict for {key entry} $worst {
        puts $result [list check $name $rf {*}$key {*}$entry]
      }
    }
    incr timed
    if {$timed % 25 == 0} {
      puts "models: $timed of [llength $data_inputs] inputs timed"
    }
  }
  puts "models: [llength $data_inputs] inputs timed"

  # Time the delay arcs without the derates
  # The written models carry the OCV derates in their checks but not in their clock-to-output and
  # clock tree arcs, so those are timed here without them.
  unset_timing_derate
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min

  # Keep the earliest and latest arrival at a pin for each clock edge and pin edge
  # A path that no clock of the constraints launches is kept apart as unclocked. With clock_only set,
  # only the clock network's own paths count.
  proc extreme_arrivals {name pin {clock_only 0}} {
    upvar $name found
    set vertex [lindex [$pin vertices] 0]
    foreach rf {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {$clock_only && ![string match "* (clock *" [$path tag]]} continue
          set clock ""
          regexp {^\d+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark
          if {$clock eq "" || [sta::find_clock $clock] eq "NULL"} {
            dict set found unclocked [get_full_name $pin] [$path tag]
            continue
          }
          set edge_time [lindex [[sta::find_clock $clock] waveform] [expr {$mark eq "^" ? 0 : 1}]]
          set value [expr {([$path arrival] - $edge_time) * 1e12}]
          set key [list $clock $mark $rf $side]
          if {![dict exists $found $key]
              || [tcl::mathfunc::$side $value [lindex [dict get $found $key] 0]] != [lindex [dict get $found $key] 0]} {
            dict set found $key [list $value [get_full_name $pin]]
          }
        }
        $paths finish
      }
    }
  }

  # Find the clock-to-output range at each output bit
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set arrivals {}
    extreme_arrivals arrivals [sta::get_port_pin $port]
    dict for {key entry} $arrivals {
      if {$key eq "unclocked"} {
        dict for {pin tag} $entry {
          puts $result [list unclocked $pin $tag]
        }
        continue
      }
      puts $result [list output $name {*}$key [lindex $entry 0]]
    }
    puts $result [list load $name [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]]
  }
  puts "models: [llength [all_outputs]] outputs timed"

  # Find the clock insertion range over the register clock pins
  set sinks [get_pins -hierarchical * -filter "is_register_clock == 1"]
  set insertion {}
  foreach pin $sinks {
    extreme_arrivals insertion $pin 1
  }
  dict for {key entry} $insertion {
    if {$key eq "unclocked"} {
      puts $result [list unclocked [lindex [dict keys $entry] 0] "[dict size $entry] register clock pins"]
      continue
    }
    puts $result [list insertion {*}$key {*}$entry]
  }
  puts "models: [llength $sinks] register clock pins measured"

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
foreach name {VIEWS SDC WORK} {
  if {![info exists ::env($name)]} {
    puts "FAIL: give $name"
    exit 1
  }
}
set views [file normalize $::env(VIEWS)]
set models [file normalize [expr {[info exists ::env(MODELS)] ? $::env(MODELS) : $views}]]
set work [file normalize $::env(WORK)]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow typical fast"}]
set ::env(VIEWS) $views
if {![llength $corners]} {
  puts "FAIL: no corner given"
  exit 1
}
foreach path [concat [list $views/$top.v $::env(SDC)] \
    [lmap corner $corners {string cat $views/$top.$corner.spef}] [lmap corner $corners {string cat $models/$top.$corner.lib}]] {
  if {![file readable $path] || [file size $path] == 0} {
    puts "FAIL: $path is missing or empty"
    exit 1
  }
}
foreach corner $corners {
  if {![dict exists $library_corners $corner]} {
    puts "FAIL: corner $corner is none of [dict keys $library_corners]"
    exit 1
  }
}
file mkdir $work

# Drop the port delays and the exceptions with -to or -through
# The model writer times each input from its own arrival and leaves such exceptions out, so the
# reset bounds into the other domain are timed as ordinary checks, as in the model.
set channel [open $::env(SDC)]
set text [regsub -all {\\\n} [read $channel] " "]
close $channel
set kept {}
set dropped 0
foreach line [split $text \n] {
  set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
  if {$command in {set_input_delay set_output_delay}
      || ($command in {set_max_delay set_min_delay set_false_path set_multicycle_path}
          && [regexp {\s-(to|rise_to|fall_to|through|rise_through|fall_through)\s} "$line "])} {
    incr dropped
    continue
  }
  lappend kept $line
}
set model_sdc $work/func_model.sdc
set channel [open $model_sdc w]
puts $channel [join $kept \n]
close $channel
set ::env(MODEL_CHECK_SDC) $model_sdc
puts "models: $dropped port delay and exception lines left out of $model_sdc"

# Time each corner in a session of its own
# With several corners in one session, delays can mix the corners. A constraint that names nothing is
# only a warning to the timer, so every warning while the constraints are read is kept.
set running 0
proc relay {corner channel} {
  global running status reading sdc_warnings
  if {[gets $channel line] >= 0} {
    if {[string match "models: parasitics*" $line]} {
      set reading($corner) 1
    } elseif {[string match "models: *clocks propagated" $line]} {
      set reading($corner) 0
    }
    if {[info exists reading($corner)] && $reading($corner) && [string match {\[WARNING*} $line]} {
      lappend sdc_warnings($corner) $line
      puts "$corner: $line"
    } elseif {[regexp {^(models:|\[ERROR|Error)} $line]} {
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
set start [clock seconds]
foreach corner $corners {
  set ::env(MODEL_CHECK_CORNER) $corner
  set ::env(MODEL_CHECK_RESULT) $work/block.$corner.txt
  file delete $::env(MODEL_CHECK_RESULT)
  set channel [open |[list [info nameofexecutable] -exit -no_init -threads 1 $script 2>@1] r]
  fconfigure $channel -blocking 0 -buffering line
  fileevent $channel readable [list relay $corner $channel]
  incr running
  puts "models: $corner corner started"
}
while {$running} {
  vwait running
}
unset ::env(MODEL_CHECK_CORNER)
puts "models: sessions ended after [expr {[clock seconds] - $start}] s"

# Read a Liberty model
# Only the groups and attributes below are understood. Any other line or group, and any arc type that
# is not compared, fails the check. A simple attribute may lack its semicolon, as OpenSTA's writer ends
# the cell's area line.
proc read_model {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set text [regsub -all {/\*.*?\*/} $text ""]
  set text [regsub -all {\\\s*\n} $text " "]
  set model [dict create templates {} pins {} faults {} units {}]
  set stack {}
  set number 0
  foreach line [split $text \n] {
    incr number
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> kind name]} {
      set parent [lindex $stack end 0]
      switch -- $kind {
        lu_table_template {
          set template $name
          dict set model templates $name {}
        }
        pin {
          set pin $name
          dict set model pins $pin [dict create direction "" capacitance "" arcs {}]
        }
        timing {
          set arc [dict create related_pin "" timing_type "" timing_sense "" sdf_cond "" tables {}]
        }
        cell_rise - cell_fall - rise_transition - fall_transition - rise_constraint - fall_constraint {
          if {$parent ne "timing"} {
            dict lappend model faults "line $number: $kind outside a timing group"
          }
          set table_kind $kind
          set table [dict create template $name]
        }
        library - type - cell - bus - pg_pin {}
        default {
          dict lappend model faults "line $number: group $kind is not understood"
        }
      }
      lappend stack [list $kind $name]
    } elseif {$line eq "\}"} {
      if {![llength $stack]} {
        dict lappend model faults "line $number: closing brace without a group"
        continue
      }
      set kind [lindex $stack end 0]
      set stack [lrange $stack 0 end-1]
      switch -- $kind {
        timing {
          dict set model pins $pin arcs [concat [dict get $model pins $pin arcs] [list $arc]]
        }
        cell_rise - cell_fall - rise_transition - fall_transition - rise_constraint - fall_constraint {
          dict set arc tables $table_kind $table
        }
      }
    } elseif {[regexp {^(\w+)\s*:\s*([^;]*?)\s*;?$} $line -> name value]} {
      set value [string trim $value {"}]
      set group [lindex $stack end 0]
      switch -- $group {
        lu_table_template {
          dict set model templates $template $name $value
        }
        pin {
          if {$name in {direction capacitance}} {
            dict set model pins $pin $name $value
          }
        }
        timing {
          if {$name in {related_pin timing_type timing_sense sdf_cond}} {
            dict set arc $name $value
          } else {
            dict lappend model faults "line $number: timing attribute $name is not understood"
          }
        }
        library {
          if {$name eq "time_unit"} {
            dict set model units time $value
          }
        }
      }
    } elseif {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> name value]} {
      set group [lindex $stack end 0]
      set rows [lmap {- row} [regexp -all -inline {"([^"]*)"} $value] {split [regsub -all {\s} $row ""] ,}]
      if {$group eq "lu_table_template"} {
        dict set model templates $template $name [lindex $rows 0]
      } elseif {$group in {cell_rise cell_fall rise_transition fall_transition rise_constraint fall_constraint}} {
        if {$name eq "values"} {
          dict set table values $rows
        } elseif {[string match index_* $name]} {
          dict set table $name [lindex $rows 0]
        } else {
          dict lappend model faults "line $number: table attribute $name is not understood"
        }
      } elseif {$group eq "library" && $name eq "capacitive_load_unit"} {
        dict set model units capacitance [regsub -all {[\s"]} $value ""]
      }
    } else {
      dict lappend model faults "line $number: not parsed: [string range $line 0 80]"
    }
  }
  if {[llength $stack]} {
    dict lappend model faults "the file ends inside [lindex $stack end 0]"
  }
  return $model
}

# Look up a table at a point
# The point gives a value for each template variable. Outside the table the end segments are
# extended, as the static timer does.
proc table_value {model table point} {
  set template [dict get $table template]
  if {$template eq "scalar"} {
    return [lindex [dict get $table values] 0 0]
  }
  if {![dict exists $model templates $template]} {
    error "template $template is not defined"
  }
  set definition [dict get $model templates $template]
  set axes {}
  foreach axis {1 2 3} {
    if {![dict exists $definition variable_$axis]} break
    set variable [dict get $definition variable_$axis]
    if {![dict exists $point $variable]} {
      error "no value for $variable"
    }
    set index [expr {[dict exists $table index_$axis] ? [dict get $table index_$axis] : [dict get $definition index_$axis]}]
    lappend axes [list $index [dict get $point $variable]]
  }
  set values [dict get $table values]
  switch [llength $axes] {
    1 {
      lassign [lindex $axes 0] index x
      if {[llength $values] == 1} {
        set values [lindex $values 0]
      } else {
        set values [lmap row $values {lindex $row 0}]
      }
      return [interpolate $index $values $x]
    }
    2 {
      lassign [lindex $axes 0] index x
      lassign [lindex $axes 1] index_2 y
      set column {}
      foreach row $values {
        lappend column [interpolate $index_2 $row $y]
      }
      return [interpolate $index $column $x]
    }
    default {
      error "tables of [llength $axes] variables are not supported"
    }
  }
}

proc interpolate {index values x} {
  if {[llength $index] != [llength $values]} {
    error "[llength $values] values on an axis of [llength $index] points"
  }
  if {[llength $index] == 1} {
    return [lindex $values 0]
  }
  set segment 0
  while {$segment < [llength $index] - 2 && $x > [lindex $index [expr {$segment + 1}]]} {
    incr segment
  }
  set x0 [lindex $index $segment]
  set x1 [lindex $index [expr {$segment + 1}]]
  set y0 [lindex $values $segment]
  set y1 [lindex $values [expr {$segment + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / double($x1 - $x0)}]
}

# Keep the larger or smaller of two figures under a key
proc keep {name key side value} {
  upvar $name figures
  if {![dict exists $figures $key] || [tcl::mathfunc::$side $value [dict get $figures $key]] != [dict get $figures $key]} {
    dict set figures $key $value
  }
}

proc group_of {name} {
  regsub {\[\d+\]$} $name {}
}

# Compare each corner
set rows {}
foreach corner $corners {
  set block_path $work/block.$corner.txt
  set lines {}
  if {[file readable $block_path]} {
    set channel [open $block_path]
    set lines [split [string trim [read $channel]] \n]
    close $channel
  }
  if {[info exists sdc_warnings($corner)]} {
    fail "the constraints gave [llength $sdc_warnings($corner)] warnings at the $corner corner, first [lindex $sdc_warnings($corner) 0]"
  }
  if {[lindex $lines end] ne "done"} {
    fail "the $corner session ended without its figures ($status($corner))"
    continue
  }

  # Read the block's figures
  # Each figure is keyed by port bit, clock, clock edge, data edge and quantity.
  set block {}
  set clocks {}
  set ports {}
  set slews {}
  set loads {}
  set endpoints {}
  foreach line [lrange $lines 0 end-1] {
    switch [lindex $line 0] {
      clock {
        lassign $line - clock sources rise_time fall_time
        dict set clocks $clock $sources
      }
      port {
        dict set ports [lindex $line 1] [lindex $line 2]
      }
      slew {
        lassign $line - name rf value
        dict set slews $name $rf $value
      }
      check {
        lassign $line - name rf clock mark role value endpoint
        dict set block [list $name $clock $mark $role $rf] $value
        dict set endpoints [list $name $clock $mark $role $rf] $endpoint
      }
      output {
        lassign $line - name clock mark rf side value
        dict set block [list $name $clock $mark "clock-to-output $side" $rf] $value
      }
      load {
        dict set loads [lindex $line 1] [lindex $line 2]
      }
      insertion {
        lassign $line - clock mark rf side value pin
        dict set block [list $clock $clock $mark "insertion $side" $rf] $value
        dict set endpoints [list $clock $clock $mark "insertion $side" $rf] $pin
      }
      unclocked {
        fail "$corner: [lindex $line 1] has an arrival that no clock launches, which the check does not compare ([lindex $line 2])"
      }
      default {
        fail "unread line in $block_path: $line"
      }
    }
  }
  if {![dict size $clocks]} {
    fail "the $corner session found no clock"
    continue
  }
  set clock_of_port {}
  dict for {clock sources} $clocks {
    foreach source $sources {
      dict set clock_of_port $source $clock
    }
  }

  # Read the model
  set model_path $models/$top.$corner.lib
  if {[catch {read_model $model_path} model]} {
    fail "$model_path cannot be read: $model"
    continue
  }
  foreach fault [dict get $model faults] {
    fail "$model_path $fault"
  }
  if {![dict exists $model units time] || [dict get $model units time] ne "1ps"
      || ![dict exists $model units capacitance] || [dict get $model units capacitance] ne "1,fF"} {
    fail "$model_path is not in ps and fF"
    continue
  }
  puts "models: $corner model $model_path read, [dict size [dict get $model pins]] pins"

  # Look up the model at the block's conditions
  # The clock and data slews are those at the block's ports. An output sees its own pin capacitance
  # and the constraints' load, as the chip's timer adds them.
  set model_figures {}
  set compared_types {setup_rising setup_falling hold_rising hold_falling rising_edge falling_edge \
    min_clock_tree_path max_clock_tree_path}
  set other_types {min_pulse_width minimum_period}
  set skipped 0
  dict for {pin entry} [dict get $model pins] {
    if {![dict exists $ports $pin]} {
      fail "$corner: the model has a pin $pin that the netlist lacks"
      continue
    }
    foreach arc [dict get $entry arcs] {
      set type [dict get $arc timing_type]
      set related [dict get $arc related_pin]
      if {$type in $other_types} {
        incr skipped
        continue
      }
      if {$type ni $compared_types} {
        fail "$corner: the model has a $type arc at $pin, which the check does not compare"
        continue
      }
      set clock_port [expr {$related eq "" ? $pin : $related}]
      if {![dict exists $clock_of_port $clock_port]} {
        fail "$corner: the model relates $type at $pin to $clock_port, which no clock of the block drives"
        continue
      }
      set clock [dict get $clock_of_port $clock_port]
      set clock_slew [dict get $slews $clock_port]
      if {[catch {
        switch -glob -- $type {
          setup_* - hold_* {
            set role [lindex [split $type _] 0]
            set mark [expr {[string match *rising $type] ? "^" : "v"}]
            foreach rf {rise fall} {
              if {![dict exists $arc tables ${rf}_constraint]} continue
              set value [table_value $model [dict get $arc tables ${rf}_constraint] \
                [list related_pin_transition [dict get $clock_slew [expr {$mark eq "^" ? "rise" : "fall"}]] \
                  constrained_pin_transition [dict get $slews $pin $rf]]]
              keep model_figures [list $pin $clock $mark $role $rf] max $value
            }
          }
          rising_edge - falling_edge {
            set mark [expr {$type eq "rising_edge" ? "^" : "v"}]

            # Tell the early arc from the late one
            # The writer marks the early arc with an sdf_cond that is always true. Each arc stands for one
            # side only, so a missing early arc leaves the block's early figure without a model figure.
            switch -- [dict get $arc sdf_cond] {
              "" {
                set side max
              }
              "1'b1" {
                set side min
              }
              default {
                error "sdf_cond [dict get $arc sdf_cond] is not understood"
              }
            }
            set capacitance [expr {[dict get $entry capacitance] + [dict get $loads $pin]}]
            foreach rf {rise fall} {
              if {![dict exists $arc tables cell_$rf]} continue
              set value [table_value $model [dict get $arc tables cell_$rf] \
                [list input_net_transition [dict get $clock_slew [expr {$mark eq "^" ? "rise" : "fall"}]] \
                  total_output_net_capacitance $capacitance]]
              keep model_figures [list $pin $clock $mark "clock-to-output $side" $rf] $side $value
            }
          }
          *_clock_tree_path {
            set side [lindex [split $type _] 0]
            foreach rf {rise fall} {
              if {![dict exists $arc tables cell_$rf]} continue
              set source_rf [expr {[dict get $arc timing_sense] eq "negative_unate" ? ($rf eq "rise" ? "fall" : "rise") : $rf}]
              set value [table_value $model [dict get $arc tables cell_$rf] \
                [list input_net_transition [dict get $clock_slew $source_rf]]]
              keep model_figures [list $clock $clock [expr {$source_rf eq "rise" ? "^" : "v"}] "insertion $side" $rf] $side $value
            }
          }
        }
      } message]} {
        fail "$corner: the $type arc at $pin cannot be looked up: $message"
      }
    }
  }

  dict for {port direction} $ports {
    if {![dict exists $model pins $port]} {
      fail "$corner: the model lacks the netlist's $direction $port"
    }
  }
  if {$skipped} {
    puts "models: $corner: $skipped minimum pulse width and period arcs are not compared"
  }

  # Compare bit by bit, then report each group's worst
  set groups {}
  set block_worst {}
  set model_worst {}
  foreach key [lsort -unique [concat [dict keys $block] [dict keys $model_figures]]] {
    lassign $key name clock mark quantity rf
    set group [list [group_of $name] $quantity $clock]
    set side [expr {$quantity in {"clock-to-output min" "insertion min"} ? "min" : "max"}]
    if {![dict exists $block $key]} {
      dict lappend groups $group [list $name $rf "" [dict get $model_figures $key] "missing in the block" $key]
      continue
    }
    set value [dict get $block $key]
    keep block_worst $group $side $value
    if {![dict exists $model_figures $key]} {
      dict lappend groups $group [list $name $rf $value "" "missing in the model" $key]
      continue
    }
    set model_value [dict get $model_figures $key]
    keep model_worst $group $side $model_value
    set limit [expr {max(2.0, 0.01 * abs($value))}]
    set fault [expr {abs($model_value - $value) > $limit ? "apart" : ""}]
    dict lappend groups $group [list $name $rf $value $model_value $fault $key]
  }
  foreach group [lsort [dict keys $groups]] {
    lassign $group name quantity clock
    set entries [dict get $groups $group]
    set block_value none
    set model_value none
    set difference -
    if {[dict exists $block_worst $group]} {
      set block_value [format %.2f [dict get $block_worst $group]]
    }
    if {[dict exists $model_worst $group]} {
      set model_value [format %.2f [dict get $model_worst $group]]
    }
    if {$block_value ne "none" && $model_value ne "none"} {
      set difference [format %+.2f [expr {$model_value - $block_value}]]
    }
    set bits [llength [lsort -unique [lmap entry $entries {lindex $entry 0}]]]
    lappend rows [list $corner $name $quantity $clock $bits $block_value $model_value $difference]
    set faults [lsearch -all -inline -not -index 4 $entries ""]
    if {[llength $faults]} {
      set first [lindex [lsort -real -decreasing -index 0 [lmap entry $faults {
        lassign $entry bit rf value model_value fault
        list [expr {$fault eq "apart" ? abs($model_value - $value) : 1e9}] $entry
      }]] 0 1]
      lassign $first bit rf value model_value fault key
      set detail [expr {$fault eq "apart" ? [format "block %.2f ps, model %.2f ps" $value $model_value] : $fault}]
      if {[dict exists $endpoints $key]} {
        append detail ", block's worst at [dict get $endpoints $key]"
      }
      fail "$corner: $quantity at $name ($clock) differs at [llength $faults] of [llength $entries] bits and edges, worst $bit $rf: $detail"
    }
  }
  set idle {}
  dict for {port direction} $ports {
    if {$direction ne "input" || [dict exists $clock_of_port $port]} continue
    set group [group_of $port]
    if {[llength [dict filter $groups script {key entries} {expr {[lindex $key 0] eq $group}}]] == 0} {
      dict set idle $group 1
    }
  }
  if {[dict size $idle]} {
    puts "models: $corner: no check in the block or the model at [join [dict keys $idle] {, }]"
  }
}

# Report the comparison
puts ""
puts [format "%-8s %-16s %-21s %-12s %5s %10s %10s %9s" corner group quantity clock bits block_ps model_ps diff_ps]
foreach row $rows {
  puts [format "%-8s %-16s %-21s %-12s %5d %10s %10s %9s" {*}$row]
}
puts ""

if {$failures} {
  puts "check models: $failures failures"
  exit 1
}
puts "check models: pass"
