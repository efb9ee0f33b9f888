# Buffers at drivers that design-rule repair leaves over the slew limit

source $::env(COMMON_FLOW)/buffer_loads.tcl

# Design-rule repair on placement parasitics does not see a route that
# detours round a macro column. In run 24 four AO21 cells near the north
# edge drove the ping-pong buffers' write data at the south edge through
# such routes, at up to 0.646 ns at SS against 0.32 ns. Each signal net
# that still has a pin over the limit with global-route parasitics gets a
# buffer of the given cell, which then drives the net's loads. Returns the
# number of buffers.
# The buffer stands at the mean place of the loads. Beside the driver it
# drove the whole wire: in lane run 29 a buffer that the repair stage's
# second round put at a slow driver left 14 of its 15 loads at 0.32 to
# 0.36 ns at SS. At the loads the driver sees one pin at the end of its
# wire, and the buffer a short wire to each load.
proc buffer_slow_drivers { cell_name prefix } {
  set master [[ord::get_db] findMaster $cell_name]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set nets {}
  foreach line [split $report "\n"] {
    if { ![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name] } {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if { [llength $pin] != 1 } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { [llength $net] == 1 && [lsearch -exact $nets [get_full_name $net]] < 0 } {
      lappend nets [get_full_name $net]
    }
  }
  set block [ord::get_db_block]
  set added 0
  foreach name $nets {
    set net [$block findNet $name]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set driver [net_output_term $net]
    if { $driver eq "" } {
      continue
    }
    set loads [lsearch -all -inline -exact -not [$net getITerms] $driver]
    if { [llength $loads] == 0 } {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [[$load getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $loads]
    buffer_loads $net $loads $master ${prefix}_$added [expr { $sum_x / $count }] [expr { $sum_y / $count }]
    incr added
  }
  return $added
}
