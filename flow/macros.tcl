# Kerava-SRT macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# Macros whose name matches, in the order of the index that the pattern captures
proc find_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [regexp $pattern $name -> index]} {
      lappend found [list $index $inst]
    }
  }
  if {![llength $found]} {
    utl::error FLW 901 "no macro matches $pattern"
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Cell area of a set of units, for the region widths
proc unit_area {prefixes} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    foreach prefix $prefixes {
      if {[string match $prefix* [$inst getName]]} {
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        break
      }
    }
  }
  return $area
}

set store [find_macros {^u_store\.g_macro\[(\d+)\]\.}]
set ingress_table [lindex [find_macros {^u_despreader\.u_sine\.u_ram()}] 0]
set idft_table [lindex [find_macros {^u_idft\.u_sine\.u_ram()}] 0]
set re_buffers [find_macros {^u_idft\.g_rebuf\[(\d+)\]\.}]
set banks [find_macros {^u_array\.g_lane\[(\d+)\]\..*u_bank\.u_ram$}]
set profiles [find_macros {^u_array\.u_profile_(\d+)\.}]
puts "macros: [llength $store] store, [llength $re_buffers] RE buffers, 2 sine tables,\
  [llength $banks] phasor banks, [llength $profiles] profiles"

# Symbol store tiers
# Each column pair shares a pin channel, so the left column is mirrored. The south tier is the north tier
# mirrored about the band.
set pin_channel $::env(STORE_PIN_CHANNEL_UM)
lassign [macro_size [lindex $store 0]] store_width store_height
set pair_width [expr {2 * $store_width + $pin_channel}]
set tier_width [expr {4 * $pair_width}]

# Leave two M4 tracks between the two macros of a column
# The edge pin of the lower macro in a stack lies 0.048 um from the macro above, whose obstruction
# counts as wide metal and needs 0.072 um to a wire on that pin. The two obstructions also need
# 0.072 um between them once they no longer abut. Two track pitches clear both and keep the upper
# macro's pins on their tracks.
set stack_gap 0.096
set band_height [expr {$core_height - 4 * $store_height - 2 * $stack_gap}]
puts [format "macros: tiers %.2f um wide, band %.2f um high" $tier_width $band_height]

# Split the rest between the west and east regions by their logic
set west_area [unit_area {u_ingress u_parser u_despreader u_idft u_reset}]
set east_area [unit_area {u_array u_builder u_detector u_track u_report}]
proc macro_area {insts} {
  set area 0.0
  foreach inst $insts {
    lassign [macro_size $inst] width height
    set area [expr {$area + $width * $height}]
  }
  return $area
}
set west_macros [macro_area [concat $ingress_table $idft_table $re_buffers]]
set east_macros [macro_area [concat $banks $profiles]]
set west_need [expr {$west_area + $west_macros}]
set east_need [expr {$east_area + $east_macros}]
set side_width [expr {$core_width - $tier_width}]
set west_width [expr {$side_width * $west_need / ($west_need + $east_need)}]
set east_width [expr {$side_width - $west_width}]
puts [format "macros: west region %.1f um (%.0f um2 of cells), east region %.1f um (%.0f um2 of cells)" \
  $west_width $west_area $east_width $east_area]

set tier_x0 [expr {$core_x0 + $west_width}]
for {set slot 0} {$slot < 16} {incr slot} {
  set tier [expr {$slot / 8}]
  set pair [expr {($slot % 8) / 2}]
  set row [expr {$slot % 2}]
  set left [lindex $store [expr {2 * $slot}]]
  set right [lindex $store [expr {2 * $slot + 1}]]
  set x_left [expr {$tier_x0 + $pair * $pair_width}]
  set x_right [expr {$x_left + $store_width + $pin_channel}]
  if {$tier == 0} {
    set y [expr {$core_y1 - ($row + 1) * $store_height - $row * $stack_gap}]
    place $left $x_left $y MY
    place $right $x_right $y R0
  } else {
    set y [expr {$core_y0 + $row * ($store_height + $stack_gap)}]
    place $left $x_left $y R180
    place $right $x_right $y MX
  }
}

# Hold the band between the tiers to a lower cell density
# The band carries the 2,048-bit operand bus from both tiers to the selector, and its horizontal wires
# have only M2, M4 and M6, because the macros block M1 to M4 to the north and south. At the placer's
# density its middle overflowed in global routing.
set band_y0 [expr {$core_y0 + 2 * $store_height + $stack_gap}]
set band_y1 [expr {$core_y1 - 2 * $store_height - $stack_gap}]
set band [odb::dbBlockage_create $block [expr {round($tier_x0 * $dbu)}] [expr {round($band_y0 * $dbu)}] \
  [expr {round(($tier_x0 + $tier_width) * $dbu)}] [expr {round($band_y1 * $dbu)}]]
$band setMaxDensity $::env(BAND_DENSITY_PCT)
puts [format "macros: band held to %s%% cell density" $::env(BAND_DENSITY_PCT)]

# West region
# The ingress table sits in the north-west corner with its pins toward the despreader. The RE buffers and
# the IDFT table form one column with their pins toward the IDFT, which lies between them and the store.
# The IDFT table is flipped like the south tier, so that its pins meet the M4 tracks at the core's bottom edge.
lassign [macro_size $ingress_table] table_width table_height
place $ingress_table $core_x0 [expr {$core_y1 - $table_height}] MY

lassign [macro_size [lindex $re_buffers 0]] buffer_width buffer_height
set column_height [expr {[llength $re_buffers] * $buffer_height + $table_height}]
if {$column_height > $core_height} {
  utl::error FLW 902 "the RE buffer column ($column_height um) is taller than the core"
}
set column_x [expr {$core_x0 + 0.45 * $west_width}]

# Put the RE buffers' pin edge on an M5 track
# The register file's M4 obstruction stops 0.1 um inside its edges, and the router reached its pins with
# a via from the nearest M5 track. A track just inside the edge put that via's M4 patch into the gap,
# against the end of an M4 supply pin. With the edge on a track (the platform's M5 tracks lie at
# 0.012 um plus multiples of 0.048 um), every via that reaches a pin stays on it.
set pin_edge [expr {round((($column_x + $buffer_width) * $dbu - 12) / 48.0) * 48 + 12}]
set column_x [expr {($pin_edge - round($buffer_width * $dbu)) / double($dbu)}]
set y $core_y1
foreach buffer $re_buffers {
  set y [expr {$y - $buffer_height}]
  place $buffer $column_x $y MY
}
place $idft_table $column_x $core_y0 R180

# East region
# Each phasor bank faces its lane to the west. The profiles face the detector, the track controller and
# the report port, which share a strip along the east edge.
lassign [macro_size [lindex $banks 0]] bank_width bank_height
lassign [macro_size [lindex $profiles 0]] profile_width profile_height
set halo $::env(MACRO_HALO_UM)
set east_x0 [expr {$core_x1 - $east_width}]
set strip [expr {max(0.35 * $east_width, $profile_width + 4 * $halo)}]
set bank_x [expr {$core_x1 - $strip - $bank_width}]
if {$bank_x < $east_x0 + 0.3 * $east_width} {
  utl::error FLW 903 "the east region ([format %.1f $east_width] um) leaves the lanes no room"
}
set lanes [llength $banks]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set centre [expr {$core_y1 - ($lane + 0.5) * $core_height / $lanes}]
  place [lindex $banks $lane] $bank_x [expr {$centre - $bank_height / 2}] R0
}

set profile_x [expr {$core_x1 - $strip + 2 * $halo}]
set centre [expr {($core_y0 + $core_y1) / 2}]
place [lindex $profiles 0] $profile_x [expr {$centre + $halo}] MY
place [lindex $profiles 1] $profile_x [expr {$centre - $halo - $profile_height}] MY

# Keep the lanes between the store and their banks
# Left free, the placer drew the lanes into the band, whose room the operand register and the selector
# need, and the band's middle overflowed in global routing.
set lanes_region [odb::dbRegion_create $block lanes]
odb::dbBox_create $lanes_region [expr {round(($tier_x0 + $tier_width + $halo) * $dbu)}] [expr {round($core_y0 * $dbu)}] \
  [expr {round(($bank_x - $halo) * $dbu)}] [expr {round($core_y1 * $dbu)}]
$lanes_region setRegionType INCLUSIVE
set members 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [string match {u_array.g_lane*} [$inst getName]]} {
    $lanes_region addInst $inst
    incr members
  }
}
puts [format "macros: lane region %.1f um wide, %d cells" [expr {$bank_x - $halo - $tier_x0 - $tier_width - $halo}] $members]

# Keep the report output flops beside their pins
# The report stream's 280 ps budget leaves about 400 ps from the output flops to the east pins, which a
# flop in the band cannot meet. Only the output flops are held in a narrow strip along the east edge:
# fencing the whole report queue there stretched its paths from the track controller instead, and a
# region the width of the east strip split the detector into a north and a south half.
set report_width $::env(REPORT_REGION_WIDTH_UM)
set report_height $::env(REPORT_REGION_UM)
set region [odb::dbRegion_create $block report_outputs]
odb::dbBox_create $region [expr {round(($core_x1 - $report_width) * $dbu)}] [expr {round(($centre - $report_height / 2) * $dbu)}] \
  [expr {round($core_x1 * $dbu)}] [expr {round(($centre + $report_height / 2) * $dbu)}]
$region setRegionType INCLUSIVE
set members 0
foreach inst [$block getInsts] {
  if {[string match {u_report.m_axis_*} [$inst getName]]} {
    $region addInst $inst
    incr members
  }
}
puts [format "macros: report output region %.1f x %.1f um, %d flops" $report_width $report_height $members]

# Keep the detector around the profiles
# Spread over the east strip, the detector's registers behind one clock gate lay 160 um apart, and that
# gated branch came 25 ps later than the rest of the tree.
set detector_region [odb::dbRegion_create $block detector]
odb::dbBox_create $detector_region [expr {round(($core_x1 - $strip) * $dbu)}] \
  [expr {round(($centre - $report_height / 2) * $dbu)}] [expr {round(($core_x1 - $report_width - $halo) * $dbu)}] \
  [expr {round(($centre + $report_height / 2) * $dbu)}]
$detector_region setRegionType INCLUSIVE
set members 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [string match {u_detector.*} [$inst getName]]} {
    $detector_region addInst $inst
    incr members
  }
}
puts [format "macros: detector region %.1f x %.1f um, %d cells" [expr {$strip - $report_width - $halo}] $report_height $members]

set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst isPlaced]} {
    incr placed
  }
}
puts "macros: $placed placed"
