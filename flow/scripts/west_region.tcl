# Removal of the west region's fence before legalization
#
# The fence holds the front, correlator and burst cells in global placement
# only. Repair buffers inside it belong to no group and cannot be legalized
# there, and the placement improver moves group cells across its edge.

proc remove_west_fence { } {
  set block [ord::get_db_block]
  set group [$block findGroup west_logic]
  if { $group != "NULL" } {
    odb::dbGroup_destroy $group
  }
  set region [$block findRegion west_logic]
  if { $region != "NULL" } {
    odb::dbRegion_destroy $region
  }
}
