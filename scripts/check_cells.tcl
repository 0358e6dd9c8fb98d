# Kerava-SRT cell targets

set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Read one layout into a database of its own
proc open_layout {path} {
  set db [odb::dbDatabase_create]
  if {[file extension $path] eq ".odb"} {
    odb::read_db $db $path
  } else {
    set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
    odb::read_lef $db $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
      odb::read_lef $db $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef [lsort [glob $platform/lef/fake*.lef]] {
      odb::read_lef $db $lef
    }
    if {[odb::read_def [$db getTech] $path] eq "NULL"} {
      error "cannot read $path"
    }
  }
  set block [[$db getChip] getBlock]
  puts "cells: read $path, [llength [$block getInsts]] instances"
  return $block
}

# Leave taps, fill and decap out of every figure
proc logic_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock]
                && [$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
                && ![string match ENDCAP* [$master getType]]
                && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc area {inst block} {
  set master [$inst getMaster]
  set dbu [$block getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

foreach name {DESIGN FLOORPLAN} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL: give the repaired layout as DESIGN=FILE and the floorplan as FLOORPLAN=FILE (.odb or .def)"
    exit 1
  }
}

# Measure hold buffers and thresholds after repair
# Hold buffers are found by name. Hold repair names each one hold followed by a number, the ECO's delay
# cells are eco_hold followed by a number, and no other step of the flow uses these names.
set block [open_layout $::env(DESIGN)]
set cells 0
set cell_area 0.0
set hold_buffers 0
set hold_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  if {![logic_cell $inst]} continue
  incr cells
  set cell_area [expr {$cell_area + [area $inst $block]}]
  if {[regexp {(^|/)(eco_)?hold\d+$} [$inst getName]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + [area $inst $block]}]
  }
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
if {!$cells} {
  puts "FAIL: $::env(DESIGN) holds no cells"
  exit 1
}

set hold_share [expr {100 * $hold_area / $cell_area}]
puts [format "cells: %d hold buffers, %.1f um2, %.2f%% of %.1f um2 of cells (limit 7%%)" \
  $hold_buffers $hold_area $hold_share $cell_area]
if {$hold_share >= 7.0} {
  fail [format "hold buffers take %.2f%% of the cell area" $hold_share]
}

# Split the hold buffers into scan links and data paths
# A buffer serves a scan link when every pin that it reaches, through further hold buffers, is a scan
# flop's SI pin. The split is reported and not judged.
proc hold_buffer {inst} {
  regexp {(^|/)(eco_)?hold\d+$} [$inst getName]
}

proc scan_link_only {inst} {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  set net [$output getNet]
  if {[llength [$net getBTerms]]} {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[hold_buffer $load]} {
      if {![scan_link_only $load]} {
        return 0
      }
    } elseif {[[$iterm getMTerm] getName] ne "SI"} {
      return 0
    }
    incr loads
  }
  return [expr {$loads > 0}]
}

set scan_buffers 0
set scan_area 0.0
foreach inst [$block getInsts] {
  if {[logic_cell $inst] && [hold_buffer $inst] && [scan_link_only $inst]} {
    incr scan_buffers
    set scan_area [expr {$scan_area + [area $inst $block]}]
  }
}
puts [format "cells: hold buffers on scan links %d (%.1f um2, %.2f%%), on data paths %d (%.1f um2, %.2f%%)" \
  $scan_buffers $scan_area [expr {100 * $scan_area / $cell_area}] [expr {$hold_buffers - $scan_buffers}] \
  [expr {$hold_area - $scan_area}] [expr {100 * ($hold_area - $scan_area) / $cell_area}]]

set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "cells: %d of %d cells SLVT, %.2f%% (limit 25%%)" $slvt $cells $slvt_share]
if {$slvt_share > 25.0} {
  fail [format "SLVT cells are %.2f%% of the cells" $slvt_share]
}

# Measure the starting utilization
# The floorplan sizes the core to 63% of cells and macros, and rounds it to whole sites and rows. The
# height moves in steps of eight rows (2.16 um), which keep the store tiers' pins on M4 tracks, and the
# width follows at 3:2. One step changes the core area by about 2.2% near 200 um, so the nearest step can
# leave the utilization up to 0.7 points from 63%.
set block [open_layout $::env(FLOORPLAN)]
set area 0.0
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [logic_cell $inst]} {
    set area [expr {$area + [area $inst $block]}]
    if {[logic_cell $inst] && [$inst isPlaced]} {
      incr placed
    }
  }
}
if {$placed} {
  fail "$::env(FLOORPLAN) has $placed placed cells, so it is no floorplan"
}
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100 * $area / $core_area}]
puts [format "cells: starting utilization %.2f%% (%.0f um2 over a core of %.0f um2, target 63%%)" \
  $utilization $area $core_area]
if {abs($utilization - 63.0) > 0.7} {
  fail [format "the starting utilization is %.2f%%, not 63%% within 0.7 points" $utilization]
}

if {$failures} {
  puts "check_cells: $failures failures"
  exit 1
}
puts "check_cells: pass"
