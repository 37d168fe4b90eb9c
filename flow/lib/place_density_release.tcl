# PARTIAL BLOCKAGES OFF
# A full blockage, such as the one over the staging buffers' pin channel, reads a maximum density of 0.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
    set density [$blockage getMaxDensity]
    if {$density > 0 && $density < 100} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
puts "place_density_release: $removed partial blockages removed"
