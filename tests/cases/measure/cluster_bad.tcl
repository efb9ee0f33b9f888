# Deliberately bad cluster: a wide channel and a west lane not mirrored

# Builds a cluster block of eight lane abstracts (CASE_LANE_LEF) at the
# plan's positions, then breaks it, and writes CASE_OUTPUT.
read_lef $::env(CASE_TECH_LEF)
read_lef $::env(CASE_LANE_LEF)
set db [ord::get_db]
set block [odb::dbBlock_create [odb::dbChip_create $db [$db getTech]] dict_cluster]
set dbu [$block getDbUnitsPerMicron]
set master [$db findMaster dict_lane]

# Lay out the plan
# Outline figures of the cluster flow settings.
set lane_width 149.472
set lane_height 224.910
set channel 10.530
set spine 60.024
set edge_x 1.128
set edge_y 4.320
set width [expr { 2 * ($edge_x + $lane_width) + $spine }]
set height [expr { 2 * $edge_y + 4 * $lane_height + 3 * $channel }]
$block setDieArea [odb::new_Rect 0 0 [expr { round($width * $dbu) }] [expr { round($height * $dbu) }]]
for { set lane 0 } { $lane < 8 } { incr lane } {
  set y [expr { $edge_y + ($lane % 4) * ($lane_height + $channel) }]
  if { $lane < 4 } {
    set x [expr { $edge_x + $lane_width + $spine }]
    set orientation R0
  } else {
    set x $edge_x
    set orientation MY
  }
  set inst [odb::dbInst_create $block $master u_lane_$lane]
  $inst setOrient $orientation
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
}

# Break it
# East lanes 2 and 3 move 2.5 um north, so their channel to lane 1 is
# 13.03 um, and west lane 5 is placed R0. CASE_PLAN_ONLY leaves the plan
# as it is.
if { ![info exists ::env(CASE_PLAN_ONLY)] } {
  foreach name {u_lane_2 u_lane_3} {
    set inst [$block findInst $name]
    set location [$inst getLocation]
    $inst setLocation [lindex $location 0] [expr { [lindex $location 1] + round(2.5 * $dbu) }]
  }
  set inst [$block findInst u_lane_5]
  set location [$inst getLocation]
  $inst setOrient R0
  $inst setLocation {*}$location
}

write_db $::env(CASE_OUTPUT)
