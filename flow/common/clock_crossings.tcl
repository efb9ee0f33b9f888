# Clock loads across a macro

source $::env(COMMON_FLOW)/buffer_loads.tcl

# Collect the macro outlines
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_boxes [$inst getBBox]
  }
}

# Tell whether a horizontal wire at y from x1 to x2 crosses a macro
proc crosses_macro { boxes x1 x2 y } {
  set low [expr { min($x1, $x2) }]
  set high [expr { max($x1, $x2) }]
  foreach box $boxes {
    if { $y > [$box yMin] && $y < [$box yMax] && $high > [$box xMin] && $low < [$box xMax] } {
      return 1
    }
  }
  return 0
}

# Split each tree net whose loads lie across a macro from its driver
# A tree buffer on one side of a macro column can drive loads on the other
# side. No lane layer crosses a macro east to west (the macros block M1 to
# M4, and M6 is the top's), so such a wire goes round the column's end. In
# lane run 24, clknet_4_8_0_clk_regs was driven east of the heap and reached
# seven leaf buffers west of it with about 430 ps of slew at SS after global
# routing. The loads across a macro get a buffer of the driver's cell of
# their own, placed among them, so that a single wire makes the detour.
# A load counts as across when both L-shaped routes from the driver cross a
# macro in their horizontal leg.
#
# The new buffer is a copy of the driver on the driver's own input net, so
# the loads keep their depth in the tree. Hung below the driver, it made
# the output queue's branch one stage deeper in lane run 27, and its port
# registers were clocked up to 53.8 ps after the mean at SS.
set split_nets 0
set moved_loads 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [net_output_term $net]
  if { $driver eq "" || ![string match clkbuf* [[$driver getInst] getName]] } {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set across {}
  foreach term [$net getITerms] {
    if { $term eq $driver } {
      continue
    }
    lassign [[$term getInst] getLocation] load_x load_y
    if { [crosses_macro $macro_boxes $driver_x $load_x $driver_y]
      && [crosses_macro $macro_boxes $driver_x $load_x $load_y] } {
      lappend across $term
    }
  }
  if { [llength $across] == 0 } {
    continue
  }

  # Find the loads' centre
  set sum_x 0
  set sum_y 0
  foreach term $across {
    lassign [[$term getInst] getLocation] load_x load_y
    incr sum_x $load_x
    incr sum_y $load_y
  }
  set centre_x [expr { $sum_x / [llength $across] }]
  set centre_y [expr { $sum_y / [llength $across] }]

  # Move a driver whose loads are all across
  if { [llength $across] == [llength [$net getITerms]] - 1 } {
    [$driver getInst] setLocation $centre_x $centre_y
    incr moved_loads [llength $across]
    puts "Clock tree: [[$driver getInst] getName] moved across a macro to its [llength $across] loads"
    continue
  }

  # Copy the driver for the loads across
  set input_net ""
  foreach term [[$driver getInst] getITerms] {
    if { [$term isInputSignal] && [$term getNet] ne "NULL" } {
      set input_net [$term getNet]
    }
  }
  if { $input_net eq "" } {
    continue
  }
  set name "[$net getName]_across"
  buffer_loads $input_net $across [[$driver getInst] getMaster] $name $centre_x $centre_y
  incr split_nets
  incr moved_loads [llength $across]
  puts "Clock tree: [llength $across] loads of [$net getName] across a macro moved to $name"
}
puts "Clock tree: $split_nets nets split, $moved_loads loads moved across macros"
