# Clock trunk routing guides

# Lift the trunk onto M6 and M7
# Global routing applies one layer range to every clock net, and with M6
# as the lowest clock layer it stopped with GRT-0229 on the spine's
# register trees. With the common range it put the trunk on M3 at minimum
# width, about 4 kohm for each 120 um segment. Only the trunk nets are
# therefore moved: each long guide goes to M7 along the spine or M6 across
# it, and every guide end and pin gets a stack of guides from M2 to M7, so
# the detailed router can reach the wide wires.
set block [ord::get_db_block]
set gcell [lindex [[$block getGCellGrid] getGridX] 1]
set ndr [$block findNonDefaultRule clock_trunk]
set ::stack_layers {M2 M3 M4 M5 M6 M7}

proc add_guide { net layer_name via_name box_list } {
  set key "$layer_name $box_list"
  if { [dict exists $::guide_keys $key] } {
    return [dict get $::guide_keys $key]
  }
  set tech [[ord::get_db] getTech]
  set box [odb::Rect]
  $box init {*}$box_list
  set guide [odb::dbGuide_create $net [$tech findLayer $layer_name] [$tech findLayer $via_name] $box 0]
  dict set ::guide_keys $key $guide
  return $guide
}

proc add_stack { net box_list } {
  set count [llength $::stack_layers]
  for { set index 0 } { $index < $count } { incr index } {
    set layer [lindex $::stack_layers $index]
    set above [lindex $::stack_layers [expr { min($index + 1, $count - 1) }]]
    add_guide $net $layer $above $box_list
  }
}

set lifted 0
set nets 0
foreach net [$block getNets] {
  if { ![regexp {_trunk_\d+$} [$net getName]] } {
    continue
  }
  incr nets
  if { $ndr ne "NULL" && [$net getNonDefaultRule] eq "NULL" } {
    $net setNonDefaultRule $ndr
  }

  # Read the guides and remove them
  set old {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend old [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] [$guide isConnectedToTerm] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    odb::dbGuide_destroy $guide
  }

  # Write the lifted guides and their stacks
  set ::guide_keys [dict create]
  foreach entry $old {
    lassign $entry layer via term box_list
    lassign $box_list x0 y0 x1 y1
    if { $layer eq "M1" } {
      [add_guide $net M1 $via $box_list] setIsConnectedToTerm $term
      add_stack $net $box_list
      continue
    }
    if { $y1 - $y0 > 2 * $gcell } {
      add_guide $net M7 M7 $box_list
      add_stack $net [list $x0 $y0 $x1 [expr { $y0 + $gcell }]]
      add_stack $net [list $x0 [expr { $y1 - $gcell }] $x1 $y1]
      incr lifted
    } elseif { $x1 - $x0 > 2 * $gcell } {
      add_guide $net M6 M6 $box_list
      add_stack $net [list $x0 $y0 [expr { $x0 + $gcell }] $y1]
      add_stack $net [list [expr { $x1 - $gcell }] $y0 $x1 $y1]
      incr lifted
    } else {
      add_stack $net $box_list
    }
  }
}
if { $nets == 0 } {
  utl::error FLW 42 "No clock trunk net was found to lift onto M6 and M7"
}
puts "Clock trunk: $lifted guides of $nets nets lifted onto M6 and M7"

source $::env(COMMON_FLOW)/connect_supplies.tcl
