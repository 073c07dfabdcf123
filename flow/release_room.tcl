# the half-density areas of the floorplan have done their work in global placement. they cover fixed taps,
# which legalization refuses, so they go before detailed placement.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
utl::info FLW 912 "Removed $removed half-density blockages."
