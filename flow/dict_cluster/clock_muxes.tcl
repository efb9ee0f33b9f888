# Clock mux placement

# Lock each test clock mux in the second row above its functional clock
# pin, after global placement. The muxes are the roots of the spine's trees;
# left to the placer and the detailed placer's improvement, they moved
# 60 to 300 um up the spine, behind a long buffered wire.
# The clk and ring_clk pins are neighbours, so the second mux starts where
# the first ends.
set block [ord::get_db_block]
set free_x 0
foreach {prefix pin_name} {u_core_clock_mux clk u_ring_clock_mux ring_clk} {
  set pin_box [[lindex [[$block findBTerm $pin_name] getBPins] 0] getBBox]

  # Find the second row under the pin
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMin] <= [$pin_box xMin] && [$pin_box xMin] < [$box xMax] } {
      lappend rows [list [$box yMin] $row]
    }
  }
  set row [lindex [lsort -integer -index 0 $rows] 1 1]
  set row_box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set x [expr { [$row_box xMin] + ([$pin_box xMin] - [$row_box xMin]) / $site_width * $site_width }]
  set x [expr { max($x, $free_x) }]

  # Lock the mux cells side by side
  set cells {}
  foreach inst [$block getInsts] {
    if { [string match "$prefix*" [$inst getName]] } {
      lappend cells $inst
    }
  }
  foreach inst $cells {
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus LOCKED
    puts [format "Clock mux cell %s locked at %.3f %.3f beside pin %s" [$inst getName] \
      [expr { $x / 1000.0 }] [expr { [$row_box yMin] / 1000.0 }] $pin_name]
    set x [expr { $x + [[$inst getMaster] getWidth] }]
  }
  set free_x $x
}
