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
# Loads within near_um of the driver stay on it, so that a local path does
# not take the buffer's delay, unless every load is that near. In lane run
# 31 the merge unit's inverters drove a load beside them and one across the
# index buffer column, whose route went round the column.
# The report names nets as the timer does, with plain brackets, where the
# database escapes them: looked up by that name, every bus bit was skipped.
# All 42 pins over the limit at sign-off of lane run 31 were on such nets
# (u_back/push_data[34], [37] to [39] and five bits of
# u_back/merge_out_entry), so the net is taken from the timer's object.
proc buffer_slow_drivers { cell_name prefix { near_um 10 } } {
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
    if { [llength $net] != 1 } {
      continue
    }
    set net [sta::sta_to_db_net $net]
    if { [lsearch -exact $nets $net] < 0 } {
      lappend nets $net
    }
  }
  set near [expr { round($near_um * [[ord::get_db_block] getDbUnitsPerMicron]) }]
  set added 0
  foreach net $nets {
    if { [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set driver [net_output_term $net]
    if { $driver eq "" } {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set loads {}
    set far {}
    foreach term [$net getITerms] {
      if { $term eq $driver } {
        continue
      }
      lappend loads $term
      lassign [[$term getInst] getLocation] x y
      if { abs($x - $driver_x) + abs($y - $driver_y) > $near } {
        lappend far $term
      }
    }
    if { [llength $far] > 0 } {
      set loads $far
    }
    buffer_loads $net $loads $master ${prefix}_$added $driver_x $driver_y
    incr added
  }
  return $added
}
