# Clock trunks up the spine

# Estimate clock wires on M5
# The tree builder's own levels are routed on M4 to M7, and the trunk on
# wide M6 and M7, so M5 errs on the slow side for both.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_segment [expr { round($::env(CLOCK_TRUNK_SEGMENT) * $dbu) }]
set ::clock_trunk_nets {}
set ::clock_tree_roots {}
set ::clock_taps {}

proc add_clock_buffer {name master_name x y input_net output_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    set net [expr { [$mterm getIoType] eq "INPUT" ? $input_net : $output_net }]
    [$inst findITerm [$mterm getName]] connect $net
  }
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Build one branch of a trunk
# A branch runs from y_from to y_to at the spine's centre, with a repeater
# wherever the wire would pass the segment length, and ends on the net
# that it returns.
proc add_trunk_branch {prefix master_name x y_from y_to input_net} {
  set steps [expr { max(1, int(ceil(abs($y_to - $y_from) / double($::clock_segment)))) }]
  set net $input_net
  for {set step 1} {$step <= $steps} {incr step} {
    set y [expr { $y_from + ($y_to - $y_from) * ($step - 1) / $steps }]
    set index [llength $::clock_trunk_nets]
    set output_net [add_clock_net ${prefix}_trunk_$index]
    add_clock_buffer ${prefix}_trunk_buffer_$index $master_name $x $y $net $output_net
    lappend ::clock_trunk_nets $output_net
    set net $output_net
  }
  return $net
}

# Split the rows in halves down to one row
# The halves of every split are mirrored about the split, so each row's tap
# is reached through the same buffers and the same lengths of wire. The
# last buffer sits at the row's height, between its two lane pins.
proc add_trunk_split {prefix master_name x y rows input_net} {
  if { [llength $rows] == 1 } {
    set net [add_trunk_branch $prefix $master_name $x $y [lindex $rows 0] $input_net]
    dict set ::clock_taps $prefix [lindex $rows 0] $net
    return
  }
  set half [expr { [llength $rows] / 2 }]
  foreach part [list [lrange $rows 0 $half-1] [lrange $rows $half end]] {
    set centre [expr { [tcl::mathop::+ {*}$part] / [llength $part] }]
    set net [add_trunk_branch $prefix $master_name $x $y $centre $input_net]
    add_trunk_split $prefix $master_name $x $centre $part $net
  }
}

# Build each tree from its clock mux
# The root net is the one on the lanes' clock pin. Its lane pins are
# grouped in rows, one east and one west lane to a row, and every other
# sink joins the tap of the nearest row.
foreach {lane_pin master_name} [list clk $::env(CLOCK_TRUNK_BUFFER) ring_clk $::env(CLOCK_RING_BUFFER)] {
  set lane_pins {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend lane_pins [$inst findITerm $lane_pin]
    }
  }
  set root [[lindex $lane_pins 0] getNet]
  set driver [$root getFirstOutput]
  lassign [$driver getAvgXY] found driver_x driver_y

  # Find the rows and the spine's centre
  set rows {}
  set x_sum 0
  foreach iterm $lane_pins {
    lassign [$iterm getAvgXY] found x y
    dict lappend rows $y $iterm
    incr x_sum $x
  }
  set x_centre [expr { $x_sum / [llength $lane_pins] }]
  set heights [lsort -integer [dict keys $rows]]
  puts [format "Clock %s: root net %s, %d lane pins in %d rows, spine centre at %.3f um" $lane_pin \
    [$root getName] [llength $lane_pins] [llength $heights] [expr { $x_centre / double($dbu) }]]

  # Take the sinks off the root net
  set sinks {}
  foreach iterm [$root getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    $iterm disconnect
    if { [lsearch -exact $lane_pins $iterm] < 0 } {
      lappend sinks $iterm
    }
  }

  # Run the trunk to the rows' centre and split it
  set prefix $lane_pin
  set centre [expr { [tcl::mathop::+ {*}$heights] / [llength $heights] }]
  set net [add_trunk_branch $prefix $master_name $x_centre $driver_y $centre $root]
  add_trunk_split $prefix $master_name $x_centre $centre $heights $net

  # Connect the lane pins to the taps
  foreach y $heights {
    foreach iterm [dict get $rows $y] {
      $iterm connect [dict get $::clock_taps $prefix $y]
    }
  }

  # Hang the spine's sinks from the taps
  # Registers and clock gates get separate trees, so that the gated
  # branches can be balanced against the free ones afterwards.
  set groups {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set nearest [lindex [lsort -integer -command [list apply {{y a b} {
      expr { abs($a - $y) - abs($b - $y) }
    }} $y] $heights] 0]
    set kind [expr { [string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gates" : "local" }]
    dict lappend groups [list $nearest $kind] $iterm
  }
  dict for {key iterms} $groups {
    lassign $key y kind
    set row [lsearch -exact $heights $y]
    set tree_net [add_clock_net ${prefix}_${kind}_$row]
    add_clock_buffer ${prefix}_${kind}_buffer_$row $::env(CLOCK_LOCAL_BUFFER) $x_centre $y \
      [dict get $::clock_taps $prefix $y] $tree_net
    foreach iterm $iterms {
      $iterm connect $tree_net
    }
    lappend ::clock_tree_roots $tree_net
    puts [format "Clock %s: tap %d at %.3f um takes %d %s sinks" $lane_pin $row \
      [expr { $y / double($dbu) }] [llength $iterms] $kind]

    # List the gated nets below the clock gates
    if { $kind eq "gates" } {
      foreach iterm $iterms {
        foreach gate_iterm [[$iterm getInst] getITerms] {
          if { [$gate_iterm isOutputSignal] && [$gate_iterm getNet] ne "NULL" } {
            lappend ::clock_tree_roots [$gate_iterm getNet]
          }
        }
      }
    }
  }
}

# Give the trunk wide wires
create_ndr -name clock_trunk -width "M6:M7 $::env(CLOCK_TRUNK_WIDTH)" -spacing "M6:M7 $::env(CLOCK_TRUNK_SPACING)"
foreach net $::clock_trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "Clock trunks: [llength $::clock_trunk_nets] buffers, [llength $::clock_tree_roots] nets for the tree builder"

# Build trees only below the taps
# The tree builder would buffer the trunk again if it were not told which
# nets to build.
set tree_names [lmap net $::clock_tree_roots { $net getName }]
set ::env(CTS_ARGS) [list -clk_nets [join $tree_names] -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST)]
