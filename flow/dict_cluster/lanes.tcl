# Lane positions

# Lanes 0 to 3 (E0 to E3) form the east column, south to north, placed R0
# with their spine edge on the spine. Lanes 4 to 7 (W0 to W3) form the west
# column, placed MY, so the pin heights match across the spine. The flow
# sources this file inside a procedure, so the positions are global.
set ::lane_width $::env(LANE_WIDTH)
set ::lane_height $::env(LANE_HEIGHT)
set ::lane_pitch [expr { $::lane_height + $::env(LANE_CHANNEL) }]
set ::west_lane_x $::env(CLUSTER_EDGE_X)
set ::spine_west_x [expr { $::west_lane_x + $::lane_width }]
set ::spine_east_x [expr { $::spine_west_x + $::env(SPINE_WIDTH) }]
set ::east_lane_x $::spine_east_x

# Return {x y orientation} of lane k, lower left corner of its outline
proc lane_origin { lane } {
  set row [expr { $lane % 4 }]
  set y [expr { $::env(CLUSTER_EDGE_Y) + $row * $::lane_pitch }]
  if { $lane < 4 } {
    return [list $::east_lane_x $y R0]
  }
  return [list $::west_lane_x $y MY]
}

# Return the cluster x of a lane pin, from the pin's x in the lane master
proc lane_pin_x { lane local_x } {
  lassign [lane_origin $lane] x y orientation
  if { $orientation eq "MY" } {
    return [expr { $x + $::lane_width - $local_x }]
  }
  return [expr { $x + $local_x }]
}

# Return the x centre of a pin of the lane master
proc lane_master_pin_x { pin_name } {
  set master [[ord::get_db] findMaster dict_lane]
  set mterm [$master findMTerm $pin_name]
  set box [$mterm getBBox]
  return [expr { ([$box xMin] + [$box xMax]) / 2000.0 }]
}
