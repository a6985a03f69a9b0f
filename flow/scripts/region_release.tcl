# Placement regions released

# Drop the regions and groups of the placement
# They have placed their cells. Buffers of the clock tree and of the repairs join no
# group, and the legalizer would push them out of every region.
set block [ord::get_db_block]
set released {}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  lappend released [$group getName]
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "Placement regions released: $released."
