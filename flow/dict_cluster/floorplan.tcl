# Cluster lane placement

source $::env(CLUSTER_FLOW)/lanes.tcl
set block [ord::get_db_block]

# Find lanes
set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "dict_lane" } {
    lappend lanes [$inst getName]
  }
}
set lanes [lsort -dictionary $lanes]
if { [llength $lanes] != 8 } {
  utl::error FLW 10 "Expected 8 dict_lane instances, found [llength $lanes]"
}

# Place each lane and lock it
foreach name $lanes {
  regexp {([0-9]+)$} $name -> lane
  lassign [lane_origin $lane] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "Placed %-10s at %8.3f %8.3f %s, outline %8.3f %8.3f to %8.3f %8.3f" $name $x $y \
    $orientation [expr { [$box xMin] / 1000.0 }] [expr { [$box yMin] / 1000.0 }] \
    [expr { [$box xMax] / 1000.0 }] [expr { [$box yMax] / 1000.0 }]]
}

puts [format "Spine: x %.3f to %.3f um, %.3f um wide" $::spine_west_x $::spine_east_x $::env(SPINE_WIDTH)]
