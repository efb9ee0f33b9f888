# After global placement

# Release the result registers' placement region
# The region holds the collector's result registers at the south end during
# global placement (place_prepare.tcl). The detailed placer keeps cells of
# no group out of a region, and the port buffers and the first stages of the
# input buses belong at the south end too, so the region is released before
# they are placed. Placed cells stay where they are.
set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
  if { [$group getName] eq "result_registers" } {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if { $region ne "NULL" } {
      odb::dbRegion_destroy $region
    }
    incr released
  }
}
if { $released != 1 } {
  utl::error FLW 50 "The result registers' placement region was not found to release"
}
puts "Placement: result register region released"

source $::env(CLUSTER_FLOW)/clock_muxes.tcl
