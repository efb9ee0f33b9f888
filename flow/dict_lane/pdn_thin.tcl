# Lane power grid: thin the via stacks under the macro columns' wide straps

# pdngen joins every M5 strap to every rail that it crosses with an M2 to M5
# via stack. Under the wide strap pairs over the macro columns these stacks
# stand 1.344 um apart in every row, and their M2, M3 and M4 pads left the
# columns' cell rows and the gaps between stacked macros without horizontal
# tracks: run 21's global route overflowed by 10,678 units, 7,074 of them in
# the west column and 3,334 in the east one. The wide straps feed the macros
# through their M4 pin bars and take their own current from the top's via
# stacks, so they need only as many stacks to the rails as the cells in the
# columns need.
#
# Each rail segment keeps the fewest wide-strap stacks that leave no point
# of it further than LANE_RAIL_FEED_DISTANCE from a stack (the narrow straps'
# stacks count), and each wide strap keeps its stacks to the lowest and
# highest rails that it crosses, so that the supply nets stay in one piece.
# A rail of M1 and M2 at 0.018 um has about 28 ohm/um; at the lane's mean
# current of about 1.5 uA for each um of rail (run 20), one fed at one end
# over 6 um drops about 0.8 mV, a tenth of the lane's share of drop.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr { round($::env(LANE_RAIL_FEED_DISTANCE) * $dbu) }]
set wide_limit [expr { round(($::env(LANE_STRAP_WIDTH) + $::env(LANE_MACRO_STRAP_WIDTH)) / 2 * $dbu) }]

# Return the name of a via shape's via, or the layer and type of a wire shape
proc shape_kind { box } {
  if { [$box isVia] } {
    if { [$box getTechVia] ne "NULL" } {
      return [[$box getTechVia] getName]
    }
    return [[$box getBlockVia] getName]
  }
  return "[[$box getTechLayer] getName]:[$box getWireShapeType]"
}

# Return the index of the span that holds x, or -1
proc span_of { spans x } {
  set index 0
  foreach span $spans {
    if { $x >= [lindex $span 0] && $x <= [lindex $span 1] } {
      return $index
    }
    incr index
  }
  return -1
}

# Choose the stacks that a rail keeps
# feeds are the x of the narrow straps' stacks, candidates the x of the wide
# straps' stacks, both on one rail from left to right. Returns the chosen
# candidates.
proc cover_rail { left right feeds candidates reach } {
  set chosen {}
  set covered $left
  while { $covered < $right } {
    set best -1
    foreach x [concat $feeds $chosen] {
      if { $x - $reach <= $covered && $x + $reach > $best } {
        set best [expr { $x + $reach }]
      }
    }
    if { $best > $covered } {
      set covered $best
      continue
    }
    set pick ""
    foreach x $candidates {
      if { $x - $reach <= $covered && $x + $reach > $covered } {
        set pick $x
      }
    }
    if { $pick ne "" } {
      lappend chosen $pick
      set covered [expr { $pick + $reach }]
      continue
    }
    # Nothing reaches this point: go on at the next stack's reach
    set next ""
    foreach x [concat $feeds $candidates] {
      if { $x - $reach > $covered && ($next eq "" || $x - $reach < $next) } {
        set next [expr { $x - $reach }]
      }
    }
    if { $next eq "" } {
      break
    }
    set covered $next
  }
  return $chosen
}

set kept_total 0
set removed_total 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]

  # Straps and rails of this net
  set wide {}
  set narrow {}
  set rails {}
  set stack_shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set kind [shape_kind $box]
      if { $kind eq "M5:STRIPE" } {
        if { [$box getDX] > $wide_limit } {
          lappend wide [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        } else {
          lappend narrow [list [$box xMin] [$box xMax]]
        }
      } elseif { $kind eq "M2:FOLLOWPIN" } {
        lappend rails [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      } elseif { [string match VIA23_* $kind] || [string match VIA34_* $kind] \
        || [string match VIA45_* $kind] || $kind eq "M3:DRCFILL" } {
        lappend stack_shapes $box
      }
    }
  }
  set wide [lsort -integer -index 0 $wide]
  set rails_at [dict create]
  set index 0
  foreach r $rails {
    dict lappend rails_at [expr { ([lindex $r 2] + [lindex $r 3]) / 2 }] $index
    incr index
  }

  # Stacks under the wide straps, by rail and strap
  # Each stack is its V2, V3 and V4 shapes and its M3 fill, all centred on
  # the crossing of a rail with a strap. Shapes over macros (the V4 vias to
  # their pin bars) lie on no rail and are left alone.
  array unset stacks
  foreach box $stack_shapes {
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set strap [span_of $wide $x]
    if { $strap < 0 || $y < [lindex $wide $strap 2] || $y > [lindex $wide $strap 3] } {
      continue
    }
    set rail -1
    if { [dict exists $rails_at $y] } {
      foreach index [dict get $rails_at $y] {
        if { $x >= [lindex $rails $index 0] && $x <= [lindex $rails $index 1] } {
          set rail $index
        }
      }
    }
    if { $rail >= 0 } {
      lappend stacks($rail,$strap) $box
    }
  }

  # Stacks that each rail keeps
  array unset keep
  array unset strap_rails
  foreach key [array names stacks] {
    lassign [split $key ,] rail strap
    lappend strap_rails($strap) $rail
  }
  set index 0
  foreach r $rails {
    lassign $r rx0 rx1
    set feeds {}
    foreach s $narrow {
      set x [expr { ([lindex $s 0] + [lindex $s 1]) / 2 }]
      if { $x >= $rx0 && $x <= $rx1 } {
        lappend feeds $x
      }
    }
    set candidates {}
    set strap 0
    foreach s $wide {
      if { [info exists stacks($index,$strap)] } {
        lappend candidates [expr { ([lindex $s 0] + [lindex $s 1]) / 2 }]
        set strap_of([lindex $candidates end]) $strap
      }
      incr strap
    }
    foreach x [cover_rail $rx0 $rx1 [lsort -integer $feeds] $candidates $reach] {
      set keep($index,$strap_of($x)) 1
    }
    incr index
  }

  # Each wide strap keeps its lowest and highest rail
  foreach strap [array names strap_rails] {
    set by_y {}
    foreach rail $strap_rails($strap) {
      lappend by_y [list $rail [lindex $rails $rail 2]]
    }
    set by_y [lsort -integer -index 1 $by_y]
    set keep([lindex $by_y 0 0],$strap) 1
    set keep([lindex $by_y end 0],$strap) 1
  }

  set kept 0
  set removed 0
  foreach key [array names stacks] {
    if { [info exists keep($key)] } {
      incr kept
    } else {
      foreach box $stacks($key) {
        odb::dbSBox_destroy $box
      }
      incr removed
    }
  }
  puts [format "%s: %d wide straps, %d rails; kept %d and removed %d via stacks under the wide straps" \
    $net_name [llength $wide] [llength $rails] $kept $removed]
  incr kept_total $kept
  incr removed_total $removed
}
if { $removed_total == 0 } {
  error "No via stack under a wide strap was found: the grid is not the one that this script thins"
}
