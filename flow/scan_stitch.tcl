# Kerava-SRT scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Collect the scan flops by clock domain
set domains [dict create clk_core {} clk_ingress {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    utl::error FLW 921 "[$inst getName] is clocked from '$root'"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst $x $y]
}
dict for {root flops} $domains {
  puts "scan: [llength $flops] flops on $root"
}

# Order one chain up the west half of its stripe and back down the east half
# Both ends then lie at the south edge, beside the scan ports. The chain turns in rows of the stitch's
# row height.
proc order_chain {flops} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set row [expr {$::env(SCAN_STITCH_ROW_UM) * $dbu}]
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set up [lrange $by_x 0 [expr {$half - 1}]]
  set down [lrange $by_x $half end]
  set order {}
  foreach side [list $up $down] direction {increasing decreasing} {
    set bins [dict create]
    foreach flop $side {
      dict lappend bins [expr {int([lindex $flop 2] / $row)}] $flop
    }
    set keys [lsort -integer -$direction [dict keys $bins]]
    set turn 0
    foreach key $keys {
      set sense [expr {$turn % 2 ? "decreasing" : "increasing"}]
      foreach flop [lsort -integer -$sense -index 1 [dict get $bins $key]] {
        lappend order [lindex $flop 0]
      }
      incr turn
    }
  }
  return $order
}

# A chain must not end on the first stage of a synchronizer, or that stage would drive an output.
# This swap clears a single first stage at the end. Where the flop before it is a first stage too,
# flow/post_cts.tcl moves the chain's last ordinary flop to the end after the tree is built.
proc avoid_sync_end {chain} {
  set last [lindex $chain end]
  if {[regexp {\.stage(\\?\[\d+\\?\])?\$} [$last getName]] && [llength $chain] > 1} {
    set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
  }
  return $chain
}

# Split each domain into stripes of equal length, one chain each
set chains {}
set core_flops [lsort -integer -index 1 [dict get $domains clk_core]]
set core_chains 7
set length [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
for {set i 0} {$i < $core_chains} {incr i} {
  lappend chains [order_chain [lrange $core_flops [expr {$i * $length}] [expr {($i + 1) * $length - 1}]]]
}
lappend chains [order_chain [dict get $domains clk_ingress]]

# Stitch each chain from its scan_in port to its scan_out port
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set index 0
foreach chain $chains {
  set chain [avoid_sync_end $chain]
  set previous [port_net "scan_in\[$index\]"]
  set links 0
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [net_of [$flop findITerm QN] "scan_chain${index}_[incr links]"]
  }

  # Drive the port from the last flop, in place of its tie cell
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    if {[llength [$old_net getITerms]] == 1} {
      set tie [[lindex [$old_net getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    if {![llength [$old_net getITerms]]} {
      odb::dbNet_destroy $old_net
    }
  }
  set out_net [odb::dbNet_create $block "scan_chain${index}_out"]
  $bterm connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [[lindex $chain end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan: chain $index stitched, [llength $chain] flops"
  incr index
}
