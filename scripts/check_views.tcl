# Kerava-SRT hand-off view check

set script [file normalize [info script]]
set top kerava_srt
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Read the signal pins of the abstract as text
proc abstract_pins {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set pins {}
  foreach {- name use} [regexp -all -inline {\n  PIN (\S+)\s+DIRECTION \S+ ;\s+USE (\S+) ;} $text] {
    if {$use eq "SIGNAL"} {
      lappend pins $name
    }
  }
  return [lsort $pins]
}

# Check one timing view, in a session of its own
# This part runs in the static timer alone, as chip integration will read the model.
if {[info exists ::env(CHECK_LIBERTY)]} {
  set path $::env(CHECK_LIBERTY)
  set corner $::env(CHECK_CORNER)
  set expected_conditions {slow {0.63 100} typical {0.7 25} fast {0.77 0}}
  read_liberty $path
  set library_name ${top}_$corner
  set cell [get_lib_cells -quiet $library_name/$top]
  if {$cell eq ""} {
    fail "$path holds no cell $library_name/$top"
    exit 1
  }

  # Compare the corner's conditions
  set channel [open $path]
  set head [read $channel 4000]
  close $channel
  regexp {nom_voltage\s*:\s*([0-9.]+)} $head -> voltage
  regexp {nom_temperature\s*:\s*([-0-9.]+)} $head -> temperature
  lassign [dict get $expected_conditions $corner] expected_voltage expected_temperature
  if {![info exists voltage] || ![info exists temperature]
      || abs($voltage - $expected_voltage) > 1e-6 || abs($temperature - $expected_temperature) > 1e-6} {
    fail "$library_name is not at $expected_voltage V and $expected_temperature C"
  } else {
    puts "views: $library_name at $voltage V, $temperature C"
  }

  # Compare the ports with the abstract
  set ports {}
  set inputs {}
  set outputs {}
  foreach pin [get_lib_pins $library_name/$top/*] {
    if {[$pin is_bus] || [$pin is_bundle]} continue
    set direction [get_property $pin direction]
    if {$direction ni {input output}} continue
    set name [get_name $pin]
    lappend ports $name
    if {$direction eq "input"} {
      lappend inputs $name
    } else {
      lappend outputs $name
    }
  }
  set lef_pins [abstract_pins $::env(CHECK_LEF)]
  if {[lsort $ports] ne $lef_pins} {
    fail "$library_name has [llength $ports] ports against [llength $lef_pins] signal pins in the abstract"
  }

  # Count the checks and arcs at every port
  # scan_en and test_mode are held at 0 by the functional constraints, so they get no check.
  set clocks {clk_core clk_ingress}
  set held {scan_en test_mode}
  set roles {}
  foreach arc_set [$cell timing_arc_sets] {
    if {[$arc_set to] eq "NULL"} continue
    dict set roles [$arc_set role] [get_name [$arc_set to]] 1
  }
  foreach role {setup hold} {
    foreach input $inputs {
      if {$input in $clocks || $input in $held} continue
      if {![dict exists $roles $role $input]} {
        fail "$library_name has no $role check at $input"
      }
    }
  }
  foreach output $outputs {
    if {![dict exists $roles {Reg Clk to Q} $output]} {
      fail "$library_name has no clock-to-output arc to $output"
    }
  }
  foreach clock $clocks {
    foreach role {{max clock tree path} {min clock tree path}} {
      if {![dict exists $roles $role $clock]} {
        fail "$library_name gives no $role at $clock"
      }
    }
  }
  puts "views: $library_name has [llength $inputs] inputs and [llength $outputs] outputs, [llength [$cell timing_arc_sets]] arc sets"
  exit [expr {$failures ? 1 : 0}]
}

# Check the folder
if {![info exists ::env(VIEWS)] || ![file isdirectory $::env(VIEWS)]} {
  puts "FAIL: give the view folder as VIEWS"
  exit 1
}
set views [file normalize $::env(VIEWS)]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow typical fast"}]
set expected [list $top.gds $top.lef $top.v func.sdc shift.sdc port_register_latency.csv]
foreach corner $corners {
  lappend expected $top.$corner.lib $top.$corner.spef
}
foreach name $expected {
  if {![file exists $views/$name] || [file size $views/$name] == 0} {
    fail "$views/$name is missing or empty"
  }
}
if {$failures} {
  puts "check views: $failures failures"
  exit 1
}
puts "views: [llength $expected] files in $views"

# Read the technology, the cells and the abstract
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
source [file join [file dirname [file dirname [file normalize [info script]]]] scripts macro_views.tcl]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_names {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeram7_64x28 fakeregfile_128x64}
foreach macro $macro_names {
  read_lef $platform/lef/$macro.lef
}
read_lef $views/$top.lef
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster $top]
if {$master eq "NULL" || ![$master isBlock]} {
  fail "the abstract has no block $top"
  exit 1
}
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
puts [format "views: abstract %s is %.3f x %.3f um" $top $width $height]

# Check the pin layers
# Signal pins must lie on a routing layer, supply pins on the top layer of the block grid and nowhere else.
set supply_layers {}
set signal_layers {}
foreach mterm [$master getMTerms] {
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supply_layers [$mterm getName] [dict keys $layers]
  } else {
    foreach layer [dict keys $layers] {
      dict set signal_layers $layer 1
    }
  }
}
foreach net {VDD VSS} {
  if {![dict exists $supply_layers $net] || [dict get $supply_layers $net] ne "M9"} {
    fail "supply pin $net is not on M9 alone"
  }
}
foreach layer [dict keys $signal_layers] {
  if {[[$tech findLayer $layer] getRoutingLevel] > 7} {
    fail "a signal pin lies on $layer, above M7"
  }
}
puts "views: supply pins on M9, signal pins on [lsort [dict keys $signal_layers]]"

# Check that every layer below the supply pins is blocked whole
set covered {}
foreach obstruction [$master getObstructions] {
  if {[$obstruction xMin] == 0 && [$obstruction yMin] == 0
      && [$obstruction xMax] == [$master getWidth] && [$obstruction yMax] == [$master getHeight]} {
    dict set covered [[$obstruction getTechLayer] getName] 1
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  if {![dict exists $covered $layer]} {
    fail "the abstract leaves $layer open over the block"
  }
}
if {[dict exists $covered M9]} {
  fail "the abstract blocks M9, which holds the supply pins"
}
puts "views: obstructions over the whole block on [lsort [dict keys $covered]]"

# Read the netlist on the slow libraries
set lib_dir $platform/lib/NLDM
foreach vt {L R SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro $macro_names {
  read_liberty [macro_view $macro SS]
}
read_verilog $views/$top.v
link_design $top
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set ports [lsort $ports]
set lef_pins [abstract_pins $views/$top.lef]
if {$ports ne $lef_pins} {
  fail "the netlist has [llength $ports] ports against [llength $lef_pins] signal pins in the abstract"
}
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}
puts "views: netlist with [llength [$block getInsts]] instances, $macros of them macros, [llength $ports] ports"

# Read each corner's parasitics
# A driver without parasitics is only allowed where its net has no load, as on an unused carry output.
foreach corner $corners {
  read_spef $views/$top.$corner.spef
  set channel [file tempfile listing]
  close $channel
  sta::redirect_file_begin $listing
  report_parasitic_annotation -report_unannotated
  sta::redirect_file_end
  set channel [open $listing]
  set report [read $channel]
  close $channel
  file delete $listing
  set loaded 0
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      incr loaded
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr loaded
    }
  }
  if {$loaded} {
    fail "$top.$corner.spef leaves $loaded loaded nets without parasitics"
  }
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
    fail "the parasitics of $top.$corner.spef could not be counted"
    continue
  }
  puts "views: $top.$corner.spef read, $unannotated drivers without parasitics and without load"
}

# Read the constraints of each mode on the built tree
set ::clock_tree_built 1
foreach mode {func shift} {
  read_sdc $views/$mode.sdc
  set periods [lmap clock [all_clocks] {format "%s %.1f ps" [get_name $clock] [get_property $clock period]}]
  if {[llength $periods] != 2} {
    fail "$mode.sdc defines [llength $periods] clocks, not clk_core and clk_ingress"
  }
  puts "views: $mode.sdc read, [join $periods {, }]"
}

# Read the layout
set gds_check {
import sys
import klayout.db as kdb
layout = kdb.Layout()
layout.read(sys.argv[1])
for cell in layout.top_cells():
    box = cell.dbbox()
    print(cell.name, box.left, box.bottom, box.right, box.top)
}
if {[catch {exec python3 -c $gds_check $views/$top.gds} gds_cells]} {
  fail "$top.gds cannot be read: $gds_cells"
} else {
  set found 0
  foreach line [split $gds_cells \n] {
    lassign $line name left bottom right top_edge
    if {$name ne $top} continue
    set found 1
    if {abs($left) > 1e-3 || abs($bottom) > 1e-3 || abs($right - $width) > 1e-3 || abs($top_edge - $height) > 1e-3} {
      fail "$top.gds spans $left $bottom $right $top_edge, not the abstract's outline"
    }
  }
  if {!$found} {
    fail "$top.gds has no top cell $top, only [join [lmap line [split $gds_cells \n] {lindex $line 0}] {, }]"
  } else {
    puts "views: $top.gds read, top cell $top within the abstract's outline"
  }
}

# Read each timing view in the static timer
foreach corner $corners {
  set ::env(CHECK_LIBERTY) $views/$top.$corner.lib
  set ::env(CHECK_CORNER) $corner
  set ::env(CHECK_LEF) $views/$top.lef
  if {[catch {exec sta -no_init -no_splash -exit $script 2>@1} output]} {
    puts $output
    fail "$top.$corner.lib did not pass in the static timer"
  } else {
    foreach line [split $output \n] {
      if {[string match "views:*" $line]} {
        puts $line
      }
    }
  }
}
unset ::env(CHECK_LIBERTY)

# Check the latency table
set channel [open $views/port_register_latency.csv]
set rows [lrange [split [string trim [read $channel]] \n] 1 end]
close $channel
set header [split [lindex $rows 0] ,]
set columns [lmap corner $corners {string cat latency_${corner}_ps}]
if {[lrange $header 4 end] ne $columns} {
  fail "port_register_latency.csv has the columns [lrange $header 4 end], not $columns"
}
set registers 0
foreach row [lrange $rows 1 end] {
  incr registers
  set values [lrange [split $row ,] end-[expr {[llength $corners] - 1}] end]
  foreach value $values {
    if {![string is double -strict $value]} {
      fail "port_register_latency.csv has a row without a latency at every corner: $row"
      break
    }
  }
}
if {!$registers} {
  fail "port_register_latency.csv lists no port register"
}
puts "views: port_register_latency.csv lists $registers port register clock pins"

# List the sizes
puts ""
puts [format "%-32s %12s" view bytes]
foreach name $expected {
  puts [format "%-32s %12d" $name [file size $views/$name]]
}
puts ""

if {$failures} {
  puts "check views: $failures failures"
  exit 1
}
puts "check views: pass"
