# Lane power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails
# The M5 straps are the lane's supply pins. The top feeds them from M8
# through via stacks, so the lane has no power above M5.
define_pdn_grid -name lane -voltage_domains CORE -pins M5
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Find the macro columns
# Columns are the x spans of the placed macros, merged where they overlap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_width [expr { double([[$block getCoreArea] xMax]) / $dbu }]
set spans {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend spans [list [expr { double([$box xMin]) / $dbu }] [expr { double([$box xMax]) / $dbu }]]
  }
}
set columns {}
foreach span [lsort -real -index 0 $spans] {
  lassign $span left right
  if { [llength $columns] > 0 && $left <= [lindex $columns end 1] } {
    lset columns end 1 [expr { max([lindex $columns end 1], $right) }]
  } else {
    lappend columns [list $left $right]
  }
}

# Find the ends of the macros' M4 supply bars
set bar_ends {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set origin [expr { double([lindex [$inst getLocation] 0]) / $dbu }]
  set macro_width [expr { double([$master getWidth]) / $dbu }]
  set mirrored [expr { [$inst getOrient] in {MY R180} }]
  foreach term [$master getMTerms] {
    if { [$term getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        if { [[$box getTechLayer] getName] ne "M4" } {
          continue
        }
        foreach end [list [$box xMin] [$box xMax]] {
          set end [expr { double($end) / $dbu }]
          lappend bar_ends [expr { $mirrored ? $origin + $macro_width - $end : $origin + $end }]
        }
      }
    }
  }
}
set bar_ends [lsort -real -unique $bar_ends]

# Tell whether a strap pattern ends a strap over a bar
# A strap that ends over a bar gets a via whose M4 pad is narrower than the
# strap. With the macros drawn the pad merges with the bar, but the top's DRC
# draws no macro inside the lane, and a lone pad under 0.48 um wide breaks
# M4.W.3 there.
proc straddles_bar { offset pairs pitch width } {
  for { set pair 0 } { $pair < $pairs } { incr pair } {
    set center [expr { $offset + $pair * $pitch }]
    foreach west [list [expr { $center - $width / 2 }] [expr { $center + $width / 2 + 0.168 }]] {
      foreach end $::bar_ends {
        if { $end > $west - 0.001 && $end < $west + $width + 0.001 } {
          return 1
        }
      }
    }
  }
  return 0
}

# Straps over the macro columns
# Every fakeram has VDD and VSS as M4 bars across its width. One narrow strap
# over a macro put most of the lane's drop in its V4 vias and M4 bars (run
# 20), so each column gets wide straps of both nets across its width. They
# stay under 0.64 um, the M6 width limit of the top's via stacks. The pattern
# moves by whole tracks, within the column, until no strap ends over a bar.
set pair_pitch $::env(LANE_MACRO_STRAP_PITCH)
set pair_width [expr { 2 * $::env(LANE_MACRO_STRAP_WIDTH) + 0.168 }]
foreach column $columns {
  lassign $column left right
  set pairs [expr { int(floor(($right - $left - $pair_width) / $pair_pitch)) + 1 }]
  set centred [expr { $left + ($right - $left - $pair_width - ($pairs - 1) * $pair_pitch) / 2 \
    + $::env(LANE_MACRO_STRAP_WIDTH) / 2 }]
  set centred [expr { round($centred / 0.048) * 0.048 }]
  set lowest [expr { $left + $::env(LANE_MACRO_STRAP_WIDTH) / 2 }]
  set highest [expr { $right - $pair_width + $::env(LANE_MACRO_STRAP_WIDTH) / 2 - ($pairs - 1) * $pair_pitch }]
  set offset {}
  foreach step {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7 -8 8 -9 9 -10 10 -11 11 -12 12 -13 13 -14 14} {
    set trial [expr { $centred + $step * 0.048 }]
    if { $trial >= $lowest - 0.001 && $trial <= $highest + 0.001
      && ![straddles_bar $trial $pairs $pair_pitch $::env(LANE_MACRO_STRAP_WIDTH)] } {
      set offset $trial
      break
    }
  }
  if { $offset eq {} } {
    utl::error FLW 57 [format "No strap pattern over the macro column %.3f to %.3f um clears the bar ends" $left $right]
  }
  add_pdn_stripe -grid lane -layer M5 -width $::env(LANE_MACRO_STRAP_WIDTH) -spacing 0.168 \
    -pitch $pair_pitch -offset $offset -number_of_straps $pairs
  puts [format "Macro column %.3f to %.3f um: %d strap pairs from %.3f um" $left $right $pairs $offset]
}

# Straps between the columns
# Narrow straps on a fixed pitch from the core's west edge, skipping every
# pair that would come within 0.3 um of a column.
set pitch $::env(LANE_STRAP_PITCH)
set width $::env(LANE_STRAP_WIDTH)
for { set x $::env(LANE_STRAP_OFFSET) } { $x + 1.5 * $width + 0.072 < $core_width } { set x [expr { $x + $pitch }] } {
  set west [expr { $x - $width / 2 - 0.3 }]
  set east [expr { $x + 1.5 * $width + 0.072 + 0.3 }]
  set clear 1
  foreach column $columns {
    if { $east > [lindex $column 0] && $west < [lindex $column 1] } {
      set clear 0
    }
  }
  if { $clear } {
    add_pdn_stripe -grid lane -layer M5 -width $width -spacing 0.072 -pitch $pitch -offset $x \
      -number_of_straps 1
  }
}
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}

# Macro pins
# The straps that cross a macro connect to its M4 bars.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY MX R180} \
  -halo {0.4 0.4 0.4 0.4} -default
add_pdn_connect -grid macros -layers {M4 M5}
