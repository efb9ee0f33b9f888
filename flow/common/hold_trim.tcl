# Hold cell and buffer trim

# Hold cells that extraction shows to be slower than hold needs
# Hold repair on estimated parasitics can pad a path well past its need, so
# that the extracted route misses setup with hold to spare. On each path that
# misses setup, the hold repair's delay cells are swapped, from the endpoint
# back, for the fastest of the given cells (listed fastest first) that keeps
# the worst hold slack through the cell at the margin; a cell for which none
# does keeps its own. The worst slack through the cell covers every endpoint
# that the cell's net reaches: in cluster run E12, a HB4xp67 on a net with
# seven loads sat on the worst setup path and held another endpoint's hold.
# The cells keep their nets, so that the incremental global route is not
# disturbed. Returns the cells swapped.
proc hold_cells_trim { margin count fast_cells } {
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count \
      -endpoint_path_count 1 -slack_max 0] {
    set cells {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] ne "output" } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if { [string match HB*xp67* [get_property [get_property $cell liberty_cell] name]] } {
        lappend cells [get_full_name $cell]
      }
    }
    if { $cells ne {} } {
      lappend endpoints [get_property $path_end endpoint] $cells
    }
  }

  set swapped 0
  foreach {endpoint names} $endpoints {
    foreach name [lreverse $names] {
      set setup [get_property $endpoint slack_max]
      if { $setup eq "INF" || $setup >= 0 } {
        break
      }
      set cell [get_cells $name]
      set master [get_property $cell liberty_cell]
      set master_name [get_property $master name]
      if { ![string match HB*xp67* $master_name] } {
        continue
      }
      set kept 0
      foreach fast_name $fast_cells {
        if { $fast_name eq $master_name } {
          break
        }
        replace_cell $cell [lindex [get_lib_cells */$fast_name] 0]
        set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
        set hold [get_property $output slack_min]
        if { $hold ne "INF" && $hold >= $margin } {
          set kept 1
          break
        }
      }
      if { $kept } {
        incr swapped
      } else {
        replace_cell $cell $master
      }
    }
  }
  return $swapped
}

# Hold buffers that extraction shows to be more than hold needs
# Hold repair on incomplete parasitics can pad a path far past its need (lane
# run 28: five delay cells on page_in[106], -47.8 ps setup with 66.7 ps of
# hold slack). On each path that misses setup, hold buffers (hold<N>) and
# delay cells (route_hold_*, eco_hold_*) are taken out from the endpoint
# back, each only where the worst hold slack through it keeps the margin
# without the cell's fastest delay. Pin and arc properties are read rather
# than a report through the cell, whose path filter makes remove_buffers
# refuse it (RSZ-0097). Returns the cells removed, and leaves one former
# load pin of each in ::hold_trim_loads, by the database's instance name,
# which escapes the brackets that the timer's name leaves bare.
proc hold_buffers_remove { margin count } {
  set block [ord::get_db_block]
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count \
      -endpoint_path_count 1 -slack_max 0] {
    set names {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] ne "output" } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if { [regexp {^(hold[0-9]+|(eco|route)_hold_.+)$} [get_full_name $cell]]
        && [get_property [get_property $cell liberty_cell] is_buffer] } {
        lappend names [get_full_name $cell]
      }
    }
    if { $names ne {} } {
      lappend endpoints [get_property $path_end endpoint] $names
    }
  }

  set removed 0
  set ::hold_trim_loads {}
  foreach {endpoint names} $endpoints {
    foreach name [lreverse $names] {
      set setup [get_property $endpoint slack_max]
      if { $setup eq "INF" || $setup >= 0 } {
        break
      }
      if { [$block findInst $name] eq "NULL" } {
        continue
      }
      set input [get_pins -of_objects [get_cells $name] -filter "direction == input"]
      set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
      set hold [get_property $output slack_min]
      if { $hold eq "INF" } {
        continue
      }
      set edge [get_timing_edges -from $input -to $output]
      set delay [expr { max([get_property $edge delay_min_rise], [get_property $edge delay_min_fall]) }]
      if { $hold - $delay < $margin } {
        continue
      }
      set load [lindex [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] 0]
      remove_buffers $name
      if { [$block findInst $name] eq "NULL" } {
        incr removed
        set load_inst [sta::sta_to_db_inst [lindex [get_cells -of_objects $load] 0]]
        lappend ::hold_trim_loads [list [$load_inst getName] [get_property $load lib_pin_name]]
      }
    }
  }
  return $removed
}
