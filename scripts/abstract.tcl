# Kerava-SRT abstract

foreach name {DESIGN LEF} {
  if {![info exists ::env($name)]} {
    puts "FAIL: abstract needs $name"
    exit 1
  }
}

# Read the routed layout
read_db $::env(DESIGN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
puts "abstract: read $::env(DESIGN)"

# Find the layer of the supply pins
set supply_level 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set supply_level [expr {max($supply_level, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
if {!$supply_level} {
  puts "FAIL: the layout has no supply pins"
  exit 1
}

# List the layers that the abstract blocks
# Every routing layer below the supply pins is blocked over the whole block, M8 too, because the supply
# straps there would meet any wire of the chip. Implant layers and the pin layer itself stay open.
set blocked {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level > 0 && $level < $supply_level} {
    lappend blocked [$layer getName]
  }
}
puts "abstract: blocking [join $blocked { }] below the supply pins"

# Write the abstract with each used layer blocked whole
set raw [file rootname $::env(LEF)].raw.lef
file mkdir [file dirname $raw]
write_abstract_lef -bloat_occupied_layers $raw

# Keep the obstructions of the blocked layers only
set channel [open $raw]
set lines [split [read $channel] \n]
close $channel
set kept {}
set in_obstruction 0
set keep_layer 1
set obstruction_layers {}
foreach line $lines {
  set words [string trim $line]
  if {$words eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && $words eq "END"} {
    set in_obstruction 0
    set keep_layer 1
  } elseif {$in_obstruction && [regexp {^LAYER\s+(\S+)\s*;} $words -> layer]} {
    set keep_layer [expr {$layer in $blocked}]
    if {$keep_layer} {
      lappend obstruction_layers $layer
    }
  }
  if {$keep_layer} {
    lappend kept $line
  }
}
set missing {}
foreach layer $blocked {
  if {$layer ni $obstruction_layers} {
    lappend missing $layer
  }
}
if {[llength $missing]} {
  puts "FAIL: the abstract leaves [join $missing { }] open"
  exit 1
}
set channel [open $::env(LEF) w]
puts -nonewline $channel [join $kept \n]
close $channel
file delete $raw
puts "abstract: wrote $::env(LEF) with obstructions on [join $obstruction_layers { }]"
