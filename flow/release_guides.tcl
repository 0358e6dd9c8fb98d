# Kerava-SRT placement guide release

# Drop the band's density limit and the lane and detector regions once the cells are spread
# These only steer global placement. The density limit would count the fixed tap cells in the band as
# blocked, and a region would keep the clock and repair buffers that serve its cells out of it, so
# that they land far from their loads.
set block [ord::get_db_block]
set released 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
foreach name {lanes detector} {
  set region [$block findRegion $name]
  if {$region eq "NULL"} continue
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
  incr released
}
puts "placement: $released guides released"
