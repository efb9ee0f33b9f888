# Clock tree preparation

# Take the SRAM clock pins off the clock nets before the tree is built.
# The tree builder would put them on a macro tree of their own, clocked
# well before the flops; they are hung on the register tree afterwards.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    if { [[$iterm getMTerm] getName] in {clk rclk wclk} } {
      lappend ::sram_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off the clock nets"

# Estimate clock wires on M5
# The platform's clock estimate (51 ohm/mm per um) is near M2; the tree is
# routed on M4 and M5, so the tree builder's delays use M5.
set_wire_rc -clock -layer M5

# Find the clock gates
# A gate is the driver of a register clock net that is not a buffer. The
# flops and gates it drives form its group.
set block [ord::get_db_block]
set ::clock_gates {}
foreach cell [all_registers -cells] {
  set clock_pin [[sta::sta_to_db_inst $cell] findITerm CLK]
  if { $clock_pin == "NULL" || [$clock_pin getNet] == "NULL" } {
    continue
  }
  set net [$clock_pin getNet]
  foreach term [$net getITerms] {
    if { ![$term isOutputSignal] } {
      continue
    }
    set view [lindex [get_lib_cells -quiet */[[[$term getInst] getMaster] getName]] 0]
    if { $view ne "" && ![$view is_buffer] && ![$view is_inverter] && [$term getInst] ni $::clock_gates } {
      lappend ::clock_gates [$term getInst]
    }
  }
}

proc gate_group { gate } {
  set members {}
  foreach term [$gate getITerms] {
    if { [$term isOutputSignal] && [$term getNet] != "NULL" } {
      foreach load [[$term getNet] getITerms] {
        if { [$load isInputSignal] && ![[[$load getInst] getMaster] isBlock] } {
          lappend members [$load getInst]
        }
      }
    }
  }
  return $members
}

# Keep each gated group on one side of every macro
# The tree builder clusters a group's flops by distance and does not see
# the macros. Horizontal wires can't cross a macro, so a leaf with flops on
# both sides of one is routed around its end. Flops of a group that lie
# beside a macro, on the side where fewer of the group's flops are, are
# moved just past the macro's other edge.
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_boxes [$inst getBBox]
  }
}
set moved 0
foreach gate $::clock_gates {
  set members [gate_group $gate]
  foreach box $macro_boxes {
    set middle [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set beside {west {} east {}}
    set total {west 0 east 0}
    foreach inst $members {
      lassign [$inst getLocation] x y
      set side [expr { $x < $middle ? "west" : "east" }]
      dict incr total $side
      if { $y + [[$inst getMaster] getHeight] > [$box yMin] && $y < [$box yMax] } {
        dict lappend beside $side $inst
      }
    }
    if { [llength [dict get $beside west]] == 0 || [llength [dict get $beside east]] == 0 } {
      continue
    }
    set away [expr { [dict get $total west] < [dict get $total east] ? "west" : "east" }]
    foreach inst [dict get $beside $away] {
      lassign [$inst getLocation] x y
      if { $away eq "west" } {
        $inst setLocation [$box xMax] $y
      } else {
        $inst setLocation [expr { [$box xMin] - [[$inst getMaster] getWidth] }] $y
      }
      incr moved
    }
  }
}

# Place each gate at its group's centre
foreach gate $::clock_gates {
  set members [gate_group $gate]
  if { [llength $members] == 0 } {
    continue
  }
  set x_sum 0
  set y_sum 0
  foreach inst $members {
    lassign [$inst getLocation] x y
    set x_sum [expr { $x_sum + $x }]
    set y_sum [expr { $y_sum + $y }]
  }
  $gate setLocation [expr { $x_sum / [llength $members] }] [expr { $y_sum / [llength $members] }]
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
puts "Clock tree: [llength $::clock_gates] clock gates placed at their groups, $moved flops moved off macro sides"
