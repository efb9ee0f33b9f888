# Lane placement regions

# Keep the output queue beside its ports
# Global placement spread the output queue from the west edge to x = 80 um
# (run 22), so that its entries sat on both sides of the heap and the index
# buffer, which leave no horizontal tracks over them. The overflow of that
# run's global route lay over those macros and came mostly from the queue,
# the stash and the confirm unit. The queue is held in the rows west of the
# west column, beside its result ports, and its input bus crosses the column
# once, through the gap under the heap. The region starts 2.7 um from the
# edge, because the legalizer keeps out of it the port buffers that placement
# adds later beside the ports, which belong to no group.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(LANE_QUEUE_REGION) x0 y0 x1 y1
set region [odb::dbRegion_create $block output_queue]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
  [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
set group [odb::dbGroup_create $region output_queue]
set members 0
foreach inst [$block getInsts] {
  if { [string match u_back/u_output_queue/* [$inst getName]] } {
    $group addInst $inst
    incr members
  }
}
if { $members == 0 } {
  utl::error FLW 43 "No output queue cell was found for its placement region"
}
puts "Placement region: $members output queue cells in $x0 $y0 $x1 $y1 um"
