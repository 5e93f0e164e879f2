# The tree builder keeps its buffers out of a region like any other cell outside the region's group,
# so the regions are dropped once they have placed their cells.
set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
    incr released
  }
}
puts "cts regions: $released placement regions released"
