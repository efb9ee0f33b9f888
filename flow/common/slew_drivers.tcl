# Buffers at drivers that design-rule repair leaves over the slew limit

source $::env(COMMON_FLOW)/buffer_loads.tcl

# Design-rule repair on placement parasitics does not see a route that
# detours round a macro column. In run 24 four AO21 cells near the north
# edge drove the ping-pong buffers' write data at the south edge through
# such routes, at up to 0.646 ns at SS against 0.32 ns. Each signal net
# that still has a pin over the limit with global-route parasitics gets a
# buffer of the given cell beside its driver, which then drives the net's
# loads. Returns the number of buffers.
# The buffer stands beside the driver. At the mean place of the loads it
# left the weak driver of a long single-load net to drive the whole wire:
# in a build of the look-ahead merge unit, AO21x1 cells at the north edge
# then drove the south merge buffers' write data through buffers at the
# macros' pins, at 0.81 to 0.86 ns at SS.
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
    buffer_loads $net $loads $master ${prefix}_$added {*}[[$driver getInst] getLocation]
    incr added
  }
  return $added
}
