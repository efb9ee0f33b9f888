# Lane placement: the pocket east of the remap macro

# The remap macro is narrower than the merge buffers above and below it in
# the east column, which leaves a pocket between its east edge and the
# core's, reached only through the two gaps of about 5.6 um at its ends.
# With the look-ahead merge unit, global placement put 473 cells there (322
# of the merge unit; run 29 had 53), and the global route stopped with 203
# units of overflow in those gaps (GRT-0116).
# The pocket is found from the macros, and the cells that global placement
# put there are moved to the west edge of the macro column, at their own
# height; detailed placement then legalizes them there. A placement
# blockage would keep later stages out as well, but one made before global
# placement is counted by the global placer as fixed area inside the output
# queue's region too (GPL-0301 at 114% utilization), and one made after it
# fails detailed placement's checks on the tap and end cells inside it
# (DPL-0033). The few cells that later repairs add there are left.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set remap [$block findInst u_back/u_remap/u_macro]
if { $remap eq "NULL" } {
  utl::error FLW 59 "The remap macro was not found to clear the pocket beside it"
}
set remap_box [$remap getBBox]
set bottom [$core yMin]
set top [$core yMax]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || $inst eq $remap } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMax] <= [$remap_box xMin] || [$box xMin] >= [$core xMax] } {
    continue
  }
  if { [$box yMax] <= [$remap_box yMin] && [$box yMax] > $bottom } {
    set bottom [$box yMax]
  }
  if { [$box yMin] >= [$remap_box yMax] && [$box yMin] < $top } {
    set top [$box yMin]
  }
}
set left [$remap_box xMax]
set right [$core xMax]
puts [format "Placement: pocket east of the remap macro, %.2f %.2f %.2f %.2f um" \
  [expr { $left / double($dbu) }] [expr { $bottom / double($dbu) }] \
  [expr { $right / double($dbu) }] [expr { $top / double($dbu) }]]

# Move the pocket's cells to the west edge of the column
set column_west [$remap_box xMin]
set moved 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [$inst isFixed] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMax] <= $left || [$box yMax] <= $bottom || [$box yMin] >= $top } {
    continue
  }
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr { $column_west - $width - round(0.5 * $dbu) }] [$box yMin]
  incr moved
}
puts "Placement: $moved cells moved from the pocket to the west edge of the macro column"
