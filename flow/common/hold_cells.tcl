# Delay cells ahead of pins that hold repair left

# repair_timing can leave endpoints short of hold (RSZ-0064), among them
# macro data pins and lane inputs. Each pin gets cells of the named delay
# cell of its own, one at a time, until its hold is met or six are in. A cell
# that leaves the pin short of setup is taken out again, and the pin keeps
# what it had. Returns the cells added and taken out.
proc hold_cells_ahead { pins cell_name prefix } {
  set delay_cell [lindex [get_lib_cells */$cell_name] 0]
  set added 0
  set removed 0
  foreach pin $pins {
    for {set step 0} {$step < 6} {incr step} {
      set hold [get_property $pin slack_min]
      if { $hold eq "INF" || $hold >= 0 } {
        break
      }
      set name ${prefix}_[string map {/ _ [ _ ] _ $ _ . _} [get_full_name $pin]]_$step
      set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] -buffer_name $name \
        -net_name $name]
      set setup [get_property $pin slack_max]
      if { $setup ne "INF" && $setup < 0 } {
        set cell [get_cells -quiet [get_full_name $buffer]]
        if { [llength $cell] != 1 } {
          utl::error FLW 45 "Delay cell $name was not found to be taken out"
        }
        remove_buffers $cell
        incr removed
        break
      }
      incr added
    }
  }
  return [list $added $removed]
}

# Endpoints of the failing hold paths, at most the given count
# The path objects are read out before any slack is asked for, since a
# timing update leaves them invalid.
proc hold_failing_pins { count } {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count $count \
      -endpoint_path_count 1 -slack_max 0] {
    lappend pins [get_property $path_end endpoint]
  }
  return $pins
}

# Hold repair with the kit's delay cells
# The delay cells are among the cells not to use for every other repair;
# hold repair alone may take them. The arguments go to repair_timing.
proc hold_repair { args } {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  repair_timing -hold {*}$args
  set_dont_use $delay_cells
}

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
