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
