# Release the packet buffer channel

# Drop the density cap once the cells are placed, so that the rows there get fill
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] == "NULL" && [$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    puts "Packet buffer channel: density cap released."
  }
}
