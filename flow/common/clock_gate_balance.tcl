# Gated groups balanced at their registers

# Collect the nets of a tree from its root through buffers
proc buffered_nets { root } {
  set nets [list $root]
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    foreach load [[lindex $nets $index] getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set view [lindex [get_lib_cells -quiet */[[[$load getInst] getMaster] getName]] 0]
      if { $view eq "" || ![$view is_buffer] } {
        continue
      }
      foreach output [[$load getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Return the clock pins of the registers below a gate, as database pins
proc gate_register_pins { gate } {
  set pins {}
  foreach output [$gate getITerms] {
    if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
      continue
    }
    foreach net [buffered_nets [$output getNet]] {
      foreach load [$net getITerms] {
        if { [$load isInputSignal] && [[$load getMTerm] getName] eq "CLK" } {
          lappend pins $load
        }
      }
    }
  }
  return $pins
}

# Read each gate's offset from its clock's register mean
proc gate_offsets { gates corner } {
  set arrival [dict create]
  set means [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    set values {}
    dict for {pin corners} $pins {
      if { [dict exists $corners $corner] } {
        dict set arrival [sta::sta_to_db_pin $pin] [list $clock [dict get $corners $corner]]
        lappend values [dict get $corners $corner]
      }
    }
    dict set means $clock [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  }
  set offsets [dict create]
  foreach gate $gates {
    set values {}
    set clock ""
    foreach pin [gate_register_pins $gate] {
      if { [dict exists $arrival $pin] } {
        lassign [dict get $arrival $pin] clock value
        lappend values $value
      }
    }
    if { [llength $values] > 0 } {
      set offset [expr { [tcl::mathop::+ {*}$values] / [llength $values] - [dict get $means $clock] }]
      dict set offsets $gate [list $clock $offset]
    }
  }
  return $offsets
}

# Balance each gate's registers to the clock's mean
# The tree builder does not balance the gated groups with the ungated
# registers. In lane run 24 the merge unit's gated registers were clocked at
# 393 ps at SS and the ungated registers beside them at 312 ps, which cost
# the worst setup path 82 ps. Each gate whose registers lie more than 12 ps
# from the clock's register mean is moved to the tree net, driven within
# 30 um of it, whose arrival plus the gate's own delay to its registers lies
# nearest that mean. A move that leaves the registers no nearer the mean is
# taken back. This is done twice, the second time with the delays measured
# after the first.
set balance_radius [expr { 30 * $dbu }]
set balance_window 12e-12
set settled {}
foreach pass {first second} {
  # Move each gate that is off its mean to a nearby tree net
  set offsets [gate_offsets $::clock_gates $slow]
  set tree_nets [dict create]
  set trials {}
  foreach gate $::clock_gates {
    if { ![dict exists $offsets $gate] || $gate in $settled } {
      continue
    }
    lassign [dict get $offsets $gate] clock offset
    if { abs($offset) <= $balance_window } {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set pin_name "[$gate getName]/CLK"
    set gate_arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
    if { ![dict exists $gate_arrival $clock $slow] } {
      continue
    }
    set wanted [expr { [dict get $gate_arrival $clock $slow] - $offset }]
    lassign [$gate getLocation] gate_x gate_y
    set best ""
    set best_error 1.0
    if { ![dict exists $tree_nets $clock] } {
      dict set tree_nets $clock [buffered_nets [[$block findBTerm $clock] getNet]]
    }
    foreach net [dict get $tree_nets $clock] {
      set driver [net_driver $net]
      if { $driver eq "" } {
        continue
      }
      lassign [[sta::sta_to_db_inst [$driver instance]] getLocation] driver_x driver_y
      if { abs($driver_x - $gate_x) + abs($driver_y - $gate_y) > $balance_radius } {
        continue
      }
      set driver_arrival [driver_arrivals $net]
      if { ![dict exists $driver_arrival $clock $slow] } {
        continue
      }
      set error [expr { abs([dict get $driver_arrival $clock $slow] - $wanted) }]
      if { $error < $best_error } {
        set best $net
        set best_error $error
      }
    }
    if { $best eq "" || $best eq [$clock_pin getNet] } {
      continue
    }
    lappend trials [list $gate [$clock_pin getNet] $offset]
    $clock_pin disconnect
    $clock_pin connect $best
  }
  estimate_parasitics -placement

  # Keep the moves that brought a gate nearer its mean
  set offsets [gate_offsets [lmap trial $trials { lindex $trial 0 }] $slow]
  set kept 0
  foreach trial $trials {
    lassign $trial gate old_net old_offset
    set new_offset [lindex [dict get $offsets $gate] 1]
    set clock_pin [$gate findITerm CLK]
    if { abs($new_offset) < abs($old_offset) } {
      incr kept
      puts [format "Clock tree: %s registers from %+.1f to %+.1f ps of the mean, on %s" [$gate getName] \
        [expr { $old_offset * 1e12 }] [expr { $new_offset * 1e12 }] [[$clock_pin getNet] getName]]
    } else {
      $clock_pin disconnect
      $clock_pin connect $old_net
      lappend settled $gate
    }
  }
  estimate_parasitics -placement
  puts "Clock tree: $kept of [llength $trials] clock gate moves kept in the $pass pass"
}
