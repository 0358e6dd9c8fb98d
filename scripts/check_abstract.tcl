# Kerava-SRT abstract and GDS check

set top kerava_srt
set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Check the inputs
foreach name {DESIGN LEF GDS} {
  if {![info exists ::env($name)] || ![file readable $::env($name)] || [file size $::env($name)] == 0} {
    puts "FAIL: give a readable $name"
    exit 1
  }
}
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]

# Read the final layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [lsort [glob $platform/lef/fake*.lef]] {
  read_lef $lef
}
read_def $::env(DESIGN)
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $top} {
  puts "FAIL: $::env(DESIGN) holds no block $top"
  exit 1
}
set die [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]
set die_width [expr {[$die xMax] - $die_x}]
set die_height [expr {[$die yMax] - $die_y}]
puts [format "abstract check: read %s, die %.3f x %.3f um" [file tail $::env(DESIGN)] \
  [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}]]

# Read the abstract beside it
# The parser only warns on a statement it can't read, so the pins and obstructions are also counted
# in the text.
read_lef $::env(LEF)
set master [$db findMaster $top]
if {$master eq "NULL" || ![$master isBlock]} {
  puts "FAIL: $::env(LEF) has no block $top"
  exit 1
}
set channel [open $::env(LEF)]
set text [read $channel]
close $channel
set text_pins [llength [regexp -all -inline -line {^\s*PIN\s+\S+\s*$} $text]]
if {$text_pins != [llength [$master getMTerms]]} {
  fail "$::env(LEF) names $text_pins pins, of which [llength [$master getMTerms]] were read"
}
set text_obstructions 0
foreach {- section} [regexp -all -inline {\n\s*OBS\s*\n(.*?)\n\s*END\s*\n} $text] {
  incr text_obstructions [llength [regexp -all -inline {\mRECT\M} $section]]
}
if {$text_obstructions != [llength [$master getObstructions]]} {
  fail "$::env(LEF) has $text_obstructions obstruction rectangles, of which [llength [$master getObstructions]] were read"
}

# Compare the outline
# The abstract's (0,0) stands for the lower left corner of the die.
set origin [$master getOrigin]
if {[$master getWidth] != $die_width || [$master getHeight] != $die_height || $origin ne {0 0}} {
  fail [format "the abstract is %.3f x %.3f um with its origin at %s, the die %.3f x %.3f um" \
    [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] $origin \
    [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}]]
} else {
  puts "abstract check: outline equals the die"
}

# Collect the pin shapes of both views
proc microns {shapes} {
  global dbu
  lmap shape $shapes {
    list [lindex $shape 0] {*}[lmap value [lrange $shape 1 4] {format %.3f [expr {$value / double($dbu)}]}]
  }
}
proc box_key {box x y} {
  list [[$box getTechLayer] getName] [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] \
    [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]
}
set layout_pins {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [box_key $box $die_x $die_y]
    }
  }
  dict set layout_pins [$bterm getName] [list [$bterm getSigType] [$bterm getIoType] [lsort $shapes]]
}
set abstract_pins {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    if {[llength [$mpin getPolygonGeometry]]} {
      fail "pin [$mterm getName] of the abstract has polygons, which the check does not compare"
    }
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL"} {
        fail "pin [$mterm getName] of the abstract has a via, which the check does not compare"
        continue
      }
      lappend shapes [box_key $box 0 0]
    }
  }
  dict set abstract_pins [$mterm getName] [list [$mterm getSigType] [$mterm getIoType] [lsort $shapes]]
}

# Compare the pins
set matched 0
dict for {name entry} $layout_pins {
  if {![dict exists $abstract_pins $name]} {
    fail "pin $name of the layout is missing in the abstract"
    continue
  }
  lassign $entry type direction shapes
  lassign [dict get $abstract_pins $name] abstract_type abstract_direction abstract_shapes
  if {$type ne $abstract_type || $direction ne $abstract_direction} {
    fail "pin $name is $type $direction in the layout and $abstract_type $abstract_direction in the abstract"
  } elseif {$shapes ne $abstract_shapes} {
    set missing [lmap shape $shapes {expr {$shape in $abstract_shapes ? [continue] : $shape}}]
    set extra [lmap shape $abstract_shapes {expr {$shape in $shapes ? [continue] : $shape}}]
    fail "pin $name differs: layout shapes missing in the abstract {[microns [lrange $missing 0 2]]}, abstract shapes not in the layout {[microns [lrange $extra 0 2]]}"
  } else {
    incr matched
  }
}
dict for {name entry} $abstract_pins {
  if {![dict exists $layout_pins $name]} {
    fail "pin $name of the abstract is not in the layout"
  }
}
puts "abstract check: [dict size $layout_pins] layout pins, [dict size $abstract_pins] abstract pins, $matched equal in type, direction and shape"

# Find the layers that carry shapes of the block
# Signal wires and their vias, supply wires and their vias, cell and macro shapes and the pins all count.
proc note_layer {name layer kind} {
  upvar $name used
  if {[$layer getType] eq "ROUTING"} {
    dict set used [$layer getName] $kind 1
  }
}
proc via_layers {name via} {
  upvar $name used
  note_layer used [$via getBottomLayer] signal
  note_layer used [$via getTopLayer] signal
}
set used {}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        via_layers used $via
      } else {
        note_layer used [$shape getTechLayer] signal
      }
    }
  }
}
set supply_shapes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach via_box [$via getBoxes] {
          set layer [$via_box getTechLayer]
          if {[$layer getType] ne "ROUTING"} continue
          note_layer used $layer supply
          dict lappend supply_shapes [$layer getName] [box_key $via_box [expr {$die_x - $x}] [expr {$die_y - $y}]]
        }
      } else {
        note_layer used [$box getTechLayer] supply
        dict lappend supply_shapes [[$box getTechLayer] getName] [box_key $box $die_x $die_y]
      }
    }
  }
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name cell} $masters {
  foreach obstruction [$cell getObstructions] {
    if {[$obstruction getTechLayer] ne "NULL"} {
      note_layer used [$obstruction getTechLayer] cell
    }
  }
  foreach mterm [$cell getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} {
          note_layer used [$box getTechLayer] cell
        }
      }
    }
  }
}
dict for {name entry} $layout_pins {
  foreach shape [lindex $entry 2] {
    dict set used [lindex $shape 0] pin 1
  }
}
set extent [$block getBBox]
if {[$extent xMin] < [$die xMin] || [$extent yMin] < [$die yMin] || [$extent xMax] > [$die xMax] || [$extent yMax] > [$die yMax]} {
  fail "the layout reaches beyond the die, to [$extent xMin] [$extent yMin] [$extent xMax] [$extent yMax]"
}
puts "abstract check: [dict size $masters] cell and macro masters, shapes on [join [dict keys $used] { }]"

# Check the obstructions layer by layer
# A layer that carries anything but supply wires inside the supply pins must be blocked over the whole
# die apart from the pins. The supply pin layer is left open between its straps.
proc rectangles_area {set} {
  set area 0.0
  foreach rect [odb::getRectangles $set] {
    set area [expr {$area + double([$rect dx]) * [$rect dy]}]
  }
  return $area
}
if {[llength [$master getPolygonObstructions]]} {
  fail "the abstract has polygon obstructions, which the check does not compare"
}
set obstructions {}
foreach obstruction [$master getObstructions] {
  set layer [$obstruction getTechLayer]
  if {$layer eq "NULL"} continue
  dict lappend obstructions [$layer getName] [box_key $obstruction 0 0]
}
foreach layer [dict keys $obstructions] {
  if {[[$tech findLayer $layer] getType] ne "ROUTING"} {
    fail "the abstract blocks $layer, which is no routing layer"
  }
}
set outline [odb::newSetFromRect 0 0 $die_width $die_height]
set rows {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set name [$layer getName]
  set pin_set [odb::newSetFromRect 0 0 0 0]
  set pin_count 0
  dict for {pin entry} $abstract_pins {
    foreach shape [lindex $entry 2] {
      if {[lindex $shape 0] eq $name} {
        set pin_set [odb::orSet $pin_set [odb::newSetFromRect {*}[lrange $shape 1 4]]]
        incr pin_count
      }
    }
  }
  set cover $pin_set
  set obstruction_count 0
  if {[dict exists $obstructions $name]} {
    foreach shape [dict get $obstructions $name] {
      set cover [odb::orSet $cover [odb::newSetFromRect {*}[lrange $shape 1 4]]]
      incr obstruction_count
    }
  }
  set open_um2 [expr {[rectangles_area [odb::subtractSet $outline $cover]] / double($dbu) / $dbu}]
  set kinds [expr {[dict exists $used $name] ? [dict get $used $name] : {}}]
  set carried [lsort [dict keys $kinds]]

  # Find supply shapes outside the pins
  set pins_only [expr {[dict exists $kinds pin] && ![dict exists $kinds signal] && ![dict exists $kinds cell]}]
  if {$pins_only && [dict exists $supply_shapes $name]} {
    foreach shape [dict get $supply_shapes $name] {
      if {[llength [odb::getRectangles [odb::subtractSet [odb::newSetFromRect {*}[lrange $shape 1 4]] $pin_set]]]} {
        set pins_only 0
        break
      }
    }
  }
  if {![llength $carried]} {
    set verdict [expr {$open_um2 > 0 ? "open, unused" : "blocked, unused"}]
  } elseif {$pins_only} {
    set verdict "supply pins only"
  } elseif {!$obstruction_count} {
    set verdict "no obstruction"
    fail "$name carries [join $carried {, }] shapes but the abstract has no obstruction on it"
  } elseif {$open_um2 > 0} {
    set verdict "partly open"
    fail [format "%s carries %s shapes but the abstract leaves %.3f um2 of it open" $name [join $carried {, }] $open_um2]
  } else {
    set verdict "blocked"
  }
  lappend rows [list $name [join $carried ,] $pin_count $obstruction_count [format %.1f $open_um2] $verdict]
}
puts ""
puts [format "%-6s %-24s %6s %12s %12s  %s" layer "layout shapes" pins obstructions open_um2 verdict]
foreach row $rows {
  puts [format "%-6s %-24s %6d %12d %12s  %s" {*}$row]
}
puts ""

# Check the GDS against the layout
# Pin shapes and labels are found through the layer map of the kit's KLayout technology.
set map_file [lindex [glob -nocomplain $platform/KLayout/*.lyt] 0]
set layer_map {}
if {$map_file ne ""} {
  set channel [open $map_file]
  set technology [read $channel]
  close $channel
  foreach {- name number datatype} [regexp -all -inline {'([\w.]+)\s*:\s*(\d+)/(\d+)'} $technology] {
    dict set layer_map $name [list $number $datatype]
  }
}
set queried {}
foreach name [dict keys $used] {
  foreach purpose {PIN LABEL} {
    if {![dict exists $layer_map $name.$purpose]} {
      fail "the layer map [file tail $map_file] gives no $name.$purpose"
      continue
    }
    lappend queried [list $name $purpose {*}[dict get $layer_map $name.$purpose]]
  }
}
if {![dict exists $layer_map DIEAREA]} {
  fail "the layer map [file tail $map_file] gives no DIEAREA"
} else {
  lappend queried [list DIEAREA AREA {*}[dict get $layer_map DIEAREA]]
}
set gds_dump {
import sys
import klayout.db as kdb
layout = kdb.Layout()
layout.read(sys.argv[1])
cell = layout.cell(sys.argv[2])
if cell is None:
    sys.exit("no cell " + sys.argv[2])
for entry in sys.argv[3:]:
    name, purpose, number, datatype = entry.split()
    index = layout.find_layer(int(number), int(datatype))
    if index is None:
        continue
    for shape in cell.shapes(index).each():
        if shape.is_text():
            text = shape.dtext
            print("text", name, purpose, text.string.replace(" ", "_"), text.x, text.y)
        elif shape.is_box() or (shape.is_polygon() and shape.dpolygon.is_box()):
            box = shape.dbbox()
            print("box", name, purpose, box.left, box.bottom, box.right, box.top)
        else:
            print("other", name, purpose)
}
set gds_boxes {}
set gds_texts {}
set gds_die {}
if {[catch {exec python3 -c $gds_dump $::env(GDS) $top {*}[lmap entry $queried {join $entry " "}]} output]} {
  fail "$::env(GDS) cannot be read: [string range $output 0 200]"
} else {
  foreach line [split $output \n] {
    switch [lindex $line 0] {
      box {
        lassign $line - name purpose left bottom right top_edge
        set key [list $name {*}[lmap value [list $left $bottom $right $top_edge] {expr {round($value * $dbu)}}]]
        if {$purpose eq "AREA"} {
          lappend gds_die [lrange $key 1 4]
        } elseif {$purpose eq "PIN"} {
          lappend gds_boxes $key
        }
      }
      text {
        lassign $line - name purpose label x y
        if {$purpose eq "LABEL"} {
          lappend gds_texts [list $name $label [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
        }
      }
      other {
        fail "$::env(GDS) has a $purpose shape on [lindex $line 1] that is no rectangle"
      }
      default {
        fail "unread line from the GDS: $line"
      }
    }
  }
  set layout_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  if {$gds_die ne [list $layout_die]} {
    fail "the GDS die area is {$gds_die}, the layout's $layout_die"
  }

  # Compare the pin shapes and labels
  # GDS coordinates are the layout's own, so they are compared without the die offset.
  set layout_boxes {}
  dict for {name entry} $layout_pins {
    foreach shape [lindex $entry 2] {
      lassign $shape layer x1 y1 x2 y2
      set key [list $layer [expr {$x1 + $die_x}] [expr {$y1 + $die_y}] [expr {$x2 + $die_x}] [expr {$y2 + $die_y}]]
      lappend layout_boxes $key
      dict lappend pin_boxes $name $key
    }
  }
  set missing [lmap box [lsort $layout_boxes] {expr {$box in $gds_boxes ? [continue] : $box}}]
  set extra [lmap box [lsort $gds_boxes] {expr {$box in $layout_boxes ? [continue] : $box}}]
  if {[llength $missing]} {
    fail "[llength $missing] pin shapes of the layout are missing in the GDS, first [microns [lrange $missing 0 0]]"
  }
  if {[llength $extra]} {
    fail "the GDS has [llength $extra] pin shapes that the layout lacks, first [microns [lrange $extra 0 0]]"
  }
  set labelled {}
  foreach text $gds_texts {
    lassign $text layer label x y
    if {![dict exists $pin_boxes $label]} {
      fail "the GDS labels $label on $layer, which is no pin of the layout"
      continue
    }
    foreach box [dict get $pin_boxes $label] {
      lassign $box box_layer x1 y1 x2 y2
      if {$box_layer eq $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        dict set labelled $label 1
      }
    }
  }
  set unlabelled [lmap name [dict keys $layout_pins] {expr {[dict exists $labelled $name] ? [continue] : $name}}]
  if {[llength $unlabelled]} {
    fail "[llength $unlabelled] pins have no label on one of their shapes in the GDS, first [lindex $unlabelled 0]"
  }
  puts "abstract check: GDS has [llength $gds_boxes] pin shapes and [llength $gds_texts] labels for [llength $layout_boxes] layout pin shapes"
}

if {$failures} {
  puts "check abstract: $failures failures"
  exit 1
}
puts "check abstract: pass"
