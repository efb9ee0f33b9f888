# Clock leaves near their sinks

set leaf_reach [expr { $::env(CLOCK_LEAF_REACH) * $dbu }]
set sink_reach [expr { $::env(CLOCK_SINK_REACH) * $dbu }]

# Collect the macro outlines
set leaf_macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend leaf_macro_boxes [$inst getBBox]
  }
}

# Tell whether a tree net drives only clock pins and dummy loads
proc drives_sinks { net } {
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] || [string match clkload* [[$term getInst] getName]] } {
      continue
    }
    if { [[$term getMTerm] getName] ne "CLK" } {
      return 0
    }
  }
  return 1
}

# Move stray clock pins to a nearer leaf of the same tree
# The tree builder's clusters can hold a register far from the rest. In
# lane run 27 two merge unit registers hung on a leaf buffer 70 um south of
# them and saw 114 ps of clock slew at TT. A clock pin farther than the
# reach from its leaf buffer moves to the nearest leaf of its own tree (the
# same clock gate), if that one is within the reach.
set leaves {}
foreach net [$block getNets] {
  if { [regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> tree] && [$net getFirstOutput] ne "NULL" } {
    lassign [[$net getFirstOutput] getAvgXY] found x y
    dict lappend leaves $tree [list $net $x $y]
  }
}
set moved_sinks 0
dict for {tree nets} $leaves {
  foreach entry $nets {
    lassign $entry net x y
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] || [[$term getMTerm] getName] ne "CLK" } {
        continue
      }
      lassign [$term getAvgXY] found sink_x sink_y
      if { abs($sink_x - $x) + abs($sink_y - $y) <= $sink_reach } {
        continue
      }
      set nearest ""
      set nearest_distance $sink_reach
      foreach other $nets {
        lassign $other other_net other_x other_y
        set distance [expr { abs($sink_x - $other_x) + abs($sink_y - $other_y) }]
        if { $distance <= $nearest_distance } {
          set nearest $other_net
          set nearest_distance $distance
        }
      }
      if { $nearest eq "" } {
        puts "Clock tree: [[$term getInst] getName] has no leaf of $tree within $::env(CLOCK_SINK_REACH) um"
        continue
      }
      $term disconnect
      $term connect $nearest
      incr moved_sinks
      puts [format "Clock tree: %s moved from %s to %s, %.1f um away" [[$term getInst] getName] [$net getName] \
        [$nearest getName] [expr { $nearest_distance / double($dbu) }]]
    }
  }
}
puts "Clock tree: $moved_sinks clock pins moved to a nearer leaf"

# Move leaf buffers to their sinks
# The tree builder moves a buffer whose place falls on a macro to the
# macro's edge, away from its sinks. In lane run 27 the ring_clk leaf
# buffers stood at the heap's edges, 36 to 45 um from the centre of their
# registers east of it, and those registers saw up to 66 ps of clock slew
# at TT. A leaf buffer farther than the reach from the centre of its clock
# pins moves to that centre with its dummy loads, unless the centre lies on
# a macro.
set moved_leaves 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]] || ![drives_sinks $net] } {
    continue
  }
  set sum_x 0
  set sum_y 0
  set sinks 0
  set dummies {}
  foreach term [$net getITerms] {
    if { $term eq $driver } {
      continue
    }
    if { [string match clkload* [[$term getInst] getName]] } {
      lappend dummies [$term getInst]
      continue
    }
    lassign [$term getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    incr sinks
  }
  if { $sinks == 0 } {
    continue
  }
  set centre_x [expr { $sum_x / $sinks }]
  set centre_y [expr { $sum_y / $sinks }]
  lassign [$driver getAvgXY] found driver_x driver_y
  if { abs($centre_x - $driver_x) + abs($centre_y - $driver_y) <= $leaf_reach } {
    continue
  }
  set on_macro 0
  foreach box $leaf_macro_boxes {
    if { $centre_x > [$box xMin] && $centre_x < [$box xMax] && $centre_y > [$box yMin] && $centre_y < [$box yMax] } {
      set on_macro 1
    }
  }
  if { $on_macro } {
    continue
  }
  foreach inst [concat [list [$driver getInst]] $dummies] {
    $inst setLocation $centre_x $centre_y
  }
  incr moved_leaves
  puts [format "Clock tree: %s moved %.1f um to the centre of its %d clock pins" [[$driver getInst] getName] \
    [expr { (abs($centre_x - $driver_x) + abs($centre_y - $driver_y)) / double($dbu) }] $sinks]
}
puts "Clock tree: $moved_leaves leaf buffers moved to their clock pins"
