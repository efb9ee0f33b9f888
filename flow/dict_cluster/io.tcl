# Cluster pin placement

source $::env(CLUSTER_FLOW)/lanes.tcl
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

# Page bus: each pin above or below its lane pin
# Bits 131:0 run through the west column, bits 263:132 through the east
# column. page_in enters the north lane of a column, page_out leaves the
# south lane, each on the M5 track of the lane pin.
foreach {column north_lane south_lane first_bit} {west 7 4 0 east 3 0 132} {
  for { set bit 0 } { $bit < 132 } { incr bit } {
    set cluster_bit [expr { $first_bit + $bit }]
    set x [lane_pin_x $north_lane [lane_master_pin_x "page_in\[$bit\]"]]
    place_pin -pin_name "page_in\[$cluster_bit\]" -layer M5 -location [list $x $die_top] \
      -pin_size {0.024 0.240} -force_to_die_boundary
    set x [lane_pin_x $south_lane [lane_master_pin_x "page_out\[$bit\]"]]
    place_pin -pin_name "page_out\[$cluster_bit\]" -layer M5 -location [list $x 0] \
      -pin_size {0.024 0.240} -force_to_die_boundary
  }
}

# Scan ports of the north lanes
# Rows 2 and 3 (lanes 2, 3, 6 and 7) take their chains' scan_in and scan_out
# at the spine's north end. From the south end the route to them is about
# 900 um, more than a cycle of the core clock.
set north_ports {}
foreach lane {2 3 6 7} {
  foreach chain {0 1} {
    set bit [expr { 2 * $lane + $chain }]
    lappend north_ports "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
}

# Spine south end: strings, then clocks and test, then results
set south_ports {}
foreach name [concat \
    [ports_by_bit str_in_data*] [ports_by_bit str_in_valid*] [ports_by_bit str_in_credit*] core_ready \
    [ports_by_bit ring_in*] [ports_by_bit ring_out*] rst_n ring_rst_n clk ring_clk scan_clk test_mode \
    scan_en [ports_by_bit scan_in*] [ports_by_bit scan_out*] \
    [ports_by_bit res_out_credit*] [ports_by_bit res_out_valid*] [ports_by_bit res_out_last*] \
    [ports_by_bit res_out_kind*] [ports_by_bit res_out_column*] [ports_by_bit res_out_data*]] {
  if { $name ni $north_ports } {
    lappend south_ports $name
  }
}

# Place pins across the spine's end
# Alternate M5 and M7, each pin on its layer's nearest track. Neighbours on
# one layer stand two steps apart, about 0.14 um at a 60 um spine for the
# south end, so no two pins share a track.
proc place_spine_end { names y label } {
  set margin 1.000
  set start [expr { $::spine_west_x + $margin }]
  set step [expr { ($::env(SPINE_WIDTH) - 2 * $margin) / [llength $names] }]
  set index 0
  foreach name $names {
    set x [expr { $start + $index * $step }]
    if { $index % 2 == 0 } {
      set x [expr { 0.012 + round(($x - 0.012) / 0.048) * 0.048 }]
      place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.240} \
        -force_to_die_boundary
    } else {
      set x [expr { 0.016 + round(($x - 0.016) / 0.064) * 0.064 }]
      place_pin -pin_name $name -layer M7 -location [list $x $y] -pin_size {0.032 0.320} \
        -force_to_die_boundary
    }
    incr index
  }
  puts [format "%s: %d pins from x %.3f to %.3f um, %.3f um apart" $label [llength $names] \
    $start $x $step]
}

place_spine_end $south_ports 0 "South end"
place_spine_end $north_ports $die_top "North end"
