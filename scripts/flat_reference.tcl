# Port budget reference in flat timing

# The constraints count each port budget from the register nearest its
# clock's mean arrival (at_mean_arrival, from the sign-off command's SDC
# procedures below), which leaves hardened blocks out only where they are
# macros, inside OpenROAD. Read flat, the lanes' registers are leaf cells,
# nine tenths of the cluster's, and at FF the spine's registers see the
# clock about 46 ps before the lanes' (*Maxixe-DICT specification*, section
# Clock targets), so the reference would move by tens of picoseconds. While
# the constraints are read, each time they source those procedures their
# register list is narrowed to the registers outside the block instances,
# which are the registers that the cluster's sign-off measures.
set arrival_procedures /opt/signoff/sdc.tcl
set reference_blocks {}

# Return whether a pin lies inside one of the block instances
proc in_block { pin } {
  set name [sta::get_full_name $pin]
  foreach block $::reference_blocks {
    if { [string first "$block/" $name] == 0 } {
      return 1
    }
  }
  return 0
}

# Narrow the register list of the mean arrival to the registers outside the blocks
proc narrow_registers { } {
  if { [info commands ::clock_arrival::latencies] eq "" } {
    error "$::arrival_procedures defines no ::clock_arrival::latencies, so the reference cannot be narrowed"
  }
  if { [info commands ::clock_arrival::all_latencies] ne "" } {
    rename ::clock_arrival::all_latencies {}
  }
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies { { skip {} } } {
    set found {}
    dict for {clock pins} [all_latencies $skip] {
      dict for {pin corners} $pins {
        if { ![in_block $pin] } {
          dict set found $clock $pin $corners
        }
      }
    }
    return $found
  }
  puts "Reference: registers inside [llength $::reference_blocks] block instances left out of the mean arrival"
}

# Read the constraints with the budgets counted from outside the blocks
proc read_constraints_outside { sdc blocks } {
  set ::reference_blocks $blocks
  rename ::source ::reference_source
  proc ::source { args } {
    set code [catch { uplevel 1 [list ::reference_source {*}$args] } result options]
    if { $code == 0 && [llength $::reference_blocks] > 0
         && [file normalize [lindex $args end]] eq $::arrival_procedures } {
      narrow_registers
    }
    return -options $options $result
  }
  set code [catch { read_sdc $sdc } result options]
  rename ::source {}
  rename ::reference_source ::source
  return -options $options $result
}

# Return the mean of a list of times
proc mean_of { times } {
  return [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
}

# Return the mean of one corner's arrivals, with their count
proc mean_arrival { arrivals corner } {
  if { ![dict exists $arrivals $corner] } {
    return "no registers"
  }
  set times [dict get $arrivals $corner]
  return [format "%d registers %.1f ps" [llength $times] [sta::time_sta_ui [mean_of $times]]]
}

# Return how far a register lies from the means, as at_mean_arrival ranks it
# The distance is the largest over the corners, of the rising clock arrival
# where the clock is not inverted; empty where it is.
proc rank_distance { pin clock means } {
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if { ![dict exists $rising $clock] } {
    return ""
  }
  set distance 0.0
  dict for {corner time} [dict get $rising $clock] {
    set distance [expr { max($distance, abs($time - [dict get $means $corner])) }]
  }
  return $distance
}

# Check and print the reference register of every port budget
# The budgets' reference pins are read back from the constraints as the
# timer holds them. Returns the faults found.
proc check_reference { file } {
  set faults {}
  write_sdc -no_timestamp $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  set delays 0
  set names {}
  foreach line [split $text "\n"] {
    if { ![string match "*-reference_pin*" $line] } {
      continue
    }
    if { ![regexp {^set_(?:input|output)_delay .* -reference_pin \[get_pins (?:\{([^\}]*)\}|([^\s\]]+))\]} $line \
           -> braced plain] } {
      lappend faults "unread line in $file: $line"
      continue
    }
    incr delays
    set name [string map {\\ {}} "$braced$plain"]
    if { $name ni $names } {
      lappend names $name
    }
  }
  if { $delays == 0 } {
    lappend faults "no port budget counts from a register in $file"
  }
  foreach name $names {
    foreach block $::reference_blocks {
      if { [string first "$block/" $name] == 0 } {
        lappend faults "port budgets count from $name, a register inside $block"
      }
    }
  }
  puts "Reference: $delays port delays count from [llength $names] registers ([join $names {, }])"

  # Print each reference with its clock arrival and the mean arrivals
  # Each arrival is the one that at_mean_arrival ranks, midway between the
  # early and the late latency at the register's active edge.
  if { [info commands ::clock_arrival::all_latencies] ne "" } {
    set latencies [::clock_arrival::all_latencies]
  } elseif { [info commands ::clock_arrival::latencies] ne "" } {
    set latencies [::clock_arrival::latencies]
  } else {
    lappend faults "the constraints did not source $::arrival_procedures"
    return $faults
  }
  if { ![array exists ::clock_arrival::chosen] } {
    lappend faults "the constraints chose no reference register (at_mean_arrival)"
    return $faults
  }
  dict for {clock pins} $latencies {
    if { [llength [array names ::clock_arrival::chosen "$clock,*"]] == 0 } {
      lappend faults "$clock reaches [dict size $pins] registers, but the constraints took no reference register for it"
    }
  }
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock label
    set pin $::clock_arrival::chosen($key)
    if { [in_block $pin] } {
      lappend faults "$clock reference $label lies inside a block instance"
    }
    if { ![dict exists $latencies $clock $pin] } {
      lappend faults "$clock reference $label has no clock arrival"
      continue
    }
    set outside {}
    set outside_registers {}
    set every {}
    dict for {register corners} [dict get $latencies $clock] {
      set inside [in_block $register]
      if { !$inside } {
        lappend outside_registers $register
      }
      dict for {corner time} $corners {
        dict lappend every $corner $time
        if { !$inside } {
          dict lappend outside $corner $time
        }
      }
    }
    if { [dict size $outside] == 0 } {
      lappend faults "$clock reaches no register outside the block instances"
      continue
    }
    dict for {corner time} [dict get $latencies $clock $pin] {
      set line [format "Reference of %s at %s: %s, clock arrival %.1f ps" $clock $corner $label \
        [sta::time_sta_ui $time]]
      if { [llength $::reference_blocks] == 0 } {
        append line "; mean of [mean_arrival $every $corner]"
      } else {
        append line "; mean of [mean_arrival $outside $corner] outside the blocks, of [mean_arrival $every $corner] in all"
      }
      puts $line
    }

    # Check that no register outside the blocks lies nearer their mean
    set means [dict map {corner times} $outside { mean_of $times }]
    set nearest ""
    foreach register $outside_registers {
      set distance [rank_distance $register $clock $means]
      if { $distance ne "" && ($nearest eq "" || $distance < $nearest) } {
        set nearest $distance
      }
    }
    set distance [rank_distance $pin $clock $means]
    if { $distance eq "" || $nearest eq "" } {
      lappend faults "$clock reference $label has no rising clock arrival"
      continue
    }
    puts [format "Reference of %s: %.1f ps from that mean, the nearest register %.1f ps" $clock \
      [sta::time_sta_ui $distance] [sta::time_sta_ui $nearest]]
    if { [sta::time_sta_ui $distance] > [sta::time_sta_ui $nearest] + 0.01 } {
      lappend faults [format "%s reference %s lies %.1f ps from the mean outside the blocks, another register %.1f ps" \
        $clock $label [sta::time_sta_ui $distance] [sta::time_sta_ui $nearest]]
    }
  }
  return $faults
}
