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

# Straps over the macro columns
# Every fakeram has VDD and VSS as M4 bars across its width. One narrow strap
# over a macro put most of the lane's drop in its V4 vias and M4 bars (run
# 20), so each column gets wide straps of both nets across its width. They
# stay under 0.64 um, the M6 width limit of the top's via stacks.
set pair_pitch $::env(LANE_MACRO_STRAP_PITCH)
set pair_width [expr { 2 * $::env(LANE_MACRO_STRAP_WIDTH) + 0.168 }]
foreach column $columns {
  lassign $column left right
  set pairs [expr { int(floor(($right - $left - $pair_width) / $pair_pitch)) + 1 }]
  set offset [expr { $left + ($right - $left - $pair_width - ($pairs - 1) * $pair_pitch) / 2 \
    + $::env(LANE_MACRO_STRAP_WIDTH) / 2 }]
  set offset [expr { round($offset / 0.048) * 0.048 }]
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
