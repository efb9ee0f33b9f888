# Clock mux placement

# Move each test clock mux beside its functional clock pin after global
# placement. The muxes are the roots of the spine's trees, and the placer
# would leave them in the middle of the spine, behind a long buffered wire.
set block [ord::get_db_block]
foreach {prefix pin_name} {u_core_clock_mux clk u_ring_clock_mux ring_clk} {
  set pin_box [[lindex [[$block findBTerm $pin_name] getBPins] 0] getBBox]
  set x [$pin_box xMin]
  set y [expr { [[$block getCoreArea] yMin] + 540 }]
  foreach inst [$block getInsts] {
    if { [string match "$prefix*" [$inst getName]] } {
      $inst setLocation $x $y
      puts "Clock mux cell [$inst getName] moved beside pin $pin_name"
    }
  }
}
