# Place the repair stage's slow-driver buffers along their wires

# buffer_slow_drivers (slew_drivers.tcl) puts each buffer beside its
# driver. On a routed database the stage then moves it onto the line from
# the driver to the mean place of the loads that it took, where it splits
# an Elmore delay of the wire best: at the fraction (Rw + Rb - Rd) / 2Rw
# from the driver, with Rw the wire's resistance, Rb the buffer's and Rd
# the driver's drive resistance, held between 0 and 1. A weak driver keeps
# the buffer beside it, so that the buffer, not the driver, drives the long
# wire. A strong driver puts it near the middle: beside the driver, a
# BUFx6f after the page feed-through's BUFx12f drove the 200 um wire to the
# page_out[57] register alone, at 344.7 ps of slew at its D pin in lane
# run 34's first round. A drive resistance is the Liberty's 0.86 kOhm of
# BUFx6f at SS (its delay slope against load) scaled by the drive strength
# in the cell's name; the wire's is the platform's signal estimate per um.
# The global-route repair, which runs before the route and times the
# buffer on estimates alone, keeps the buffer beside the driver.
set ::eco_slew_unit_kohm [expr { 0.86 * 6 }]
set ::eco_slew_wire_kohm_per_um 0.0323

# Drive strength in a standard cell's name: x12f is 12, xp67 is 0.67; 1
# for a macro or a name that gives none
proc drive_strength { master } {
  if { ![$master isBlock] && [regexp {x(p?)([0-9]+)[a-z]*_} [$master getName] -> point digits] } {
    if { $point eq "p" } {
      return "0.$digits"
    }
    return [scan $digits %d]
  }
  return 1
}

# Fraction of the way from the driver to the loads for a wire of length_um
proc buffer_fraction { driver_master buffer_master length_um } {
  set wire [expr { $::eco_slew_wire_kohm_per_um * $length_um }]
  if { $wire <= 0 } {
    return 0.0
  }
  set driver [expr { $::eco_slew_unit_kohm / [drive_strength $driver_master] }]
  set buffer [expr { $::eco_slew_unit_kohm / [drive_strength $buffer_master] }]
  set fraction [expr { ($wire + $buffer - $driver) / (2.0 * $wire) }]
  return [expr { min(1.0, max(0.0, $fraction)) }]
}

# Move the buffers named prefix_0 to prefix_(count - 1); returns how many
# moved
proc place_slow_driver_buffers { prefix count } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set moved 0
  for { set i 0 } { $i < $count } { incr i } {
    set buffer [$block findInst ${prefix}_$i]
    if { $buffer eq "NULL" } {
      utl::error FLW 61 "Slow-driver buffer ${prefix}_$i is not in the design"
    }
    set input ""
    set output ""
    foreach term [$buffer getITerms] {
      if { [$term isInputSignal] } {
        set input [$term getNet]
      } elseif { [$term isOutputSignal] } {
        set output [$term getNet]
      }
    }
    set driver [net_output_term $input]
    if { $driver eq "" } {
      utl::error FLW 62 "Slow-driver buffer ${prefix}_$i has no driver"
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach term [$output getITerms] {
      if { $term eq [net_output_term $output] } {
        continue
      }
      lassign [[$term getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
    if { $loads == 0 } {
      continue
    }
    set mean_x [expr { $sum_x / $loads }]
    set mean_y [expr { $sum_y / $loads }]
    set length [expr { double(abs($mean_x - $driver_x) + abs($mean_y - $driver_y)) / $units }]
    set fraction [buffer_fraction [[$driver getInst] getMaster] [$buffer getMaster] $length]
    $buffer setLocation [expr { round($driver_x + $fraction * ($mean_x - $driver_x)) }] \
      [expr { round($driver_y + $fraction * ($mean_y - $driver_y)) }]
    if { $fraction > 0 } {
      incr moved
    }
    puts [format "ECO: %s after %s (%s) at %.2f of %.1f um to its loads" ${prefix}_$i \
      [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] $fraction $length]
  }
  return $moved
}
