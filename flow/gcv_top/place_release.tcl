# -----------------------------------------------------------------------------
# place_release.tcl  Spine density limit lifted after global placement
# -----------------------------------------------------------------------------

# The detailed placer counts every tap under a partial blockage as
# misplaced, so the limit is taken off once global placement has used it.
# The hard blockages over the channels stay.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
