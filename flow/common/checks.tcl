# Flow checks

# Each check prints its result and returns the number of faults found.

# Read the committed SDC and count unmatched objects
# OpenSTA only warns when a name matches nothing, so the warnings are caught
# and counted as faults.
proc check_sdc_matches { sdc_file } {
  utl::teeStringBegin
  read_sdc $sdc_file
  set messages [utl::teeStringEnd]
  set faults 0
  foreach line [split $messages "\n"] {
    if { [regexp {WARNING STA-[0-9]+} $line] && [regexp {not found|match} $line] } {
      puts "FAIL sdc: $line"
      incr faults
    }
  }
  if { $faults == 0 } {
    puts "PASS sdc: every object in [file tail $sdc_file] matches"
  }
  return $faults
}

# Count unconstrained endpoints and other setup faults
proc check_constrained { } {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
    -no_output_delay -multiple_clock -loops -generated_clocks
  set messages [string trim [utl::teeStringEnd]]
  if { $messages ne "" } {
    set lines [split $messages "\n"]
    foreach line [lrange $lines 0 4] {
      puts "FAIL constrained: $line"
    }
    return [llength $lines]
  }
  puts "PASS constrained: check_setup is clean, no unconstrained endpoint"
  return 0
}

# Check that macros are placed inside the die without overlap
proc check_macros { } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] eq "BLOCK" } {
      lappend macros $inst
    }
  }
  set faults 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if { ![$inst isPlaced] } {
      puts "FAIL macros: $name is not placed"
      incr faults
      continue
    }
    if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
         [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
      puts "FAIL macros: $name lies outside the die"
      incr faults
    }
  }
  for { set i 0 } { $i < [llength $macros] } { incr i } {
    set first [[lindex $macros $i] getBBox]
    for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
      set second [[lindex $macros $j] getBBox]
      if { [$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
           [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax] } {
        puts "FAIL macros: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        incr faults
      }
    }
  }
  if { $faults == 0 } {
    puts "PASS macros: [llength $macros] macros placed inside the die, none overlapping"
  }
  return $faults
}

# Check the supply grid and count supply pins left unconnected
proc check_supplies { args } {
  set block [ord::get_db_block]
  set faults 0
  foreach net_name {VDD VSS} {
    if { [catch { check_power_grid -net $net_name {*}$args } message] } {
      puts "FAIL supplies: check_power_grid -net $net_name: $message"
      incr faults
    }
  }
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { ($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL" } {
        if { $unconnected < 10 } {
          puts "FAIL supplies: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
        incr unconnected
      }
    }
  }
  if { $unconnected > 0 } {
    puts "FAIL supplies: $unconnected supply pins unconnected"
    incr faults $unconnected
  }
  if { $faults == 0 } {
    puts "PASS supplies: VDD and VSS pass check_power_grid, every supply pin connected"
  }
  return $faults
}

# Check legal placement of every instance
proc check_legal { } {
  if { [catch { check_placement -verbose } message] } {
    puts "FAIL placement: $message"
    return 1
  }
  puts "PASS placement: check_placement is clean"
  return 0
}

# Stop the session on any fault
proc finish_checks { stage faults } {
  if { $faults > 0 } {
    puts "CHECKS FAILED: $stage, $faults faults"
    exit 1
  }
  puts "CHECKS PASSED: $stage"
}
