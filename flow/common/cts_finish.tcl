# Clock tree completion

# Time the built tree
# Port budgets follow the tree's mean arrival, so the SDC is read again
# with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(COMMON_FLOW)/scan_enable.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set slow [lindex $::env(CORNERS) 0]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver { net } {
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      return [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    }
  }
  return ""
}

proc driver_arrivals { net } {
  set pin [net_driver $net]
  if { $pin eq "" } {
    return {}
  }
  return [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
}

# Return the mean register arrival of each clock at the slow corner
proc register_means { corner } {
  set means [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    set values {}
    dict for {pin corners} $pins {
      if { [dict exists $corners $corner] } {
        lappend values [dict get $corners $corner]
      }
    }
    dict set means $clock [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  }
  return $means
}

# Bring leaf buffers and their clock pins together
source $::env(COMMON_FLOW)/clock_leaves.tcl
estimate_parasitics -placement

# Give the loads across a macro a buffer of their own
source $::env(COMMON_FLOW)/clock_crossings.tcl
estimate_parasitics -placement

# Balance the gated groups at their registers
source $::env(COMMON_FLOW)/clock_gate_balance.tcl

# Delay the listed gates to their offset from the mean
# The merge loop starts at ungated registers (pass_index) and ends at the
# merge unit's gated ones. In lane runs 28 and 29 the SRAM clock load on the
# leaf that feeds the merge gate held those registers 28.6 ps after the
# register mean at this stage and 26.6 ps after it at global route (WC), and
# the loop closed to -17.0 ps. A build that split that leaf at this stage
# (run record Lane run 28) brought them to the mean, and setup before the
# global-route repair fell from -153.5 to -216.6 ps. The SRAM clocks now
# have leaves of their own, so the offset is made by buffers at the gate's
# clock pin.
if { [info exists ::env(CLOCK_GATE_OFFSETS)] } {
  set offset_master [[ord::get_db] findMaster $::env(CTS_MATCH_BUFFER)]
  foreach {gate_name wanted_ps} $::env(CLOCK_GATE_OFFSETS) {
    set gate [$block findInst $gate_name]
    if { $gate eq "NULL" } {
      utl::error FLW 34 "Clock gate $gate_name not found"
    }
    set wanted [expr { $wanted_ps * 1e-12 }]
    set clock_pin [$gate findITerm CLK]
    lassign [$gate getLocation] gate_x gate_y
    set start [lindex [dict get [gate_offsets [list $gate] $slow] $gate] 1]
    set offset $start
    set added 0
    set count [expr { $wanted > $start ? 1 : 0 }]

    # Add buffers in rounds, each sized by the delay per buffer so far
    for { set round 0 } { $round < 4 && $count > 0 } { incr round } {
      for { set index 0 } { $index < $count } { incr index } {
        buffer_loads [$clock_pin getNet] [list $clock_pin] $offset_master "${gate_name}_offset_$added" $gate_x $gate_y
        incr added
      }
      estimate_parasitics -placement
      set offset [lindex [dict get [gate_offsets [list $gate] $slow] $gate] 1]
      set step [expr { ($offset - $start) / $added }]
      if { $step <= 0 } {
        utl::error FLW 35 "Buffers at $gate_name add no delay"
      }
      set count [expr { int(floor(($wanted - $offset) / $step + 0.5)) }]
    }
    puts [format "Clock tree: %s registers from %+.1f to %+.1f ps of the mean behind %d buffers" $gate_name \
      [expr { $start * 1e12 }] [expr { $offset * 1e12 }] $added]
  }
}

# Delay the short tree to the long tree's mean arrival
# In shift mode scan_clk drives both trees, so every path between them
# would see the difference of the two trees as skew. A chain of buffers
# at the short tree's port brings its registers to the other's mean.
if { [info exists ::env(CTS_MATCH_CLOCKS)] } {
  lassign $::env(CTS_MATCH_CLOCKS) short_clock long_clock
  set port [$block findBTerm $short_clock]
  set port_net [$port getNet]
  set match_master [[ord::get_db] findMaster $::env(CTS_MATCH_BUFFER)]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set chain_x [expr { min(max([$port_box xMin], [$core xMin]), [$core xMax] - [$match_master getWidth]) }]
  set chain_y [expr { min(max([$port_box yMin], [$core yMin]), [$core yMax] - [$match_master getHeight]) }]
  set loads [$port_net getITerms]
  set chain_end $port_net
  set start [dict get [register_means $slow] $short_clock]
  set target [dict get [register_means $slow] $long_clock]
  set added 0
  set count [expr { $target > $start ? 1 : 0 }]

  # Add buffers in rounds, each sized by the delay per buffer so far
  for { set round 0 } { $round < 6 && $count > 0 } { incr round } {
    for { set index 0 } { $index < $count } { incr index } {
      set buffer [odb::dbInst_create $block $match_master "${short_clock}_match_buffer_$added"]
      $buffer setLocation $chain_x $chain_y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block "${short_clock}_match_net_$added"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $chain_end
      [$buffer findITerm Y] connect $net
      foreach load $loads {
        $load disconnect
        $load connect $net
      }
      set chain_end $net
      incr added
    }
    estimate_parasitics -placement
    set arrival [dict get [register_means $slow] $short_clock]
    set step [expr { ($arrival - $start) / $added }]
    if { $step <= 0 } {
      utl::error FLW 33 "Buffers at the $short_clock port add no delay"
    }
    set count [expr { int(floor(($target - $arrival) / $step + 0.5)) }]
  }
  set means [register_means $slow]
  puts [format "Clock tree: %s delayed by %d buffers to %.1f ps, %s at %.1f ps" $short_clock $added \
    [expr { [dict get $means $short_clock] * 1e12 }] $long_clock [expr { [dict get $means $long_clock] * 1e12 }]]
}

# Find the mean register arrival of each clock
set register_mean [register_means $slow]
dict for {clock mean} $register_mean {
  puts [format "Clock tree: %s registers at %.1f ps mean (%s)" $clock [expr { $mean * 1e12 }] $slow]
}

# Hang the SRAM clock pins on leaves of their own
source $::env(COMMON_FLOW)/sram_clocks.tcl

# Report the SRAM clock arrivals
foreach entry $::sram_clock_pins {
  lassign $entry iterm root_name
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  set clock [lindex [dict keys $arrivals] 0]
  if { $clock eq "" } {
    utl::error FLW 32 "No clock reaches $pin_name"
  }
  set arrival [dict get $arrivals $clock $slow]
  puts [format "Clock tree: %-40s on %-28s %.1f ps, %.1f ps before the registers" $pin_name \
    [[$iterm getNet] getName] [expr { $arrival * 1e12 }] \
    [expr { ([dict get $register_mean $clock] - $arrival) * 1e12 }]]
}

# Repair setup and hold on the built tree
# Hold on page_in is left to the repair after global routing. Placement
# parasitics underrate the page bus wires, which cross half the lane, and
# the hold cells that this repair put on page_in paths took more than their
# setup allowed once routed: in lane run 28's first build, page_in[109]
# passed five of them and missed setup by 88 ps at global route with the
# 580 ps budget. The exception covers this repair alone.
set_false_path -hold -from [get_ports page_in*]
repair_timing_helper
unset_path_exceptions -hold -from [get_ports page_in*]
detailed_placement
global_connect
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
