# Clock tree completion

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read the lane's insertion delay from its views
# Each corner's view comes with the mean clock arrival at the lane's
# registers, in ps, which the lane's port budgets count from.
set corners $::env(CORNERS)
set ::lane_insertion {}
foreach corner $corners {
  set view [lsearch -inline -glob $::env(${corner}_LIB_FILES) *dict_lane*.lib]
  set stream [open [file rootname $view].insertion]
  foreach {lane_pin mean} [read $stream] {
    dict set ::lane_insertion $lane_pin $corner $mean
    puts [format "Lane %s insertion at %s: %.1f ps (%s)" $lane_pin $corner $mean [file tail $view]]
  }
  close $stream
}

# Group the clock pins by tree net
# Each register's clock pin is traced up to the tap or the tree net that it
# hangs from, through the tree builder's buffers and the clock gates.
proc clock_pin_groups {roots} {
  set groups {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
      if { [dict exists $roots [$net getName]] } {
        dict lappend groups [$net getName] $pin
        break
      }
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        break
      }
      set input "NULL"
      foreach candidate [[$driver getInst] getITerms] {
        if { [$candidate isInputSignal] && [$candidate getNet] ne "NULL" } {
          if { $input eq "NULL" || [[$candidate getNet] getSigType] eq "CLOCK" } {
            set input $candidate
          }
        }
      }
      set net [expr { $input eq "NULL" ? "NULL" : [$input getNet] }]
    }
  }
  return $groups
}

# Mean arrival of pins in ps at one corner
# A pin that the clock does not reach at that corner is left out and
# counted; with none reached the mean is empty.
proc mean_arrival {pins clock corner} {
  set sum 0.0
  set count 0
  set missing 0
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if { [dict exists $times $clock $corner] && [string is double -strict [dict get $times $clock $corner]] } {
      set sum [expr { $sum + [dict get $times $clock $corner] }]
      incr count
    } else {
      incr missing
    }
  }
  if { $missing > 0 } {
    puts [format "Clock arrival: %d of %d pins not reached by %s at %s, first %s" $missing [llength $pins] \
      $clock $corner [get_full_name [lindex $pins 0]]]
  }
  return [expr { $count ? 1e12 * $sum / $count : "" }]
}

# Put one delay buffer at the root of a tree net
proc add_delay_buffer {net} {
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  set location [[$driver getInst] getLocation]
  set index [incr ::clock_delay_index]
  set master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
  set inst [odb::dbInst_create $block $master clock_delay_$index]
  set delay_net [odb::dbNet_create $block clock_delay_net_$index]
  $delay_net setSigType CLOCK
  $driver disconnect
  $driver connect $delay_net
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] eq "SIGNAL" } {
      [$inst findITerm [$mterm getName]] connect \
        [expr { [$mterm getIoType] eq "INPUT" ? $delay_net : $net }]
    }
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

# Take back the last delay buffer of a tree net, if it has one
proc remove_delay_buffer {net} {
  set output [$net getFirstOutput]
  set inst [$output getInst]
  if { ![string match clock_delay_* [$inst getName]] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      set delay_net [$iterm getNet]
    }
  }
  set driver [$delay_net getFirstOutput]
  $driver disconnect
  $driver connect $net
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $delay_net
  return 1
}

# Return the input net of a leaf net's buffer, or NULL
proc leaf_input_net { leaf_net } {
  set input_net "NULL"
  foreach candidate [[[$leaf_net getFirstOutput] getInst] getITerms] {
    if { [$candidate isInputSignal] && [$candidate getNet] ne "NULL" } {
      set input_net [$candidate getNet]
    }
  }
  return $input_net
}

# Count the buffers above a tree net, up to the first driver that is not a
# buffer (a clock mux, a clock gate or a port)
proc buffer_depth { net } {
  set depth 0
  while { $depth < 100 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      return $depth
    }
    set net [leaf_input_net $net]
    if { $net eq "NULL" } {
      return $depth
    }
    incr depth
  }
  return $depth
}

# Give a clock pin a leaf buffer of its own beside it
# The new buffer copies the pin's leaf buffer and hangs on a net that feeds
# leaf buffers of the same tree, so the pin keeps its depth in the tree;
# detailed placement legalizes it. Of those nets (tree_leaves lists the
# tree's leaf nets) it takes the one whose driver is a buffer nearest the
# pin, with as many buffers above it as the pin's old leaf input has. In
# run E13 the new leaf of u_distributor/pin_column[5] hung on its old
# leaf's input net, whose driver stood 146 um away; the repeater that the
# long branch then took (below) put the register 50.2 ps after the mean at
# sign-off, against 47.2 ps.
proc add_sink_leaf { leaf_net iterm tree_leaves } {
  set block [ord::get_db_block]
  set leaf [[$leaf_net getFirstOutput] getInst]
  set input_net [leaf_input_net $leaf_net]
  if { $input_net eq "NULL" } {
    utl::error FLW 53 "Clock sinks: leaf buffer [$leaf getName] has no input net"
  }
  lassign [$iterm getAvgXY] found sink_x sink_y
  lassign [[$input_net getFirstOutput] getAvgXY] found x y
  set nearest_distance [expr { abs($sink_x - $x) + abs($sink_y - $y) }]
  set depth [buffer_depth $input_net]
  foreach entry $tree_leaves {
    set candidate [leaf_input_net [lindex $entry 0]]
    if { $candidate eq "NULL" || [$candidate getFirstOutput] eq "NULL"
         || ![string match BUF* [[[[$candidate getFirstOutput] getInst] getMaster] getName]]
         || [buffer_depth $candidate] != $depth } {
      continue
    }
    lassign [[$candidate getFirstOutput] getAvgXY] found x y
    set distance [expr { abs($sink_x - $x) + abs($sink_y - $y) }]
    if { $distance < $nearest_distance } {
      set input_net $candidate
      set nearest_distance $distance
    }
  }
  set index [incr ::clock_sink_leaf_index]
  set master [$leaf getMaster]
  set inst [odb::dbInst_create $block $master clock_sink_leaf_$index]
  set net [odb::dbNet_create $block clock_sink_leaf_net_$index]
  $net setSigType CLOCK
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] eq "SIGNAL" } {
      [$inst findITerm [$mterm getName]] connect \
        [expr { [$mterm getIoType] eq "INPUT" ? $input_net : $net }]
    }
  }
  $iterm disconnect
  $iterm connect $net
  $inst setLocation $sink_x $sink_y
  $inst setPlacementStatus PLACED
  puts [format "Clock sinks: %s hangs on %s, whose driver is %.1f um away" [$inst getName] \
    [$input_net getName] [expr { $nearest_distance / double([$block getDbUnitsPerMicron]) }]]
  return $net
}
set ::clock_sink_leaf_index 0

# Tell whether a tree net drives register clock pins
proc drives_clock_pins { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" } {
      return 1
    }
  }
  return 0
}

# Move clock pins that hang far from their leaf buffer
# The tree builder can leave a single register on a leaf buffer whose other
# sinks are far away. In run E9 the collector's station 0 control register
# hung 95 um from its leaf, with a leaf of its own tree 13 um away, and its
# clock slew at TT was 69 ps against the 60 ps that sign-off allows; the
# flow times no corner at which it would show. Each such pin moves to the
# nearest leaf of the same tree within the reach, before the balance below
# measures the trees. A pin with no such leaf gets one of its own, which
# later pins of the tree nearby share: in run E10 station 3's control
# register had none within 50 um, stayed on a leaf far away, and its clock
# slew at TT was 90.6 ps.
# A tree too small for sink clustering has no leaf buffers, and the last
# level of its H-tree drives the registers itself, so those nets count as
# leaves too. Global routing keeps only the nets above the leaves on the
# clock layers: in run E11 one such net of ring_clk_local_0 ran 110 um from
# the ring reset synchronizer to the ring root on 157 um of M2 and M3, and
# 13 of its 14 clock pins were over the limit at TT, up to 76.5 ps.
set reach [expr { $::env(CLOCK_SINK_REACH) * [$block getDbUnitsPerMicron] }]
set leaves {}
foreach net [$block getNets] {
  if { [regexp {^clknet_(?:leaf_\d+|\d+_\d+__leaf)_(.+)$} [$net getName] -> tree]
       && [$net getFirstOutput] ne "NULL" && [drives_clock_pins $net] } {
    lassign [[$net getFirstOutput] getAvgXY] found x y
    dict lappend leaves $tree [list $net $x $y]
  }
}
set moved 0
set added_leaves 0
dict for {tree nets} $leaves {
  foreach entry $nets {
    lassign $entry net x y
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK" } {
        continue
      }
      lassign [$iterm getAvgXY] found sink_x sink_y
      if { abs($sink_x - $x) + abs($sink_y - $y) <= $reach } {
        continue
      }
      set nearest ""
      set nearest_distance $reach
      foreach other [dict get $leaves $tree] {
        lassign $other other_net other_x other_y
        set distance [expr { abs($sink_x - $other_x) + abs($sink_y - $other_y) }]
        if { $distance <= $nearest_distance } {
          set nearest $other_net
          set nearest_distance $distance
        }
      }
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if { $nearest eq "" } {
        set leaf_net [add_sink_leaf $net $iterm [dict get $leaves $tree]]
        dict lappend leaves $tree [list $leaf_net $sink_x $sink_y]
        incr added_leaves
        puts [format "Clock sinks: %s has no leaf of %s within %s um; new leaf %s beside it" $name $tree \
          $::env(CLOCK_SINK_REACH) [[[$leaf_net getFirstOutput] getInst] getName]]
        continue
      }
      $iterm disconnect
      $iterm connect $nearest
      incr moved
      puts [format "Clock sinks: %s moved from %s to %s, %.1f um away" $name [$net getName] \
        [$nearest getName] [expr { $nearest_distance / double([$block getDbUnitsPerMicron]) }]]
    }
  }
}
puts "Clock sinks: $moved clock pins moved to a nearer leaf, $added_leaves new leaves"

# Put a repeater on long branches of the trees
# The tree builder hung one leaf buffer of row 0's tree (over the pin
# registers at the top of the row) 147 um from its parent in run E10. That
# wire took 74 ps with a 251 ps slew at SS, and the leaf's five port
# registers were clocked 77 ps after the mean. A load of a tree net farther
# than the reach from its driver gets a repeater halfway.
set branch_reach [expr { $::env(CLOCK_BRANCH_REACH) * [$block getDbUnitsPerMicron] }]
set repeater_master [[ord::get_db] findMaster $::env(CLOCK_LOCAL_BUFFER)]
set repeaters 0
foreach net [$block getNets] {
  if { ![string match clknet_* [$net getName]] || [$net getFirstOutput] eq "NULL" } {
    continue
  }
  lassign [[$net getFirstOutput] getAvgXY] found x y
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    lassign [$iterm getAvgXY] found load_x load_y
    if { abs($load_x - $x) + abs($load_y - $y) <= $branch_reach } {
      continue
    }
    incr repeaters
    set inst [odb::dbInst_create $block $repeater_master clock_repeater_$repeaters]
    set branch [odb::dbNet_create $block clock_repeater_net_$repeaters]
    $branch setSigType CLOCK
    $iterm disconnect
    $iterm connect $branch
    foreach mterm [$repeater_master getMTerms] {
      if { [$mterm getSigType] eq "SIGNAL" } {
        [$inst findITerm [$mterm getName]] connect [expr { [$mterm getIoType] eq "INPUT" ? $net : $branch }]
      }
    }
    $inst setLocation [expr { ($x + $load_x) / 2 }] [expr { ($y + $load_y) / 2 }]
    $inst setPlacementStatus PLACED
    puts [format "Clock branches: repeater %s on %s to %s, %.1f um" [$inst getName] [$net getName] \
      [[$iterm getInst] getName] [expr { (abs($load_x - $x) + abs($load_y - $y)) / double([$block getDbUnitsPerMicron]) }]]
  }
}
puts "Clock branches: $repeaters repeaters"
estimate_parasitics -placement

# Find the tree nets and the lane clock pins of their rows
# Each tree net's root buffer stands at its row's tap, at the height of the
# row's two lane clock pins. The lane pins are found by that height, not on
# the root buffer's input net, since the tree builder's repair of the clock
# nets can put a buffer between the tap and the lane pins (E9a: the tap of
# row 2 kept no lane pin).
set roots {}
foreach net [$block getNets] {
  if { [regexp {^(clk|ring_clk)_(local|gates)_\d+$} [$net getName] -> clock] } {
    set root_y [lindex [[[$net getFirstOutput] getInst] getLocation] 1]
    set distances {}
    foreach pin [get_pins u_lane_*/$clock] {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend distances [list [expr { abs($y - $root_y) }] $pin]
    }
    set nearest [lindex [lsort -integer -index 0 $distances] 0 0]
    set lane_pins {}
    foreach entry $distances {
      if { [lindex $entry 0] - $nearest <= $::env(CLOCK_ROW_PIN_SPREAD) * [$block getDbUnitsPerMicron] } {
        lappend lane_pins [lindex $entry 1]
      }
    }
    dict set roots [$net getName] [list $clock $lane_pins]
    puts [format "Clock balance: tree %s balanced against %s" [$net getName] \
      [join [lmap pin $lane_pins { get_full_name $pin }] ", "]]
  }
}

# Balance each tree against its row's lanes
# The spine's registers must see their clock one lane insertion after the
# lane pins of their row. The deficit is made up by delay buffers at the
# root of each tree net, counted at the slow corner: a first buffer
# measures the step, then the rest follow, and later passes trim by one
# buffer either way. The last pass only measures, and a tree left beyond
# the tolerance stops the stage.
source /opt/signoff/sdc.tcl
set ::clock_delay_index 0
set corner [lindex $corners 0]
set steps {}
set last_pass 5
for {set pass 0} {$pass <= $last_pass} {incr pass} {
  sta::worst_slack_cmd max
  set groups [clock_pin_groups $roots]
  set added 0
  set errors {}
  dict for {name root} $roots {
    if { ![dict exists $groups $name] } {
      continue
    }
    lassign $root clock lane_pins
    set lane_mean [mean_arrival $lane_pins $clock $corner]
    set mean [mean_arrival [dict get $groups $name] $clock $corner]
    if { $lane_mean eq "" || $mean eq "" } {
      utl::error FLW 51 [format "Clock balance: tree %s of %s has no arrival at %s (%d lane pins, %d sinks)" \
        $name $clock $corner [llength $lane_pins] [llength [dict get $groups $name]]]
    }
    set target [expr { $lane_mean + [dict get $::lane_insertion $clock $corner] }]
    set deficit [expr { $target - $mean }]
    puts [format "Clock balance pass %d: %s, %d sinks at %.1f ps, target %.1f ps, deficit %.1f ps" $pass $name \
      [llength [dict get $groups $name]] $mean $target $deficit]
    dict set errors $name $deficit
    if { $pass == $last_pass } {
      continue
    }

    # Measure the step of the buffers added in the last pass
    if { [dict exists $steps $name] && [dict get $steps $name count] > 0 } {
      set last [dict get $steps $name last]
      dict set steps $name unit [expr { max(1.0, ($last - $deficit) / [dict get $steps $name count]) }]
    }
    set count 0
    if { ![dict exists $steps $name unit] } {
      set count [expr { $deficit > 0 ? 1 : 0 }]
    } else {
      set count [expr { int(round($deficit / [dict get $steps $name unit])) }]
    }
    for {set i 0} {$i < $count} {incr i} {
      add_delay_buffer [$block findNet $name]
    }
    if { $count < 0 } {
      set count [expr { [remove_delay_buffer [$block findNet $name]] ? -1 : 0 }]
    }
    dict set steps $name last $deficit
    dict set steps $name count $count
    incr added [expr { abs($count) }]
  }
  if { $added == 0 } {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "Clock balance: $::clock_delay_index delay buffers"

# Check the balance
set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
set unbalanced 0
dict for {name deficit} $errors {
  if { abs($deficit) > $tolerance } {
    puts [format "Clock balance: %s left %.1f ps from its target, beyond %.1f ps" $name $deficit $tolerance]
    incr unbalanced
  }
}
if { $unbalanced > 0 } {
  utl::error FLW 41 "$unbalanced clock trees are not balanced to their lanes within $tolerance ps"
}
puts "Clock balance: every tree within $tolerance ps of its target"

# Lift the repeater of a lone clock pin's leaf one level where that is nearer
# A lone clock pin's new leaf hangs at its old leaf's depth, and a repeater
# halfway along a long branch to it then adds one buffer. In E13 that put
# u_distributor/pin_column[5] 50.2 ps after the mean of the port registers
# at sign-off (limit 47.2 ps), through a repeater of 66.6 ps. Each such
# repeater is tried on the net one level above its own, placed halfway from
# that net's driver, so that the pin passes as many buffers as the rest of
# its tree, and the place whose arrival is nearer the tree's mean at the
# slow corner is kept.
proc place_between { inst net iterm } {
  lassign [[$net getFirstOutput] getAvgXY] found x y
  lassign [$iterm getAvgXY] found load_x load_y
  $inst setLocation [expr { ($x + $load_x) / 2 }] [expr { ($y + $load_y) / 2 }]
}
sta::worst_slack_cmd max
set groups [clock_pin_groups $roots]
set lifted 0
foreach inst [$block getInsts] {
  if { ![string match clock_repeater_* [$inst getName]] } {
    continue
  }
  set input_iterm ""
  set output_net "NULL"
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      set input_iterm $iterm
    } elseif { [$iterm isOutputSignal] } {
      set output_net [$iterm getNet]
    }
  }
  if { $input_iterm eq "" || $output_net eq "NULL" } {
    continue
  }
  set leaf_iterm ""
  foreach iterm [$output_net getITerms] {
    if { [$iterm isInputSignal] && [string match clock_sink_leaf_* [[$iterm getInst] getName]] } {
      set leaf_iterm $iterm
    }
  }
  if { $leaf_iterm eq "" } {
    continue
  }
  set leaf_net "NULL"
  foreach iterm [[$leaf_iterm getInst] getITerms] {
    if { [$iterm isOutputSignal] } {
      set leaf_net [$iterm getNet]
    }
  }
  set pins {}
  set tree ""
  dict for {name group} $groups {
    foreach pin $group {
      if { [[sta::sta_to_db_pin $pin] getNet] eq $leaf_net } {
        lappend pins $pin
        set tree $name
      }
    }
  }
  set net [$input_iterm getNet]
  set upper [leaf_input_net $net]
  if { $tree eq "" || $upper eq "NULL" || [$upper getFirstOutput] eq "NULL"
       || ![string match BUF* [[[[$net getFirstOutput] getInst] getMaster] getName]] } {
    puts "Clock branches: [$inst getName] has no tree or no net above its own to try"
    continue
  }
  set clock [lindex [dict get $roots $tree] 0]
  set mean [mean_arrival [dict get $groups $tree] $clock $corner]
  set before [expr { [mean_arrival $pins $clock $corner] - $mean }]
  set location [$inst getLocation]
  $input_iterm disconnect
  $input_iterm connect $upper
  place_between $inst $upper $leaf_iterm
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set after [expr { [mean_arrival $pins $clock $corner] - $mean }]
  if { abs($after) < abs($before) } {
    incr lifted
    puts [format "Clock branches: %s lifted from %s to %s, its pins from %+.1f to %+.1f ps of %s's mean" \
      [$inst getName] [$net getName] [$upper getName] $before $after $tree]
  } else {
    $input_iterm disconnect
    $input_iterm connect $net
    $inst setLocation {*}$location
    estimate_parasitics -placement
    puts [format "Clock branches: %s kept on %s, its pins %+.1f ps of %s's mean (%+.1f one level up)" \
      [$inst getName] [$net getName] $before $tree $after]
  }
}
puts "Clock branches: $lifted repeaters lifted one level"

# Time the built tree
# Port budgets follow the tree's mean arrival, so the SDC is read again
# with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold on the built tree
# Each input port's hold check spans the spine's tree on one side and none
# on the other, and takes several delay cells. The kit's hold buffers
# (HB1xp67 to HB4xp67), barred from mapping with the other weak cells, are
# allowed here, and the buffer count may reach 60% of the cells.
if { ![info exists ::env(CLOCK_SKIP_REPAIR)] } {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing_helper -max_buffer_percent 60
}
detailed_placement
global_connect
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
