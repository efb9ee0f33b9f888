# Lane floorplan and scan check

# Reads the placed database named by CHECK_ODB and the flow's settings from
# the environment of the stock flow.
set odb_file $::env(CHECK_ODB)
puts "Checking $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_height [expr { double([$die dy]) / $dbu }]
set misses 0
source [file join [file dirname [file normalize [info script]]] measure_common.tcl]

proc microns { value } {
  return [expr { double($value) / $::dbu }]
}

# Sort instances
set macros {}
set taps {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "BLOCK" } {
    lappend macros $inst
  } elseif { [string match TAPCELL* [$master getName]] } {
    lappend taps $inst
  } else {
    lappend cells $inst
  }
}

# Check utilization
set used 0.0
foreach inst [concat $macros $taps $cells] {
  set master [$inst getMaster]
  set used [expr { $used + [microns [$master getWidth]] * [microns [$master getHeight]] }]
}
set core_area [expr { [microns [$core dx]] * [microns [$core dy]] }]
set utilization [expr { 100.0 * $used / $core_area }]
report_check utilization [expr { $utilization >= 50.0 && $utilization <= 56.0 }] \
  [format "%.1f %% of %.0f um2 (limits 50 to 56 %%)" $utilization $core_area]

# Check keep-outs around macros
set halo_x [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) }]
set halo_y [expr { round($::env(MACRO_ROWS_HALO_Y) * $dbu) }]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set left [expr { [$box xMin] - $halo_x }]
  set right [expr { [$box xMax] + $halo_x }]
  set bottom [expr { [$box yMin] - $halo_y }]
  set top [expr { [$box yMax] + $halo_y }]
  foreach inst [concat $cells $taps] {
    set cell [$inst getBBox]
    if { [$cell xMin] < $right && [$cell xMax] > $left &&
         [$cell yMin] < $top && [$cell yMax] > $bottom } {
      incr intruders
    }
  }
}
report_check keepouts [expr { $intruders == 0 }] \
  "$intruders cells inside the keep-out of [llength $macros] macros"

# Check tap distance in every row
# Each cell centre must lie within 30 um of a tap in its own row.
set tap_limit [expr { 30.0 * $dbu }]
array set row_taps {}
foreach tap $taps {
  set box [$tap getBBox]
  lappend row_taps([$box yMin]) [expr { ([$box xMin] + [$box xMax]) / 2 }]
}
set far 0
foreach inst $cells {
  if { ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set nearest 1e12
  if { [info exists row_taps([$box yMin])] } {
    foreach x $row_taps([$box yMin]) {
      set nearest [expr { min($nearest, abs($x - $centre)) }]
    }
  }
  if { $nearest > $tap_limit } {
    incr far
  }
}
report_check taps [expr { $far == 0 }] "$far cells farther than 30 um from a tap in their row"

# Check pin sides
proc pin_box { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" } {
    return {}
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return {}
}

set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND" } {
    continue
  }
  set pin [pin_box $name]
  if { $pin eq {} } {
    lappend wrong "$name unplaced"
    continue
  }
  lassign $pin layer x0 y0 x1 y1
  set y [microns [expr { ($y0 + $y1) / 2 }]]
  set west [expr { $x0 == [$die xMin] && $layer eq "M4" }]
  if { [regexp {^str_in_} $name] } {
    set ok [expr { $west && $y < $die_height / 2 }]
  } elseif { [regexp {^res_out_} $name] } {
    set ok [expr { $west && $y > $die_height / 2 }]
  } elseif { [regexp {^page_in} $name] } {
    set ok [expr { $y1 == [$die yMax] && $layer eq "M5" }]
  } elseif { [regexp {^page_out} $name] } {
    set ok [expr { $y0 == [$die yMin] && $layer eq "M5" }]
  } else {
    set ok [expr { $west && abs($y - $die_height / 2) < 0.1 * $die_height }]
  }
  if { !$ok } {
    lappend wrong $name
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [regexp {^page_in(.*)$} $name -> bit] } {
    set north [pin_box $name]
    set south [pin_box page_out$bit]
    if { $north ne {} && $south ne {} && [lindex $north 1] != [lindex $south 1] } {
      lappend wrong "page_out$bit not below $name"
    }
  }
}
report_check pins [expr { [llength $wrong] == 0 }] \
  "[llength $wrong] misplaced: [lrange $wrong 0 9]"

# Check macro orientation
# Pins on the left edge face west (R0) or east (MY), and the face needs room
# for logic. The ping-pong buffers form the east column and face west.
set faults {}
foreach macro $macros {
  set name [$macro getName]
  set orientation [$macro getOrient]
  set box [$macro getBBox]
  if { $orientation ne "R0" && $orientation ne "MY" } {
    lappend faults "$name $orientation"
    continue
  }
  if { [[$macro getMaster] getName] eq "fakeram7_64x256" &&
       ($orientation ne "R0" || [$box xMax] != [$core xMax]) } {
    lappend faults "$name not R0 at the east edge"
  }
  if { $orientation eq "R0" } {
    set face [$box xMin]
    set room [expr { $face - [$core xMin] }]
  } else {
    set face [$box xMax]
    set room [expr { [$core xMax] - $face }]
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other eq $macro || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin] } {
      continue
    }
    if { $orientation eq "R0" && [$other_box xMax] <= $face } {
      set room [expr { min($room, $face - [$other_box xMax]) }]
    }
    if { $orientation eq "MY" && [$other_box xMin] >= $face } {
      set room [expr { min($room, [$other_box xMin] - $face) }]
    }
  }
  if { $room < 5.0 * $dbu } {
    lappend faults "$name faces [format %.1f [microns $room]] um"
  }
}
report_check macros [expr { [llength $faults] == 0 }] \
  "[llength $macros] macros, faults: $faults"

# Check routing layers
set top_layer $::env(MAX_ROUTING_LAYER)
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > 5 } {
        incr high_pins
      }
    }
  }
}
report_check layers [expr { $top_layer eq "M5" && $high_pins == 0 }] \
  "MAX_ROUTING_LAYER $top_layer, $high_pins pins above M5"

# Check scan flops
set flops 0
set plain {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if { [regexp {^(DFF|SDF|DHL|DLL)} $name] } {
    incr flops
    if { ![string match SDFH* $name] } {
      lappend plain "[$inst getName] ($name)"
    }
  }
}
report_check scan [expr { [llength $plain] == 0 && $flops > 0 }] \
  "$flops flops, [llength $plain] without scan [lrange $plain 0 4]"

# Report verdict
if { $misses > 0 } {
  puts "FLOORPLAN CHECK FAILED: $misses checks missed"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
