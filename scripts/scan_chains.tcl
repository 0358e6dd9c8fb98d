# Scan chain trace

if {![info exists ::env(NETLIST)] || ![file readable $::env(NETLIST)]} {
  puts "FAIL: give the netlist or layout as NETLIST=FILE.v or FILE.def"
  exit 1
}
if {![info exists ::env(SCAN_DIR)]} {
  puts "FAIL: give the output folder as SCAN_DIR"
  exit 1
}
set netlist [file normalize $::env(NETLIST)]
set out_dir [file normalize $::env(SCAN_DIR)]
file mkdir $out_dir
file delete $out_dir/chains.args $out_dir/netlist.path

# Read the cell and macro views
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeram7_64x28 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Find the masters without function
# Taps and fill have no signal pins. A netlist written here leaves them out, and other netlists get empty models.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}

# Read the design, writing a layout out as Verilog first
if {[file extension $netlist] eq ".def"} {
  read_def $netlist
  set verilog $out_dir/netlist.v
  write_verilog -remove_cells $physical $verilog
  puts "scan: layout $netlist written as $verilog"
} else {
  read_verilog $netlist
  link_design kerava_srt
  set verilog $netlist
  puts "scan: read $netlist"
}
set block [ord::get_db_block]

# List the masters for the cell models
set masters {}
set fill {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $physical} {
    dict set fill $name 1
  } else {
    dict set masters $name 1
  }
}
foreach {file names} [list masters.txt $masters physical.txt $fill] {
  set channel [open $out_dir/$file w]
  puts $channel [join [lsort [dict keys $names]] \n]
  close $channel
}
puts "scan: [llength [$block getInsts]] instances of [dict size $masters] masters with a function and [dict size $fill] without"

# Tell buffers from inverters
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
  set name [[$inst getMaster] getName]
  if {[regexp {^(CK)?INV} $name]} {
    return inverter
  }
  if {[regexp {^(CK)?BUF|^HB} $name]} {
    return buffer
  }
  return ""
}

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Follow a net through buffers and inverters to the scan inputs and scan outputs that it reaches
# A flop's output also feeds its function, so only paths that end at a scan input or scan_out count.
proc chain_loads {net} {
  set loads {}
  set nets [list $net 0 0]
  while {[llength $nets]} {
    set nets [lassign $nets net inverters buffers]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads [list port [$bterm getName] $inverters $buffers]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set kind [repeater $inst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend loads [list flop $inst $inverters $buffers]
      } elseif {$kind ne ""} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend nets $next [expr {$inverters + ($kind eq "inverter")}] [expr {$buffers + ($kind eq "buffer")}]
        }
      }
    }
  }
  return $loads
}

# Walk each chain from its scan_in port
set chained {}
set args {}
for {set index 0} {$index < 8} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set flops 0
  set inverters 0
  set buffers 0
  set ending ""
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  while {$ending eq ""} {
    if {$net eq "NULL"} {
      set ending "an unconnected pin"
      break
    }
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      set ending "net [$net getName], which reaches [llength $loads] scan inputs or scan outputs"
      break
    }
    lassign [lindex $loads 0] kind load path_inverters path_buffers
    incr inverters $path_inverters
    incr buffers $path_buffers
    if {$kind eq "port"} {
      set ending $load
    } elseif {[dict exists $chained $load]} {
      set ending "[$load getName] a second time"
    } else {
      dict set chained $load $index
      incr flops
      set net [[$load findITerm QN] getNet]
    }
  }

  # Report the chain and hand its length to the bench
  set inverted [expr {($flops + $inverters) % 2}]
  puts "scan: chain $index from scan_in\[$index\] reaches $ending after $flops flops, $inverters inverters and $buffers buffers"
  if {$ending eq "scan_out\[$index\]"} {
    lappend args "+chain_length_$index=$flops" "+chain_inverted_$index=$inverted"
  } else {
    puts "FAIL: chain $index does not end at scan_out\[$index\]"
  }
}

# Count the scan flops that no chain reaches
set loose 0
set total 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  incr total
  if {![dict exists $chained $inst]} {
    if {$loose < 5} {
      puts "FAIL: scan flop [$inst getName] is on no chain"
    }
    incr loose
  }
}
puts "scan: $total scan flops, [dict size $chained] on chains, $loose on none"
if {$loose} {
  lappend args "+loose_flops=$loose"
}

# Write the bench arguments
set channel [open $out_dir/chains.args w]
puts $channel [join $args \n]
close $channel
set channel [open $out_dir/netlist.path w]
puts $channel $verilog
close $channel
puts "scan: trace written to $out_dir/chains.args"
