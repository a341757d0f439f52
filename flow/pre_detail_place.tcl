# The partial blockages along the SRAM channels only shape global placement.
# The detailed placer does not finish with them in place (past 15 minutes on
# the first runs, against 7 s without), so they go before legalization. The
# soft blockages at the channel mouths and the reserved channel tops stay.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Setup repair on placement parasitics with ideal clocks, so that the R5
# decision paths, which miss by up to 65 ps before it, reach the tree near
# timing. Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup

# Repair and the scan enable tree add cells after the power grid was built,
# and nothing joins their supply pins until routing, so join them here.
global_connect
