# SRAM clock leaves

# Hang the SRAM clock pins on leaves of their own, about 50 ps early
# A flop feeding an SRAM input has about 29 ps of clock-to-output at the fast
# corner, against the macros' 50 ps hold. Each SRAM clock pin gets a buffer
# of its own beside it. Buffers that lie within SRAM_CLOCK_LEAF_SPAN of each
# other share a leaf buffer, and the leaf's input goes to the tree net whose
# arrival at its loads plus the leaf's delay to its SRAM clock pins lies
# nearest 50 ps before the registers' mean, among the nets with a pin within
# SRAM_CLOCK_LEAF_REACH of the group and not across a macro from it (as in
# clock_crossings.tcl). The leaf stands at that pin, so the tree net takes
# one more pin and the leaf drives the wire to its group. The
# delay is first taken as 80 ps (each SRAM buffer drives a 25 fF clock pin),
# then measured for each leaf, and the choice is made twice more.
#
# In lane run 28 the tree nets were gathered through the tree builder's
# clkbuf cells only, which never reach the register tree behind its delay
# buffers, so the choice lay among the five nets that feed the clock gates.
# Twelve SRAM buffers went onto clknet_leaf_6_clk, 84 by 145 um, whose routed
# wire (102 fF) gave up to 0.461 ns of slew at SS, and whose load moved the
# merge gate that the balance had placed. The tree nets are now gathered
# through every buffer, and a net that leads to a clock gate is left out.
set early 50e-12
set reach [expr { $::env(SRAM_CLOCK_LEAF_REACH) * $dbu }]
set span_limit [expr { $::env(SRAM_CLOCK_LEAF_SPAN) * $dbu }]
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set leaf_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_LEAF_BUFFER)]

proc pin_arrival { pin_name clock corner } {
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  if { ![dict exists $arrivals $clock $corner] } {
    return ""
  }
  return [dict get $arrivals $clock $corner]
}

proc group_span { insts } {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
}

# Place a buffer beside each pin
set root_buffers {}
foreach entry $::sram_clock_pins {
  lassign $entry iterm root_name
  lassign [$iterm getAvgXY] found x y
  set buffer_name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_buffer"
  set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
  set macro_box [[$iterm getInst] getBBox]
  if { $x > ([$macro_box xMin] + [$macro_box xMax]) / 2 } {
    $buffer setLocation [$macro_box xMax] $y
  } else {
    $buffer setLocation [expr { [$macro_box xMin] - [$buffer_master getWidth] }] $y
  }
  $buffer setPlacementStatus PLACED
  set early_net [odb::dbNet_create $block "${buffer_name}_clk"]
  $early_net setSigType CLOCK
  [$buffer findITerm Y] connect $early_net
  $iterm connect $early_net
  dict lappend root_buffers $root_name $buffer
}

# Group the buffers of each root net, closest pairs first
set groups {}
dict for {root_name buffers} $root_buffers {
  set root_groups [lmap buffer $buffers { list $buffer }]
  while { [llength $root_groups] > 1 } {
    set best ""
    set best_span $span_limit
    for { set first 0 } { $first < [llength $root_groups] } { incr first } {
      for { set second [expr { $first + 1 }] } { $second < [llength $root_groups] } { incr second } {
        set span [group_span [concat [lindex $root_groups $first] [lindex $root_groups $second]]]
        if { $span <= $best_span } {
          set best [list $first $second]
          set best_span $span
        }
      }
    }
    if { $best eq "" } {
      break
    }
    lassign $best first second
    set merged [concat [lindex $root_groups $first] [lindex $root_groups $second]]
    set root_groups [lreplace [lreplace $root_groups $second $second] $first $first $merged]
  }
  foreach group $root_groups {
    lappend groups [list $root_name $group]
  }
}

# Give each group a leaf buffer
set leaves {}
set index 0
foreach entry $groups {
  lassign $entry root_name group
  set sum_x 0
  set sum_y 0
  foreach buffer $group {
    lassign [$buffer getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre [list [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]]
  set leaf [odb::dbInst_create $block $leaf_master "sram_clock_leaf_$index"]
  $leaf setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block "sram_clock_leaf_${index}_clk"]
  $leaf_net setSigType CLOCK
  [$leaf findITerm Y] connect $leaf_net
  set pin_names {}
  foreach buffer $group {
    [$buffer findITerm A] connect $leaf_net
    foreach term [[[$buffer findITerm Y] getNet] getITerms] {
      if { [$term isInputSignal] } {
        lappend pin_names "[[$term getInst] getName]/[[$term getMTerm] getName]"
      }
    }
  }
  lappend leaves [list $leaf $root_name $pin_names $group $centre]
  incr index
}

# Find the nets that lead to a clock gate
set gate_feeds {}
foreach gate $::clock_gates {
  set net [[$gate findITerm CLK] getNet]
  while { $net ne "NULL" && ![dict exists $gate_feeds [$net getName]] } {
    dict set gate_feeds [$net getName] 1
    set driver [net_output_term $net]
    if { $driver eq "" } {
      break
    }
    set input [[$driver getInst] findITerm A]
    if { $input eq "NULL" } {
      set input [[$driver getInst] findITerm CLK]
    }
    set net [expr { $input eq "NULL" ? "NULL" : [$input getNet] }]
  }
}

# Note each tree net's arrival at its loads and its pins' places
sta::worst_slack_cmd max
set tree_nets {}
foreach root_name [dict keys $root_buffers] {
  foreach net [buffered_nets [$block findNet $root_name]] {
    if { [net_output_term $net] eq "" || [dict exists $gate_feeds [$net getName]] } {
      continue
    }
    set places {}
    set arrivals {}
    set clock ""
    foreach term [$net getITerms] {
      lappend places [lrange [$term getAvgXY] 1 2]
      if { ![$term isInputSignal] } {
        continue
      }
      set pin [lindex [[get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"] vertices] 0]
      set pin_arrivals [::clock_arrival::at_vertex $pin rise]
      set clock [lindex [dict keys $pin_arrivals] 0]
      if { $clock ne "" && [dict exists $pin_arrivals $clock $slow] } {
        lappend arrivals [dict get $pin_arrivals $clock $slow]
      }
    }
    if { [llength $arrivals] > 0 } {
      dict lappend tree_nets $root_name [list $net $clock [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }] $places]
    }
  }
}

# Note each leaf's candidates with their arrival and nearest pin
set hung {}
foreach entry $leaves {
  lassign $entry leaf root_name pin_names group centre
  lassign $centre x y
  set near {}
  set far {}
  set clock ""
  if { [dict exists $tree_nets $root_name] } {
    foreach tree_net [dict get $tree_nets $root_name] {
      lassign $tree_net net clock arrival places
      set nearest [lindex [lsort -integer -index 0 [lmap place $places {
        lassign $place place_x place_y
        list [expr { abs($place_x - $x) + abs($place_y - $y) }] $place_x $place_y
      }]] 0]
      lassign $nearest distance place_x place_y
      set across [expr { [crosses_macro $macro_boxes $place_x $x $place_y] && [crosses_macro $macro_boxes $place_x $x $y] }]
      if { $distance <= $reach && !$across } {
        lappend near [list $arrival $net $nearest]
      } else {
        lappend far [list $arrival $net $nearest]
      }
    }
  }
  set candidates [expr { [llength $near] > 0 ? $near : $far }]
  if { [llength $candidates] == 0 } {
    utl::error FLW 30 "No clock tree net found for [$leaf getName]"
  }
  set target [expr { [dict get $register_mean $clock] - $early }]
  lappend hung [list $leaf $pin_names $clock $target $candidates 80e-12 "" $group]
}

# Connect a leaf to a candidate net, at the net's nearest pin
proc tap_leaf { leaf candidate } {
  lassign $candidate arrival net nearest
  $leaf setLocation [lindex $nearest 1] [lindex $nearest 2]
  set leaf_input [$leaf findITerm A]
  if { [$leaf_input getNet] != "NULL" } {
    $leaf_input disconnect
  }
  $leaf_input connect $net
}

# Choose the tree net, measure the leaf's delay to the SRAMs, and choose again
# The delay depends on the tap's distance, so a choice made with another
# tap's delay can be worse than the one before it. The choice whose SRAM
# arrivals measured nearest the target is kept.
foreach pass {first second third} {
  set chosen {}
  foreach item $hung {
    lassign $item leaf pin_names clock target candidates delay
    set best ""
    set best_error 1.0
    foreach candidate $candidates {
      set error [expr { abs([lindex $candidate 0] + $delay - $target) }]
      if { $error < $best_error } {
        set best $candidate
        set best_error $error
      }
    }
    tap_leaf $leaf $best
    lappend chosen [list $item $best]
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set hung [lmap entry $chosen {
    lassign $entry item best
    lassign $item leaf pin_names clock target candidates delay kept
    set arrivals [lmap pin_name $pin_names { pin_arrival $pin_name $clock $slow }]
    set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
    set leaf_arrival [pin_arrival "[$leaf getName]/A" $clock $slow]
    set error [expr { abs($mean - $target) }]
    if { $kept eq "" || $error < [lindex $kept 0] } {
      set kept [list $error $best [expr { $mean - $leaf_arrival }]]
    }
    lreplace $item 5 6 [expr { $mean - $leaf_arrival }] $kept
  }]
}

# Keep each leaf's best choice
foreach item $hung {
  lassign $item leaf pin_names clock target candidates delay kept
  tap_leaf $leaf [lindex $kept 1]
}
estimate_parasitics -placement
sta::worst_slack_cmd max

# Report the SRAM clock leaves
foreach item $hung {
  lassign $item leaf pin_names clock target candidates delay kept group
  lassign $kept error candidate delay
  lassign $candidate arrival net nearest
  puts [format "Clock tree: %s drives %d SRAM buffers over %.1f um from %.1f um away, on %s, %.1f ps from its input to the SRAMs" \
    [$leaf getName] [llength $group] [expr { [group_span $group] / double($dbu) }] \
    [expr { [lindex $nearest 0] / double($dbu) }] [$net getName] [expr { $delay * 1e12 }]]
}
