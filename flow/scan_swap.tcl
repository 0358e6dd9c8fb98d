# Kerava-SRT scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set enable [$block findNet scan_en]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $enable
}

# Swap every DFFHQN for the SDFH of the same drive and threshold
# ASAP7 has no scan flop with a Q output, so DFFHQx4 is kept out of synthesis and only DFFHQN cells
# arrive here. The SDFH has two more pins than the flop it replaces, which swapMaster refuses, so each
# flop is made again under its own name. The scan input stays open until the chains are stitched.
set swapped 0
set left 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9])_(ASAP7_75t_.*)$} $name -> size vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $name]} {
      incr left
    }
    continue
  }
  set scan_master [$db findMaster SDFH${size}_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 911 "no scan twin for $name"
  }
  set flop_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $flop_name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $enable
  incr swapped
}
puts "scan: $swapped flops swapped to SDFH, $left other sequential cells left as they are"
if {$left} {
  utl::warn FLW 913 "$left sequential cells have no scan twin"
}
