# Kerava-SRT die size

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro area at the scan flops' size
# The scan swap comes right after this step, so each DFFHQN counts as its SDFH twin.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQN(x[0-9])_(ASAP7_75t_.*)$} $name -> size vt]} {
    set master [$db findMaster SDFH${size}_$vt]
    incr flops
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.0f um2 (%d flops at scan size), macros %.0f um2" $cell_area $flops $macro_area]

# Size the core at the starting utilization, 3 wide by 2 high
set utilization $::env(CORE_UTILIZATION_TARGET)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set ideal_height [expr {sqrt($core_area / 1.5)}]

# Find the store macro's first pin above its origin
set store_master ""
foreach inst [$block getInsts] {
  if {[string match {u_store.g_macro*} [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] isBlock]} {
    set store_master [$inst getMaster]
    break
  }
}
if {$store_master eq ""} {
  utl::error FLW 904 "no symbol store macro in the netlist"
}
set store_height [expr {[$store_master getHeight] / double($dbu)}]
set pin_centre $store_height
foreach mterm [$store_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set pin_centre [expr {min($pin_centre, ([$shape yMin] + [$shape yMax]) / 2.0 / $dbu)}]
    }
  }
}

# Put both core edges where the tiers' pins meet M4 tracks
# The tiers sit flush with the core, upright in the north and flipped in the south, and the macro
# placement moves a macro until its M4 pins lie on the platform's M4 tracks (0.012 um plus multiples
# of 0.048 um). The bottom margin and the row count are chosen so that no tier has to move off its edge.
# The margin stays a whole number of rows, because the M2 tracks count from the die's origin.
set track_offset 0.012
set track_pitch 0.048
proc on_track {y offset pitch} {
  set steps [expr {($y - $offset) / $pitch}]
  return [expr {abs($steps - round($steps)) < 1e-6}]
}
set margin_rows [expr {int(round($::env(CORE_MARGIN_UM) / $row_height))}]
while {![on_track [expr {$margin_rows * $row_height + $store_height - $pin_centre}] $track_offset $track_pitch]} {
  incr margin_rows
}
set margin [expr {$margin_rows * $row_height}]
set best_rows 0
set first [expr {int($ideal_height / $row_height) - 8}]
for {set rows $first} {$rows < $first + 16} {incr rows} {
  set top [expr {$margin + $rows * $row_height}]
  if {![on_track [expr {$top - $store_height + $pin_centre}] $track_offset $track_pitch]} continue
  if {!$best_rows || abs($rows * $row_height - $ideal_height) < abs($best_rows * $row_height - $ideal_height)} {
    set best_rows $rows
  }
}
if {!$best_rows} {
  utl::error FLW 905 "no row count near [format %.1f $ideal_height] um puts the north tier on the M4 tracks"
}
set core_height [expr {$best_rows * $row_height}]
set core_width [expr {round(1.5 * $core_height / $site_width) * $site_width}]
puts [format "floorplan: core %.3f x %.3f um (%d rows) at %.1f%%, margin %.3f um" $core_width $core_height \
  $best_rows [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $margin]

# Hold the outline fixed at RTL freeze
# The outline that the first frozen netlist gave is kept, so later netlists land on the same die; the
# utilization they would have asked for is only reported.
if {[info exists ::env(FROZEN_CORE_UM)]} {
  lassign $::env(FROZEN_CORE_UM) frozen_width frozen_height
  puts [format "floorplan: outline frozen at %.3f x %.3f um, this netlist gives %.3f x %.3f um" \
    $frozen_width $frozen_height $core_width $core_height]
  set core_width $frozen_width
  set core_height $frozen_height
  puts [format "floorplan: starting utilization %.2f%% on the frozen outline" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
}

# Leave the same margin on every side for the pins
set ::env(CORE_AREA) [lmap value [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] {format %.3f $value}]
set ::env(DIE_AREA) [lmap value [list 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]] {format %.3f $value}]
puts "floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"
