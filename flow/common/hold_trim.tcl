# Hold cell trim on the routed database

# Hold cells that extraction shows to be slower than hold needs
# Hold repair on estimated parasitics can pad a path well past its need, so
# that the extracted route misses setup with hold to spare. On each path that
# misses setup, the hold repair's delay cells are swapped for the given fast
# buffer, from the endpoint back, and a swap that leaves the endpoint short of the
# hold margin is undone. The cells keep their nets, so that the incremental
# global route is not disturbed. Returns the cells swapped.
proc hold_cells_trim { margin count fast_cell } {
  set fast [lindex [get_lib_cells */$fast_cell] 0]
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
      if { ![string match HB*xp67* [get_property $master name]] } {
        continue
      }
      replace_cell $cell $fast
      set hold [get_property $endpoint slack_min]
      if { $hold ne "INF" && $hold < $margin } {
        replace_cell $cell $master
      } else {
        incr swapped
      }
    }
  }
  return $swapped
}
