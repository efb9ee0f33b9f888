# Scan chain stitching

# SCAN_CHAINS pairs each chain's port bit with the clock whose tree it
# follows, so no chain crosses between trees and no lockup latch is needed.
# The chain's two ends are kept off the synchronizer stages, whose first
# flop would otherwise take scan_in or drive scan_out across a clock domain.
source $::env(COMMON_FLOW)/setup.tcl
open_stage $::env(STITCH_INPUT)
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set band_height [expr { 8 * 0.270 }]

proc is_synchronizer { inst } {
  foreach pattern $::env(SCAN_SYNC_PATTERNS) {
    if { [string match $pattern [$inst getName]] } {
      return 1
    }
  }
  return 0
}

# Return the instance that gates a flop's clock, or an empty string
proc clock_gate_of { inst } {
  set net [[$inst findITerm CLK] getNet]
  if { $net == "NULL" } {
    return ""
  }
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] && [string match ICG* [[[$term getInst] getMaster] getName]] } {
      return [[$term getInst] getName]
    }
  }
  return ""
}

# Return the sort key of a location: leg, step, position along the band
proc chain_key { x y } {
  set band [expr { $y / $::band_dbu }]
  if { $::on_side_edge } {
    set leg [expr { $band <= $::pin_band ? 0 : 1 }]
    set step [expr { -$band }]
  } else {
    set leg [expr { $x <= [$::pin_box xMin] ? 0 : 1 }]
    set step [expr { $leg == 0 ? $band : -$band }]
  }
  set along [expr { $band % 2 == 0 ? $x : -$x }]
  return [list $leg $step $along]
}

# Order a group's flops band by band, west to east and back
proc serpentine { members } {
  set keyed {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set band [expr { $y / $::band_dbu }]
    lappend keyed [list $band [expr { $band % 2 == 0 ? $x : -$x }] [$inst getName] $inst]
  }
  set keyed [lsort -index 2 $keyed]
  set keyed [lsort -index 1 -integer $keyed]
  set keyed [lsort -index 0 -integer $keyed]
  return [lmap item $keyed { lindex $item 3 }]
}

# Collect flops of each tree
set chained [dict create]
set chains {}
foreach {bit clock} $::env(SCAN_CHAINS) {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    if { [dict exists $chained [$inst getName]] } {
      utl::error FLW 20 "Flop [$inst getName] is clocked by $clock and [dict get $chained [$inst getName]]"
    }
    dict set chained [$inst getName] $clock
    lappend flops $inst
  }
  if { [llength $flops] < 2 } {
    utl::error FLW 21 "Chain $bit has [llength $flops] flops on $clock"
  }
  lappend chains $bit $clock $flops
}

# Check every scan flop is on a chain
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]] } {
    utl::error FLW 22 "Scan flop [$inst getName] is on no chain clock"
  }
}

# Order and stitch each chain
# The chain leaves its ports along one half of the block and comes back
# along the other half, so that both ends lie near the ports. Ports on a
# west or east edge split the block into a south and a north half: the
# chain runs from the ports' band to the south edge, jumps to the north edge
# and comes back down. Ports on the south edge split it into a west and an
# east half: the chain runs north along the west half and back south along
# the east half. Within a band of rows it runs west to east and back.
set dbu [$block getDbUnitsPerMicron]
set band_dbu [expr { int($band_height * $dbu) }]
set die [$block getDieArea]
set order_file [open $::env(STITCH_ORDER) w]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach {bit clock flops} $chains {
  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    utl::error FLW 24 "Scan ports of chain $bit not found"
  }
  set pin_box [[lindex [$scan_in getBPins] 0] getBBox]
  set pin_band [expr { [$pin_box yMin] / $band_dbu }]
  set on_side_edge [expr { [$pin_box xMin] <= [$die xMin] || [$pin_box xMax] >= [$die xMax] }]
  if { !$on_side_edge && [$pin_box yMin] > [$die yMin] } {
    utl::error FLW 25 "Scan port scan_in\[$bit\] is on neither a side edge nor the south edge"
  }

  # Gather the flops behind each clock gate into one group
  # Neighbours on one gated branch share their clock, so hold holds on
  # their scan hops. A group is ordered at its centre, and it enters and
  # leaves the chain once.
  set groups [dict create]
  foreach inst $flops {
    set gate [clock_gate_of $inst]
    dict lappend groups [expr { $gate eq "" ? "flop:[$inst getName]" : "gate:$gate" }] $inst
  }
  set keyed {}
  dict for {group members} $groups {
    set x_sum 0
    set y_sum 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set x_sum [expr { $x_sum + $x }]
      set y_sum [expr { $y_sum + $y }]
    }
    set x [expr { $x_sum / [llength $members] }]
    set y [expr { $y_sum / [llength $members] }]
    lappend keyed [concat [chain_key $x $y] [list $group [serpentine $members]]]
  }

  # Sort by leg, band, position along the band, then name (lsort is stable)
  set ordered [lsort -index 3 $keyed]
  set ordered [lsort -index 2 -integer $ordered]
  set ordered [lsort -index 1 -integer $ordered]
  set ordered [lsort -index 0 -integer $ordered]
  set ordered [concat {*}[lmap item $ordered { lindex $item 4 }]]

  # Move synchronizer flops away from both ends
  set plain {}
  foreach inst $ordered {
    if { ![is_synchronizer $inst] } {
      lappend plain $inst
    }
  }
  if { [llength $plain] < 2 } {
    utl::error FLW 23 "Chain $bit has fewer than two flops outside synchronizers"
  }
  foreach end {first last} {
    set index [expr { $end eq "first" ? 0 : [llength $ordered] - 1 }]
    set inst [lindex $ordered $index]
    if { [is_synchronizer $inst] } {
      set substitute [expr { $end eq "first" ? [lindex $plain 0] : [lindex $plain end] }]
      set ordered [lsearch -all -inline -not -exact $ordered $substitute]
      if { $end eq "first" } {
        set ordered [linsert $ordered 0 $substitute]
      } else {
        lappend ordered $substitute
      }
    }
  }

  # Connect scan input port, flop to flop, scan output port
  set previous [$scan_in getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block "scan_in\[$bit\]"]
    $scan_in connect $previous
  }
  foreach inst $ordered {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $order_file "$bit $clock [$inst getName]"
  }

  # Replace the tie on scan_out with the last flop's output
  # A tie cell shared by both scan outputs goes with the second.
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if { $tie_net != "NULL" && [llength [$tie_net getBTerms]] == 0 } {
    set terms [$tie_net getITerms]
    if { [llength $terms] == 1 && [string match TIE* [[[[lindex $terms 0] getInst] getMaster] getName]] } {
      odb::dbInst_destroy [[lindex $terms 0] getInst]
    }
    if { [llength [$tie_net getITerms]] == 0 } {
      odb::dbNet_destroy $tie_net
    }
  }

  # Drive scan_out through a buffer at the port
  # The last flop's output also feeds its own logic, and a port must not
  # meet logic directly.
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$bit"]
  set out_net [odb::dbNet_create $block "scan_out_net_$bit"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $scan_out connect $out_net
  set out_box [[lindex [$scan_out getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set buffer_x [expr { min(max([$out_box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth]) }]
  set buffer_y [expr { min(max([$out_box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight]) }]
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  puts "Chain $bit ($clock): [llength $ordered] flops, [[lindex $ordered 0] getName] to [[lindex $ordered end] getName]"
}
close $order_file

# Remove loop nets left by the swap
set removed 0
foreach net [$block getNets] {
  if { [string match *_scan_loop [$net getName]] && [llength [$net getITerms]] == 1 } {
    set iterm [lindex [$net getITerms] 0]
    if { [[$iterm getMTerm] getName] eq "QN" } {
      $iterm disconnect
      odb::dbNet_destroy $net
      incr removed
    }
  }
}
puts "Scan stitch: [dict size $chained] flops on [expr { [llength $chains] / 3 }] chains, $removed loop nets removed"

# Legalize and connect the scan output buffers
detailed_placement
check_placement
global_connect

write_db $::env(STITCH_OUTPUT)
