# Kerava-SRT clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Check that no clock budget reached the tree
# The placement sessions time ideal clocks with latencies. Here no register may see one.
foreach pin [lrange [get_pins -hierarchical * -filter "is_register_clock == 1"] 0 199] {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path ne "NULL" && abs([$path arrival]) > 1e-15} {
    utl::error FLW 930 "[get_full_name $pin] has a clock latency before the tree; no budget may reach this session"
  }
}

# Define the clock wiring rule
# Clock wires get double spacing on M5 to M7, and the way down to the register pins keeps the layers'
# own rules. Their width stays the layers' own, because the kit's width tables allow no double width on
# M5 to M7 (the next width is five times the least): with a double width asked for, the router kept the
# least width and dropped the whole rule, spacing included.
create_ndr -name clock_double -width {M1:M9 *1} -spacing {M1:M4 *1 M5:M7 *2 M8:M9 *1}

# Find the band between the store tiers
set north_edge [[$block getCoreArea] yMax]
set south_edge [[$block getCoreArea] yMin]
set band_bottom $south_edge
set band_top $north_edge
set middle [expr {($north_edge + $south_edge) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match {u_store.*} [$inst getName]]} continue
  set box [$inst getBBox]
  if {[$box yMin] > $middle} {
    set band_top [expr {min($band_top, [$box yMin])}]
  } else {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  }
}
if {$band_top <= $band_bottom} {
  utl::error FLW 931 "no band between the store tiers"
}

# End the core trunk in the middle of the band, below the clock pin
# The trunk runs south from clk_core over the north tier. Its last buffer is fixed while the tree is
# built, so that the branches to both tiers and both regions start from the middle of the band.
set pin_box [[$block findBTerm clk_core] getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set trunk_y [expr {($band_bottom + $band_top) / 2.0 / $dbu}]
set trunk [sta::sta_to_db_inst [insert_buffer -net clk_core -buffer_cell $::env(CLOCK_TRUNK_CELL) \
  -location [list $trunk_x $trunk_y] -buffer_name clk_core_trunk -net_name clk_core_band]]
set_dont_touch [get_cells [$trunk getName]]
puts [format "clock tree: clk_core trunk ends at (%.1f, %.1f) um, band %.1f to %.1f um" \
  $trunk_x $trunk_y [expr {$band_bottom / double($dbu)}] [expr {$band_top / double($dbu)}]]

# Start the ingress tree at the west edge
set pin_box [[$block findBTerm clk_ingress] getBBox]
set root_x [expr {[[$block getCoreArea] xMin] / double($dbu) + 2.0}]
set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set root [sta::sta_to_db_inst [insert_buffer -net clk_ingress -buffer_cell $::env(CLOCK_TRUNK_CELL) \
  -location [list $root_x $root_y] -buffer_name clk_ingress_root -net_name clk_ingress_west]]
set_dont_touch [get_cells [$root getName]]
set ::clock_trunks [dict create clk_core [$trunk getName] clk_ingress [$root getName]]
puts [format "clock tree: clk_ingress root at (%.1f, %.1f) um" $root_x $root_y]

# Time the clocks as propagated while the tree is built
# With ideal clocks the tree builder met the macro pins' negative latency by delaying every register
# instead, and the insertion delay rose from about 340 ps to 427 ps.
set_propagated_clock [all_clocks]

# Ask for the macro clock pins ahead of the registers
# A macro clock pin loads the tree like about 54 flops, so the macros are sinks of the register tree
# from the start. A negative latency on their pins is the tree's target for them, early enough to give
# the SRAM inputs their hold time.
set macro_pins {}
foreach iterm [[[$trunk findITerm Y] getNet] getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} continue
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {[llength $pin] != 1} {
    utl::error FLW 932 "no single timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lappend macro_pins $pin
}
set lead [expr {-$::env(CLOCK_MACRO_LEAD_PS)}]
set_clock_latency $lead $macro_pins
puts "clock tree: [llength $macro_pins] macro clock pins on clk_core, target $lead ps against the registers"

# Trunk delay to the neighbours' latency
# The neighbours clock their port registers at 380 ps, so each tree is raised where every sink shares
# the delay, between the root buffer at the clock pin and the trunk's last buffer. Internal paths keep
# that delay in their common path and lose nothing to the derates. The delay is added after the tree is
# built, so that the tree builder sees the same design as without it and builds the same tree, and it
# is sized by the port registers' latency on that tree. post_cts.tcl calls raise_tree before the repair.

# Clock pins of the registers on port paths of one clock
# Only arcs that the case analysis leaves enabled are followed, so scan_en and test_mode are left out.
proc port_register_pins {clock} {
  set pins {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] in {clk_core clk_ingress scan_en test_mode}} continue
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells -flat -trace_arcs enabled]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells -flat -trace_arcs enabled]
    }
    foreach cell $cells {
      set pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {[llength $pin] != 1 || ![get_property $pin is_register_clock]} continue
      if {[get_name [lindex [get_property $pin clocks] 0]] eq $clock} {
        dict set pins [get_full_name $pin] $pin
      }
    }
  }
  return [dict values $pins]
}

# Late arrival at clock pins at the slow corner, in ps
proc late_arrivals {pins} {
  estimate_parasitics -placement
  set arrivals {}
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      utl::error FLW 935 "[get_full_name $pin] has no clock arrival"
    }
    lappend arrivals [expr {[$path arrival] * 1e12}]
  }
  return $arrivals
}

proc late_mean {pins} {
  set arrivals [late_arrivals $pins]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Put a delay chain ahead of a trunk buffer and size it to the port registers' target
# The estimate on placed wires reads the port registers later than the final extraction by a measured
# offset, and the chain's late delay carries the derates, so the wanted late delay is the missing
# latency times a measured ratio. Stages of the slowest cell are added until the chain reaches the
# wanted delay, and its last two stages, or its only one, are then sized to come nearest it.
proc raise_tree {clock target_ps offset_ps} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set trunk [$block findInst [dict get $::clock_trunks $clock]]
  set pins [port_register_pins $clock]
  if {![llength $pins]} {
    utl::error FLW 933 "no register on a port path of $clock"
  }
  set start [late_mean $pins]
  set ratio $::env(CLOCK_DELAY_LATE_RATIO)
  set wanted [expr {$ratio * ($target_ps - ($start - $offset_ps))}]
  # Add whole stages at the trunk's input, each north of the one before
  # None is added when less than half the fastest stage is missing.
  set stage_cell $::env(CLOCK_DELAY_STAGE_CELL)
  set box [$trunk getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set step 1.08
  set stages {}
  set added 0.0
  while {$wanted >= $::env(CLOCK_DELAY_LEAST_PS) / 2.0} {
    set net [[$trunk findITerm A] getNet]
    set location [list $x [expr {$y + ([llength $stages] + 1) * $step}]]
    set name ${clock}_delay[expr {[llength $stages] + 1}]
    set inst [sta::sta_to_db_inst [insert_buffer -net [$net getName] -buffer_cell $stage_cell \
      -location $location -buffer_name $name -net_name $name]]
    lappend stages $inst
    set added [expr {[late_mean $pins] - $start}]
    if {$added >= $wanted} break
  }

  # Size the last three stages, or all of them
  # Sizing only two left a gap: two stages reached 53.9 ps at most and three 61.4 ps at least (r90).
  if {[llength $stages]} {
    set sized [lrange $stages end-2 end]
    set combinations {{}}
    foreach inst $sized {
      set longer {}
      foreach combination $combinations {
        foreach cell $::env(CLOCK_DELAY_CELLS) {
          lappend longer [concat $combination [list $cell]]
        }
      }
      set combinations $longer
    }
    set best {}
    foreach combination $combinations {
      foreach inst $sized cell $combination {
        $inst swapMaster [$db findMaster $cell]
      }
      set added [expr {[late_mean $pins] - $start}]
      set error [expr {abs($added - $wanted)}]
      if {$best eq "" || $error < [lindex $best 0]} {
        set best [list $error $combination $added]
      }
    }
    lassign $best error combination added
    foreach inst $sized cell $combination {
      $inst swapMaster [$db findMaster $cell]
    }
  }
  foreach inst $stages {
    [[$inst findITerm Y] getNet] setSigType CLOCK
    set_dont_touch [get_cells [$inst getName]]
  }
  set reached [expr {$start - $offset_ps + $added / $ratio}]
  puts [format "clock tree: %s raised by %d cells, %.1f ps late for %.1f wanted, port registers from %.1f to %.1f ps for the %.1f ps target" \
    $clock [llength $stages] $added $wanted [expr {$start - $offset_ps}] $reached $target_ps]

  # Stop where no chain reaches the target
  # A tree that comes out later than the target needs a shorter tree, and a gap under the fastest
  # stage a finer one. Neither is built here.
  set tolerance $::env(CLOCK_DELAY_TOLERANCE_PS)
  if {abs($reached - $target_ps) > $tolerance} {
    utl::error FLW 937 [format "%s port registers reach %.1f ps, more than %.1f ps from the %.1f ps target" \
      $clock $reached $tolerance $target_ps]
  }
}

# Clock gate above a clock net, or the clock port's net
# Any other driver than a buffer, an inverter or a gate ends the walk, so that only leaf nets behind
# the same cell match.
proc clock_gate_of {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || ![regexp {^(BUF|INV)} $master]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Move early port registers onto later leaf nets
# A register that the tree left well under the other port registers takes the clock from another leaf
# net nearby, behind the same clock gate, where its arrival comes nearest the port registers' mean.
# Where no such net brings it within the limit, a clock buffer is put in front of its clock pin.
proc trim_port_registers {clock limit_ps reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins [port_register_pins $clock]
  set mean [late_mean $pins]

  # List the leaf nets by their driver's place and gate
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[string match *DFF* [[[$iterm getInst] getMaster] getName]] || [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$driver eq "" || !$registers || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set box [[$driver getInst] getBBox]
    lappend leaves [list $net [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [clock_gate_of $net]]
  }

  # Find the early ones
  set early {}
  foreach pin $pins arrival [late_arrivals $pins] {
    if {$arrival <= $mean - $limit_ps} {
      lappend early [list $pin $arrival]
    }
  }
  set lowest [lindex [lsort -real -index 1 [lmap pin $pins arrival [late_arrivals $pins] {list [get_full_name $pin] $arrival}]] 0]
  puts [format "clock tree: %s earliest port register %s at %.1f ps" $clock {*}$lowest]
  puts [format "clock tree: %d of %d %s port registers more than %.1f ps under their mean of %.1f ps" \
    [llength $early] [llength $pins] $clock $limit_ps $mean]

  set moved 0
  set delayed 0
  foreach entry $early {
    lassign $entry pin arrival
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm CLK]
    set home [$iterm getNet]
    set gate [clock_gate_of $home]
    set box [$inst getBBox]
    set x [expr {[$box xMin] / double($dbu)}]
    set y [expr {[$box yMin] / double($dbu)}]

    # Try each leaf net within reach
    set best [list [expr {abs($arrival - $mean)}] $home $arrival]
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y leaf_gate
      if {$net eq $home || $leaf_gate ne $gate} continue
      if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach_um} continue
      $iterm disconnect
      $iterm connect $net
      set trial [late_mean [list $pin]]
      if {abs($trial - $mean) < [lindex $best 0]} {
        set best [list [expr {abs($trial - $mean)}] $net $trial]
      }
    }
    lassign $best residual net reached
    $iterm disconnect
    $iterm connect $net
    if {$net ne $home} {
      incr moved
      puts [format "clock tree: %s from %.1f to %.1f ps on %s, port registers' mean %.1f ps" \
        [get_full_name $pin] $arrival $reached [$net getName] $mean]
      if {$reached > $mean - $limit_ps} continue
    }

    # Delay the register's clock where no leaf net serves
    # The cell adds about 20 ps, so it stays only where it brings the register nearer the mean. A
    # register a few ps early would otherwise end far above the mean (r87: 5.8 ps under it in the
    # estimate, 385.0 ps at SS with the cell, where its leaf net's other registers reached 362 ps).
    set name [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]clock_delay
    set buffer [sta::sta_to_db_inst [insert_buffer -load_pins [list $pin] -buffer_cell $::env(CLOCK_PORT_TRIM_CELL) \
      -location [list $x $y] -buffer_name $name -net_name $name]]
    set delayed_arrival [late_mean [list $pin]]
    if {abs($delayed_arrival - $mean) >= abs($reached - $mean)} {
      set buffer_net [[$buffer findITerm Y] getNet]
      $iterm disconnect
      $iterm connect $net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffer_net
      puts [format "clock tree: %s left at %.1f ps, a cell would take it to %.1f ps, port registers' mean %.1f ps" \
        [get_full_name $pin] $reached $delayed_arrival $mean]
      continue
    }
    incr delayed
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    set_dont_touch [get_cells [$buffer getName]]
    puts [format "clock tree: %s from %.1f to %.1f ps behind %s, port registers' mean %.1f ps" \
      [get_full_name $pin] $reached $delayed_arrival [$buffer getName] $mean]
  }
  puts "clock tree: $moved early $clock port registers moved to later leaf nets, $delayed delayed by a cell"
}
