# Kerava-SRT: own static IR-drop estimate of a power grid
#
# Reads a placed database, optionally takes its power grid off and builds the grid of a grid script
# again, loads every macro and standard cell with a fixed power and solves one supply net, fed over its
# pins on M9. It compares grid designs in minutes before a flow run; it is not the sign-off figure.
#
# Environment:
#   IR_DB        the placed database (3_place.odb or later)
#   IR_PDN       a grid script to rebuild the grid with, or empty to keep the database's grid
#   IR_NET       VDD or VSS
#   IR_VOLTS     the supply in V (the sign-off's power corner is the typical one, 0.7 V)
#   IR_MACRO_MW  pairs of macro master and its power in mW
#   IR_CELLS_MW  the standard cells' total power in mW, shared out by cell area
#   IR_SOURCES   FULL (every pin shape is ideal) or BUMPS
#   IR_OUT       the folder for the voltage file
#   IR_LIMIT_PCT the drop allowed, in % of the supply; above it the script exits with 1

foreach var {IR_DB IR_PDN IR_NET IR_VOLTS IR_MACRO_MW IR_CELLS_MW IR_SOURCES IR_OUT IR_LIMIT_PCT} {
  if {![info exists ::env($var)]} {
    puts "ir_estimate: FAIL: $var is not set"
    exit 1
  }
}
file mkdir $::env(IR_OUT)

read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# M8 and M9 take M7's sheet resistance: the platform leaves theirs at zero, and they are no lower
set m7_ohms [[$tech findLayer M7] getResistance]
if {$m7_ohms <= 0.0} {
  puts "ir_estimate: FAIL: M7 has no sheet resistance in the database"
  exit 1
}
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance $m7_ohms
}

# Rebuild the grid
if {$::env(IR_PDN) ne ""} {
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
  pdngen -reset
  source $::env(IR_PDN)
  pdngen
}

# Instance powers
set macro_mw [dict create {*}$::env(IR_MACRO_MW)]
set cell_area 0.0
set cells {}
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $macro_mw $name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $name] * 1e-3}]
    incr macros
  } elseif {![$master isBlock] && ![string match *FILL* $name] && ![string match *TAP* $name] \
            && ![string match *DECAP* $name]} {
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst $area
  }
}
if {$macros == 0 || $cell_area == 0.0} {
  puts "ir_estimate: FAIL: $macros macros and no cell area found"
  exit 1
}
set cell_w [expr {$::env(IR_CELLS_MW) * 1e-3 / $cell_area}]
foreach {inst area} $cells {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$cell_w * $area}]
}
puts "ir_estimate: $macros macros and [expr {[llength $cells] / 2}] cells loaded"

foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage $::env(IR_VOLTS)
  }
  if {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}
set stem $::env(IR_OUT)/$::env(IR_NET)
analyze_power_grid -net $::env(IR_NET) -source_type $::env(IR_SOURCES) -voltage_file $stem.voltage.csv

# Worst drop from the voltage file
set volts $::env(IR_VOLTS)
set worst -1.0
set where ""
set lines 0
set f [open $stem.voltage.csv]
gets $f header
while {[gets $f line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    puts "ir_estimate: FAIL: unread line in $stem.voltage.csv: $line"
    exit 1
  }
  set v [lindex $fields 5]
  set drop [expr {$::env(IR_NET) eq "VDD" ? $volts - $v : $v}]
  if {$drop > $worst} {
    set worst $drop
    set where "[lindex $fields 0] ([lindex $fields 3], [lindex $fields 4])"
  }
  incr lines
}
close $f
if {$lines == 0} {
  puts "ir_estimate: FAIL: no pins in $stem.voltage.csv"
  exit 1
}
set pct [expr {100.0 * $worst / $volts}]
set verdict [expr {$pct <= $::env(IR_LIMIT_PCT) ? "PASS" : "FAIL"}]
puts [format "ir_estimate: %s: %s worst drop %.2f %% (%.1f mV) at %s, limit %s %%" $verdict $::env(IR_NET) \
  $pct [expr {$worst * 1000}] $where $::env(IR_LIMIT_PCT)]
if {$verdict eq "FAIL"} {
  exit 1
}
