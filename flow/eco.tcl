# Kerava-SRT ECO round

foreach name {ECO_START ECO_RESULT ECO_EDITS ECO_SDC} {
  if {![info exists ::env($name)]} {
    puts "FAIL: ECO round needs $name"
    exit 1
  }
}
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
source [file join [file dirname [file dirname [file normalize [info script]]]] scripts macro_views.tcl]
set step_start [clock seconds]
proc step {text} {
  puts [format "eco: %4d s  %s" [expr {[clock seconds] - $::step_start}] $text]
}

# Read the routed database and the slow libraries
read_db $::env(ECO_START)
set block [ord::get_db_block]
set lib_dir $platform/lib/NLDM
foreach vt {L R SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach master {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeram7_64x28 fakeregfile_128x64} {
  read_liberty [macro_view $master SS]
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
step "read $::env(ECO_START), [llength [$block getInsts]] instances"

# Note the start placement
# Every instance that the round finds is locked while the new cells are legalized, and gets its own
# status back afterwards.
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# Open the incremental routing session
source $::env(FLOW_DIR)/global_route.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
step "incremental routing opened"

# Apply the edits
# The edits file adds or changes cells and returns nothing. It lists every net whose pins it changed
# in eco_nets, and every new instance in eco_cells.
set eco_nets {}
set eco_cells {}
source $::env(ECO_EDITS)
step "edits of [file tail $::env(ECO_EDITS)]: [llength $eco_cells] cells added, [llength $eco_nets] nets changed"
if {[llength $eco_cells] == 0 && [llength $eco_nets] == 0} {
  puts "eco: nothing to change"
}

# Clear room for the new cells
# Fill cells within ECO_ROOM_UM of a new cell, in its row and the rows next to it, give way. The gaps
# are filled again at the end.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(ECO_ROOM_UM) * $dbu)}]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set removed_fill {}
foreach inst_name $eco_cells {
  lassign [[$block findInst $inst_name] getLocation] x y
  set left [expr {$x - $reach}]
  set right [expr {$x + $reach}]
  set bottom [expr {$y - $row_height}]
  set top [expr {$y + 2 * $row_height}]
  foreach other [$block getInsts] {
    set master [$other getMaster]
    if {![$master isFiller] && ![string match DECAP* [$master getName]]} continue
    set box [$other getBBox]
    if {[$box xMax] <= $left || [$box xMin] >= $right || [$box yMax] <= $bottom || [$box yMin] >= $top} continue
    lappend removed_fill [$other getName]
    odb::dbInst_destroy $other
  }
}
step "[llength $removed_fill] fill cells removed"

# Legalize the new cells alone
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
step "new cells legalized"
foreach inst_name $eco_cells {
  set inst [$block findInst $inst_name]
  puts "eco: placed $inst_name [[$inst getMaster] getName] at [$inst getLocation]"
}

# Reroute the changed nets
# Their old wires are taken off, so that the router draws them anew from the new pins.
foreach net_name [lsort -unique $eco_nets] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "FAIL: changed net $net_name is not in the design"
    exit 1
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
step "global routes updated"
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1
step "detailed routing done"

# Fill the gaps and connect the supplies
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect
check_placement
step "gaps filled, supplies connected"

# Write the result
write_db $::env(ECO_RESULT)
set changes [open [file rootname $::env(ECO_RESULT)].changes.tsv w]
foreach name $eco_cells {
  puts $changes "added\t$name\t[[[$block findInst $name] getMaster] getName]"
}
foreach name [lsort -unique $eco_nets] {
  puts $changes "rerouted\t$name"
}
foreach name $removed_fill {
  puts $changes "fill_removed\t$name"
}
close $changes
step "wrote $::env(ECO_RESULT)"
