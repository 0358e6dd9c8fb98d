# Kerava-SRT floorplan check

set project [file normalize [file join [file dirname [info script]] ..]]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Read the layout
if {![info exists ::env(DESIGN)] || ![file readable $::env(DESIGN)]} {
  puts "FAIL: give the floorplan, placed or routed layout as DESIGN=FILE.odb or FILE.def"
  exit 1
}
set design $::env(DESIGN)
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef [lsort [glob $platform/lef/fake*.lef]] {
    read_lef $lef
  }
  read_def $design
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
puts "floorplan: read $design"

# Read the flow settings
set config_file [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "$project/flow/config.mk"}]
if {![file readable $config_file]} {
  puts "FAIL: no flow settings at $config_file"
  exit 1
}
set channel [open $config_file]
set config_text [read $channel]
close $channel
set settings {}
foreach name {CORE_UTILIZATION_TARGET MACRO_HALO_UM MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![regexp -line "^\\s*(?:export\\s+|override\\s+)*$name\\s*\[:?\]?=\\s*(\\S+)\\s*$" $config_text -> value]
      || [string match {*$*} $value]} {
    puts "FAIL: $config_file sets no plain value for $name"
    exit 1
  }
  dict set settings $name $value
}
puts "floorplan: settings [join [lmap {name value} $settings {string cat $name=$value}] {, }]"

# Sort the instances
# Taps, fill and decap are left out of every count, because the core is sized without them.
set macros {}
set cells {}
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
            || [string match ENDCAP* [$master getType]]
            || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  } else {
    lappend cells $inst
    if {[$inst isPlaced]} {
      incr placed_cells
    }
  }
}
set placed [expr {$placed_cells > 0}]
puts "floorplan: [llength $cells] cells ([expr {$placed ? "placed" : "not placed yet"}]), [llength $macros] macros"

# Check the outline
# The die adds the same margin on every side of the core, so its ratio is held more loosely.
set die [$block getDieArea]
set core [$block getCoreArea]
foreach {name box tolerance} [list die $die 0.02 core $core 0.005] {
  set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
  set height [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
  set ratio [expr {$width / $height}]
  puts [format "floorplan: %s %.3f x %.3f um, %.4f wide to high" $name $width $height $ratio]
  if {abs($ratio / 1.5 - 1) > $tolerance} {
    fail [format "%s is %.4f wide to high, not 1.5 within %.1f%%" $name $ratio [expr {100 * $tolerance}]]
  }
}

# Check the starting utilization
set target [dict get $settings CORE_UTILIZATION_TARGET]
if {abs($target - 0.63) > 1e-6} {
  fail "CORE_UTILIZATION_TARGET is $target, not 0.63"
}
set area 0.0
foreach inst [concat $cells $macros] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100 * $area / $core_area}]
if {$placed} {
  puts [format "floorplan: utilization now %.2f%%, not judged on a placed layout" $utilization]
} else {
  puts [format "floorplan: starting utilization %.2f%%" $utilization]
  if {abs($utilization - 63.0) > 0.5} {
    fail [format "starting utilization is %.2f%%, not 63%% within 0.5 points" $utilization]
  }
}

# Sort the macros into the store and the two regions
set store {}
set west {}
set east {}
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match u_store.* $name]} {
    lappend store $inst
  } elseif {[regexp {^u_(despreader|idft)\.} $name]} {
    lappend west $inst
  } elseif {[string match u_array.* $name]} {
    lappend east $inst
  } else {
    fail "macro $name belongs to no region of the floorplan"
  }
}
puts "floorplan: [llength $store] store macros, [llength $west] west, [llength $east] east"
if {[llength $store] != 32} {
  fail "the symbol store has [llength $store] macros, not 32"
}
if {[llength $west] != 6} {
  fail "the west region has [llength $west] macros, not the four RE buffers and two sine tables"
}
if {[llength $east] < 3 || [llength $east] > 6} {
  fail "the east region has [llength $east] macros, not one to four phasor banks and two profiles"
}

# Check each macro's placement, orientation and keep-out
set halo [expr {round([dict get $settings MACRO_HALO_UM] * $dbu)}]
if {$halo <= 0} {
  fail "MACRO_HALO_UM is [dict get $settings MACRO_HALO_UM], so the macros have no keep-out"
}
set rows [lmap row [$block getRows] {$row getBBox}]
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed in place"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "$name is placed [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }

  # Count rows and cells in the keep-out
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set intruders 0
  foreach row $rows {
    if {[$row xMin] < $x1 && [$row xMax] > $x0 && [$row yMin] < $y1 && [$row yMax] > $y0} {
      incr intruders
    }
  }
  if {$intruders} {
    fail "$name has $intruders rows inside its [dict get $settings MACRO_HALO_UM] um keep-out"
  }
  if {$placed} {
    set intruders 0
    foreach cell $cells {
      set cell_box [$cell getBBox]
      if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
        incr intruders
      }
    }
    if {$intruders} {
      fail "$name has $intruders cells inside its keep-out"
    }
  }
}

# Find the side that each macro's pins face
# A master's signal pins are taken to face the side nearer their mean x. MY and R180 flip that side.
proc pin_side {inst} {
  set master [$inst getMaster]
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set sum [expr {$sum + ([$shape xMin] + [$shape xMax]) / 2.0}]
        incr count
      }
    }
  }
  set west [expr {$count && $sum / $count < [$master getWidth] / 2.0}]
  if {[$inst getOrient] in {MY R180}} {
    set west [expr {!$west}]
  }
  return [expr {$west ? "west" : "east"}]
}

# Check the store tiers and column pairs
if {[llength $store] == 32} {
  set store_x0 [tcl::mathfunc::min {*}[lmap inst $store {[$inst getBBox] xMin}]]
  set store_x1 [tcl::mathfunc::max {*}[lmap inst $store {[$inst getBBox] xMax}]]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set north {}
  set south {}
  foreach inst $store {
    if {[[$inst getBBox] yMin] > $middle} {
      lappend north $inst
    } elseif {[[$inst getBBox] yMax] < $middle} {
      lappend south $inst
    }
  }
  if {[llength $north] != 16 || [llength $south] != 16} {
    fail "the store tiers hold [llength $north] and [llength $south] macros, not 16 each"
  } else {
    set band_y0 [tcl::mathfunc::max {*}[lmap inst $south {[$inst getBBox] yMax}]]
    set band_y1 [tcl::mathfunc::min {*}[lmap inst $north {[$inst getBBox] yMin}]]
    puts [format "floorplan: store %.2f um wide, band %.2f um high" \
      [expr {($store_x1 - $store_x0) / double($dbu)}] [expr {($band_y1 - $band_y0) / double($dbu)}]]
    if {$band_y1 <= $band_y0} {
      fail "the store tiers leave no band between them"
    }
    foreach tier {north south} edge [list [$core yMax] [$core yMin]] {
      set insts [set $tier]
      set columns [lsort -integer -unique [lmap inst $insts {[$inst getBBox] xMin}]]
      set levels [lsort -integer -unique [lmap inst $insts {[$inst getBBox] yMin}]]
      if {[llength $columns] != 8 || [llength $levels] != 2} {
        fail "the $tier tier has [llength $columns] columns and [llength $levels] rows, not 8 and 2"
        continue
      }
      set flush [expr {$tier eq "north" ? [tcl::mathfunc::max {*}[lmap inst $insts {[$inst getBBox] yMax}]] \
                                         : [tcl::mathfunc::min {*}[lmap inst $insts {[$inst getBBox] yMin}]]}]
      if {$flush != $edge} {
        fail "the $tier tier is not flush with the core edge"
      }
      foreach inst $insts {
        set column [lsearch -exact $columns [[$inst getBBox] xMin]]
        set facing [expr {$column % 2 ? "west" : "east"}]
        if {[pin_side $inst] ne $facing} {
          fail "[string map {\\ {}} [$inst getName]] in column $column of the $tier tier faces [pin_side $inst], away from its pair's channel"
        }
      }
    }
  }

  # Check the regions beside the store
  foreach inst $west {
    if {[[$inst getBBox] xMax] > $store_x0} {
      fail "[string map {\\ {}} [$inst getName]] reaches east of the store's west edge"
    }
  }
  foreach inst $east {
    if {[[$inst getBBox] xMin] < $store_x1} {
      fail "[string map {\\ {}} [$inst getName]] reaches west of the store's east edge"
    }
  }
}
puts "floorplan: macros checked"

# Check the pin sides
set sides {
  west {s_axis_* clk_ingress rst_ingress_n}
  north {timestamp* clk_core rst_core_n}
  east {m_axis_*}
  south {scan_* test_mode}
}
set top_layer [$tech findLayer M7]
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  if {$wanted eq ""} {
    fail "pin $name has no side in the floorplan"
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
        fail "pin $name is on [[$shape getTechLayer] getName], above M7"
      }
    }
  }
  if {!$placed} continue
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    fail "pin $name is not placed"
    continue
  }
  set box [$bterm getBBox]
  set gaps [dict create \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  if {[dict get $gaps $side] > $dbu} {
    fail "pin $name is not on the die edge"
  } elseif {$side ne $wanted} {
    fail "pin $name is on the $side edge, not the $wanted"
  }
  incr pins
}
if {$placed} {
  puts "floorplan: $pins pins checked for their sides"
  set clock [$block findBTerm clk_core]
  if {$clock ne "NULL"} {
    set offset [expr {abs(([[$clock getBBox] xMin] + [[$clock getBBox] xMax] - [$die xMin] - [$die xMax]) / 2.0 / $dbu)}]
    puts [format "floorplan: clk_core %.3f um from the middle of the north edge" $offset]
    if {$offset > 1.0} {
      fail [format "clk_core is %.3f um from the middle of the north edge" $offset]
    }
  }
} else {
  puts "floorplan: pins are placed after the floorplan, so their sides are checked on a placed layout"
}

# Check the routing layers
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  set layer [$tech findLayer [dict get $settings $name]]
  if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
    fail "$name is [dict get $settings $name], not a routing layer"
  } elseif {[$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
    fail "$name is [dict get $settings $name], above M7"
  }
}
set decoder [odb::dbWireDecoder]
set routed 0
set high {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    }
    if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
      lappend high "[$net getName] on [$layer getName]"
      break
    }
  }
}
puts "floorplan: $routed routed signal nets read for their layers"
if {[llength $high]} {
  fail "[llength $high] signal nets route above M7, first [lindex $high 0]"
}

# Check the scan chains
if {[info exists ::env(SCAN)] && $::env(SCAN)} {
  if {!$placed} {
    fail "the scan chains are stitched after global placement, so they need a placed layout"
  }

  # Tell buffers and inverters by their one input and one output
  proc repeater {inst} {
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        incr inputs
      } elseif {[$iterm isOutputSignal]} {
        incr outputs
      }
    }
    if {$inputs != 1 || $outputs != 1} {
      return ""
    }
    return [expr {[regexp {^(CK)?INV} [[$inst getMaster] getName]] ? "inverter" : "buffer"}]
  }

  # Follow a net forward through buffers and inverters to the scan inputs and scan outputs that it reaches
  proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
          lappend found [list flop $inst]
        } elseif {[repeater $inst] ne ""} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
    return $found
  }

  # Find flops without a scan twin
  set scan_flops {}
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      lappend scan_flops $inst
    } elseif {[regexp {^(DFF|ASYNC_DFF)} $master]} {
      fail "[$inst getName] is a $master, not a scan flop"
    }
  }
  puts "floorplan: [llength $scan_flops] scan flops"

  # Follow scan_en through its buffer tree
  # Timing repair builds part of the tree from inverter pairs, so each SE pin must see an even number.
  set enable [$block findBTerm scan_en]
  set enabled {}
  if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
    fail "scan_en is missing or unconnected"
  } else {
    set nets [list [$enable getNet] 0]
    while {[llength $nets]} {
      set nets [lassign $nets net inverted]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set kind [repeater $inst]
        if {[[$iterm getMTerm] getName] eq "SE"} {
          dict set enabled $inst $inverted
        } elseif {$kind ne ""} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet] [expr {$inverted ^ ($kind eq "inverter")}]
            }
          }
        }
      }
    }
  }
  set stray 0
  set inverted 0
  foreach flop $scan_flops {
    if {![dict exists $enabled $flop]} {
      incr stray
    } elseif {[dict get $enabled $flop]} {
      incr inverted
    }
  }
  puts "floorplan: [dict size $enabled] SE pins on the scan_en tree"
  if {$stray} {
    fail "$stray scan flops have SE off the scan_en tree"
  }
  if {$inverted} {
    fail "$inverted scan flops see scan_en inverted"
  }

  # Walk each chain from scan_in to scan_out
  set chained {}
  set chains 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    incr chains
    set net [$bterm getNet]
    set length 0
    set ending ""
    while {$net ne "NULL"} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        set ending "a net that reaches [llength $loads] scan inputs or ports"
        break
      }
      lassign [lindex $loads 0] kind load
      if {$kind eq "port"} {
        set ending $load
        break
      }
      set flop $load
      if {[dict exists $chained $flop]} {
        set ending "[$flop getName] a second time"
        break
      }
      dict set chained $flop $index
      incr length
      set net [[$flop findITerm QN] getNet]
    }
    puts "floorplan: scan_in\[$index\] reaches $ending after $length flops"
    if {$ending ne "scan_out\[$index\]"} {
      fail "chain $index ends at $ending, not scan_out\[$index\]"
    }
  }
  if {!$chains} {
    fail "the layout has no scan_in ports"
  }
  set loose [expr {[llength $scan_flops] - [dict size $chained]}]
  if {$loose} {
    fail "$loose scan flops are on no chain"
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
