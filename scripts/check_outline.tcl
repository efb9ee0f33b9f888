# Lane outline and cluster channels

set utilization_target 53.0
set utilization_tolerance 3.0
set ratio_target 1.5
set ratio_tolerance 0.015
set channel_limit 12.0
set lane_master dict_lane
set misses 0

set check_name outline
set check_title "OUTLINE CHECK"
source [file join [file dirname [info script]] measure_common.tcl]

proc area { master dbu } {
  return [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
}

# Measure lane utilization
# utilization = (standard cells + taps + macros) / core, by LEF size. Fill and
# decap (CORE SPACER) are left out, and the core is the block's core box.
set lane [open_block MEASURE_LANE_ODB]
set dbu [$lane getDbUnitsPerMicron]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$lane getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { $type eq "BLOCK" } {
    set macro_area [expr { $macro_area + [area $master $dbu] }]
  } elseif { $type eq "CORE_WELLTAP" } {
    set tap_area [expr { $tap_area + [area $master $dbu] }]
  } elseif { $type ne "CORE_SPACER" } {
    set cell_area [expr { $cell_area + [area $master $dbu] }]
  }
}
set core [$lane getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / ($dbu * $dbu) }]
set utilization [expr { 100.0 * ($cell_area + $tap_area + $macro_area) / $core_area }]
puts [format "Lane areas: cells %.0f um2, taps %.0f um2, macros %.0f um2, core %.3f x %.3f um = %.0f um2" \
  $cell_area $tap_area $macro_area [expr { double([$core dx]) / $dbu }] [expr { double([$core dy]) / $dbu }] $core_area]
report_check utilization [expr { abs($utilization - $utilization_target) <= $utilization_tolerance }] \
  [format "%.1f %% (target %.0f %%, within %.0f points)" $utilization $utilization_target $utilization_tolerance]

# Measure lane outline
# The width is a multiple of 0.432 um and the height a whole number of rows
# plus four edge rows, so the ratio of a correct outline lies up to about
# 0.7 % from 3:2. The 1 % tolerance admits that and rejects an outline about
# 1.5 um off in width.
set die [$lane getDieArea]
set width [expr { double([$die dx]) / $dbu }]
set height [expr { double([$die dy]) / $dbu }]
set ratio [expr { $height / $width }]
report_check ratio [expr { abs($ratio - $ratio_target) <= $ratio_tolerance }] \
  [format "%.3f x %.3f um, height over width %.4f (target %.1f within %.3f)" \
    $width $height $ratio $ratio_target $ratio_tolerance]

# Check the spine edge is a long edge
# The spine-side pins (strings in, results out) are on the west edge.
set off_edge {}
set spine_pins 0
foreach bterm [$lane getBTerms] {
  if { ![regexp {^(str_in_|res_out_)} [$bterm getName]] } {
    continue
  }
  incr spine_pins
  set box [$bterm getBBox]
  if { [$box xMin] != [$die xMin] } {
    lappend off_edge [$bterm getName]
  }
}
report_check spine_edge [expr { $height > $width && $spine_pins > 0 && [llength $off_edge] == 0 }] \
  "west edge [format %.3f $height] um long, $spine_pins spine pins, [llength $off_edge] off it [lrange $off_edge 0 4]"

# Find the lanes of the cluster
set cluster [open_block MEASURE_CLUSTER_ODB]
set cluster_dbu [$cluster getDbUnitsPerMicron]
set cluster_die [$cluster getDieArea]
set middle [expr { ([$cluster_die xMin] + [$cluster_die xMax]) / 2.0 }]
set west {}
set east {}
foreach inst [$cluster getInsts] {
  if { [[$inst getMaster] getName] ne $lane_master } {
    continue
  }
  set box [$inst getBBox]
  set entry [list [$box yMin] [$inst getName]]
  if { ([$box xMin] + [$box xMax]) / 2.0 < $middle } {
    lappend west $entry
  } else {
    lappend east $entry
  }
}
set west [lsort -integer -index 0 $west]
set east [lsort -integer -index 0 $east]
puts [format "Cluster die %.3f x %.3f um, %d lanes west and %d east of x = %.3f um" \
  [expr { double([$cluster_die dx]) / $cluster_dbu }] [expr { double([$cluster_die dy]) / $cluster_dbu }] \
  [llength $west] [llength $east] [expr { $middle / $cluster_dbu }]]
if { [llength $west] != 4 || [llength $east] != 4 } {
  report_check columns 0 "[llength $west] west and [llength $east] east lanes, 4 each expected"
}

proc microns { value } {
  return [expr { double($value) / $::cluster_dbu }]
}

# Measure channels in each column
set worst_channel 0.0
set channel_faults {}
foreach column {west east} {
  set entries [set $column]
  for { set i 1 } { $i < [llength $entries] } { incr i } {
    set lower [$cluster findInst [lindex $entries [expr { $i - 1 }] 1]]
    set upper [$cluster findInst [lindex $entries $i 1]]
    set channel [microns [expr { [[$upper getBBox] yMin] - [[$lower getBBox] yMax] }]]
    puts [format "  %s channel %s to %s: %.3f um" $column [$lower getName] [$upper getName] $channel]
    set worst_channel [expr { max($worst_channel, $channel) }]
    if { $channel <= 0.0 || $channel > $channel_limit } {
      lappend channel_faults [format "%s-%s %.3f um" [$lower getName] [$upper getName] $channel]
    }
  }
}
report_check channels [expr { [llength $west] + [llength $east] > 1 && [llength $channel_faults] == 0 }] \
  [format "widest %.3f um (limit %.0f um), faults: %s" $worst_channel $channel_limit $channel_faults]

# Check mirroring about the spine
# Each west lane is the east lane of its row mirrored about one vertical
# line, so its orientation is the east one flipped in x.
array set flipped { R0 MY MY R0 R180 MX MX R180 }
set mirror_faults {}
set axis {}
set rows [expr { min([llength $west], [llength $east]) }]
for { set i 0 } { $i < $rows } { incr i } {
  set west_inst [$cluster findInst [lindex $west $i 1]]
  set east_inst [$cluster findInst [lindex $east $i 1]]
  set west_box [$west_inst getBBox]
  set east_box [$east_inst getBBox]
  set pair "[$west_inst getName]/[$east_inst getName]"
  set row_axis [expr { ([$west_box xMax] + [$east_box xMin]) / 2.0 }]
  if { $axis eq {} } {
    set axis $row_axis
    set spine [microns [expr { [$east_box xMin] - [$west_box xMax] }]]
  }
  if { $row_axis != $axis || [$west_box getDX] != [$east_box getDX] ||
       [$west_box yMin] != [$east_box yMin] || [$west_box yMax] != [$east_box yMax] } {
    lappend mirror_faults "$pair not symmetric"
  }
  set east_orient [$east_inst getOrient]
  if { ![info exists flipped($east_orient)] || [$west_inst getOrient] ne $flipped($east_orient) } {
    lappend mirror_faults "$pair [$west_inst getOrient]/$east_orient"
  }
}
if { $axis ne {} } {
  puts [format "Spine axis at x = %.3f um, spine %.3f um wide" [microns $axis] $spine]
}
report_check mirroring [expr { $rows == 4 && [llength $mirror_faults] == 0 }] \
  "$rows rows, faults: $mirror_faults"

# Check each lane's spine edge faces the spine
set facing_faults {}
foreach column {west east} {
  foreach entry [set $column] {
    set inst [$cluster findInst [lindex $entry 1]]
    set box [$inst getBBox]
    set iterm [$inst findITerm str_in_valid]
    if { $iterm eq "NULL" } {
      lappend facing_faults "[$inst getName] has no str_in_valid"
      continue
    }
    set pin [$iterm getBBox]
    if { $column eq "west" } {
      set ok [expr { [$pin xMax] == [$box xMax] }]
    } else {
      set ok [expr { [$pin xMin] == [$box xMin] }]
    }
    if { !$ok || [$box getDY] <= [$box getDX] } {
      lappend facing_faults "[$inst getName] [$inst getOrient]"
    }
  }
}
report_check lane_facing [expr { [llength $west] + [llength $east] > 0 && [llength $facing_faults] == 0 }] \
  "long spine-side edge of every lane on the spine, faults: $facing_faults"

# Report verdict
if { $misses > 0 } {
  puts "OUTLINE CHECK FAILED: $misses checks missed"
  exit 1
}
puts "OUTLINE CHECK PASSED"
