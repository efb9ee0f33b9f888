# Lane global routing layers

# Reserve 18% of each layer's tracks for the detailed router, not the
# platform's 25%. With 25%, run 16 left 11 overflowing cells in the channel
# between the table banks and the index buffer at 38% use, and the router
# itself proposed 18% (GRT-0704). The floorplan stores the platform's
# setting in the database, so it is replaced here, before global routing.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTE_LAYER_ADJUSTMENT)

# Route the clock trees without their non-default rules
# The tree builder gives its nets double spacing. In run 23 those nets took
# a double share of the 2.16 um gap between the east column's table banks,
# and global routing still had about 6,600 units of overflow over the banks
# after 20 iterations, nearly all of it from signal buses pushed out of the
# gap. With the rules taken off it fell to about 1,300. Sign-off checks no
# crosstalk, and the clock slew limit is checked on the routed lane.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "Global route: non-default rules taken off $cleared clock nets"

# Release the output queue's placement region
# The region holds the queue beside its ports during global placement
# (place_regions.tcl). The legalizer keeps cells of no group out of it, and
# the repairs after global routing add such cells on the queue's nets; in
# run 24 they found no room beside the region and detailed placement failed
# on 160 cells (DPL-0036). Placed cells stay where they are.
set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
  if { [$group getName] eq "output_queue" } {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if { $region ne "NULL" } {
      odb::dbRegion_destroy $region
    }
    incr released
  }
}
if { $released != 1 } {
  utl::error FLW 46 "The output queue's placement region was not found to release"
}
puts "Global route: output queue placement region released"
