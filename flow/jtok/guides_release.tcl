# The fences only guide global placement. Buffers from repair and the clock
# tree join no group, and the legalizer would push them out of a fence, so
# the groups and regions are dropped once the cells have their places.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if {[string match *_band [$group getName]]} {
    odb::dbGroup_destroy $group
  }
}
foreach region [$block getRegions] {
  if {[string match *_band [$region getName]]} {
    odb::dbRegion_destroy $region
  }
}
