# RELEASE SRAM PIN STRIPS
# The half-density strips in front of the SRAM pins have shaped global
# placement. The detailed placer counts any blockage as outside the rows and
# then rejects the taps and endcaps under the strips (DPL-0004), so the
# strips are removed before legalization.
set block [ord::get_db_block]
set released 0
foreach blockage [$block getBlockages] {
  if { [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 } {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
utl::info FLW 940 "released $released partial blockages"
