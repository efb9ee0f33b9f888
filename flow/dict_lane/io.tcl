# Lane pin placement

# West (spine) edge on M4: strings in the south half, results in the north
# half, clocks, resets, ring and scan at mid height. The page bus uses M5 on
# the north (page_in) and south (page_out) edges, bit i of both at one x.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [expr { [$die yMax] / 1000.0 }]

proc ports_by_bit { pattern } {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Place ports up the west edge from y, one every pitch
proc place_west { names y pitch } {
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list 0.120 $y] -pin_size {0.240 0.024} \
      -force_to_die_boundary
    set y [expr { $y + $pitch }]
  }
  return $y
}

# Strings in, south half
set pitch 0.384
set y 30.012
set y [place_west [ports_by_bit str_in_data*] $y $pitch]
set y [place_west {str_in_valid str_in_credit} $y $pitch]

# Clocks, resets, ring and scan, mid height
set y 104.076
set y [place_west [ports_by_bit ring_in*] $y $pitch]
set y [place_west {ring_rst_n ring_clk} $y $pitch]
set y [place_west [ports_by_bit ring_out*] $y $pitch]
set y [place_west {clk rst_n scan_en} [expr { $y + 0.960 }] $pitch]
set y [place_west [ports_by_bit scan_in*] $y $pitch]
set y [place_west [ports_by_bit scan_out*] $y $pitch]

# Results out, north half
set y 126.108
set y [place_west {res_out_valid res_out_last res_out_request res_out_release res_out_credit} $y $pitch]
set y [place_west [ports_by_bit res_out_kind*] $y $pitch]
set y [place_west [ports_by_bit res_out_data*] $y $pitch]

# Page bus band on M5 tracks, clear of the supply straps
# A track is skipped when it lies within 0.3 um of the strap pair that pdn.tcl
# draws at LANE_STRAP_OFFSET + k * LANE_STRAP_PITCH.
set strap_pitch $::env(LANE_STRAP_PITCH)
set strap_offset $::env(LANE_STRAP_OFFSET)
set strap_width $::env(LANE_STRAP_WIDTH)
set clear_above [expr { 1.5 * $strap_width + 0.072 + 0.300 }]
set clear_below [expr { $strap_pitch - 0.5 * $strap_width - 0.300 }]
set track_pitch 0.048
set track_offset 0.012
# The band starts east of the remap macro on the north edge, because a
# macro under a page pin leaves its first routing cells no horizontal track.
set x_start 85.000
set track [expr { int(ceil(($x_start - $track_offset) / $track_pitch)) }]
set page_in [ports_by_bit page_in*]
set page_out [ports_by_bit page_out*]
set placed 0
while { $placed < [llength $page_in] } {
  set x [expr { $track_offset + $track * $track_pitch }]
  set phase [expr { fmod($x - $strap_offset + $strap_pitch, $strap_pitch) }]
  if { $phase > $clear_above && $phase < $clear_below } {
    place_pin -pin_name [lindex $page_in $placed] -layer M5 -location [list $x $die_top] \
      -pin_size {0.024 0.240} -force_to_die_boundary
    place_pin -pin_name [lindex $page_out $placed] -layer M5 -location [list $x 0] \
      -pin_size {0.024 0.240} -force_to_die_boundary
    incr placed
    incr track 3
  } else {
    incr track
  }
}
puts [format "Page bus band: x %.3f to %.3f um" $x_start $x]
