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
set core_width [expr {ceil(sqrt(1.5 * $core_area) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width / 1.5 / $row_height) * $row_height}]
puts [format "floorplan: core %.3f x %.3f um at %.1f%%" $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Leave a margin of whole rows for the pins
set margin $::env(CORE_MARGIN_UM)
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
puts "floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"
