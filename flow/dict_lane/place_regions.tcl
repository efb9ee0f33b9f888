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

# Keep cells out of the pocket east of the remap macro
# The remap macro is narrower than the merge buffers above and below it in
# the east column, which leaves a pocket between its east edge and the
# core's, reached only through the two gaps of about 5.6 um at its ends.
# With the look-ahead merge unit, global placement put 473 cells there (322
# of the merge unit; run 29 had 53), and the global route stopped with 203
# units of overflow in those gaps (GRT-0116). The pocket is found from the
# macros and closed to placement.
set remap [$block findInst u_back/u_remap/u_macro]
if { $remap eq "NULL" } {
  utl::error FLW 59 "The remap macro was not found to close the pocket beside it"
}
set remap_box [$remap getBBox]
set pocket_bottom [[$block getCoreArea] yMin]
set pocket_top [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || $inst eq $remap } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMax] <= [$remap_box xMin] || [$box xMin] >= [[$block getCoreArea] xMax] } {
    continue
  }
  if { [$box yMax] <= [$remap_box yMin] && [$box yMax] > $pocket_bottom } {
    set pocket_bottom [$box yMax]
  }
  if { [$box yMin] >= [$remap_box yMax] && [$box yMin] < $pocket_top } {
    set pocket_top [$box yMin]
  }
}
set pocket [odb::dbBlockage_create $block [$remap_box xMax] $pocket_bottom \
  [[$block getCoreArea] xMax] $pocket_top]
puts [format "Placement blockage: pocket east of the remap macro, %.2f %.2f %.2f %.2f um" \
  [expr { [$remap_box xMax] / double($dbu) }] [expr { $pocket_bottom / double($dbu) }] \
  [expr { [[$block getCoreArea] xMax] / double($dbu) }] [expr { $pocket_top / double($dbu) }]]
