# Kerava-SRT cells that a repair changed

proc cell_masters {database} {
  set db [ord::get_db]
  read_db $database
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} continue
    dict set masters [$inst getName] $master
  }
  odb::dbChip_destroy [$db getChip]
  return $masters
}

set before [cell_masters $::env(BEFORE)]
set after [cell_masters $::env(AFTER)]
set resized 0
set threshold 0
set removed 0
dict for {name master} $before {
  if {![dict exists $after $name]} {
    incr removed
    continue
  }
  set new [dict get $after $name]
  if {$new eq $master} continue
  regexp {^(.*)_ASAP7_75t_(.*)$} $master -> old_cell old_vt
  regexp {^(.*)_ASAP7_75t_(.*)$} $new -> new_cell new_vt
  if {$old_cell eq $new_cell} {
    incr threshold
  } else {
    incr resized
  }
}
set added 0
set hold 0
dict for {name master} $after {
  if {![dict exists $before $name]} {
    incr added
    if {[string match hold* $name]} {
      incr hold
    }
  }
}
puts [format "cell changes: %d cells before, %d after; %d resized, %d swapped to another threshold, %d added (%d of them hold buffers), %d removed" \
  [dict size $before] [dict size $after] $resized $threshold $added $hold $removed]
puts [format "cell changes: %d of %d cells changed (%.1f%%) without hold buffers" [expr {$resized + $threshold + $added - $hold + $removed}] \
  [dict size $before] [expr {100.0 * ($resized + $threshold + $added - $hold + $removed) / [dict size $before]}]]
