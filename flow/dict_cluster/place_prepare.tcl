# Placement preparation

# Port buffering on the page bus inputs
# The page_in ports were kept from port buffering from E9 to E13, since in
# E8 they had 11.9 ps of setup and a port buffer takes about 19 ps of it
# (E9a). With the lane's page_in budget of 580 ps they keep at least
# +41.5 ps in flat timing (E13 with lane run 29), and 73 of them met the
# north lanes' pins with no buffer between, which sign-off counts against
# the cluster's electrical check. They are now buffered as every other port.
source $::env(CLUSTER_FLOW)/page_bus.tcl

# Lock each reset synchronizer beside its reset pin
# Both flops of a synchronizer are locked in the fourth row above the pin,
# the rst_n pair ending at its pin and the ring_rst_n pair starting at its
# pin, so that the pin's path stays a short stub and the second row is left
# to the clock muxes. A pair that would overlap a fixed cell moves up two
# rows, which keeps the row orientation.
set block [ord::get_db_block]

proc row_under { block x index } {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMin] <= $x && $x < [$box xMax] } {
      lappend rows [list [$box yMin] $row]
    }
  }
  return [lindex [lsort -integer -index 0 $rows] $index 1]
}

proc span_is_free { block x_low x_high y_low y_high } {
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER} } {
      continue
    }
    set box [$inst getBBox]
    if { [$box xMin] < $x_high && $x_low < [$box xMax] && [$box yMin] < $y_high && $y_low < [$box yMax] } {
      return 0
    }
  }
  return 1
}

foreach {prefix pin_name side} {u_core_reset.u_synchronizer. rst_n west u_ring_reset.u_synchronizer. ring_rst_n east} {
  set cells {}
  foreach inst [$block getInsts] {
    if { [string first $prefix [$inst getName]] == 0 } {
      lappend cells $inst
    }
  }
  if { [llength $cells] == 0 } {
    utl::error FLW 11 "No cells of the $pin_name synchronizer ($prefix*)"
  }

  # Put the first stage, the one on the pin's net, at the pin end
  set pin_net [[$block findBTerm $pin_name] getNet]
  set first {}
  set rest {}
  foreach inst $cells {
    set on_pin 0
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] eq $pin_net } {
        set on_pin 1
      }
    }
    if { $on_pin } {
      lappend first $inst
    } else {
      lappend rest $inst
    }
  }
  set cells [concat $first $rest]
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }

  # Find a free span in the rows above the pin
  set pin_x [[lindex [[$block findBTerm $pin_name] getBPins] 0] getBBox]
  set pin_x [expr { ([$pin_x xMin] + [$pin_x xMax]) / 2 }]
  for { set index 3 } { $index < 40 } { incr index 2 } {
    set row [row_under $block $pin_x $index]
    set row_box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set x [expr { [$row_box xMin] + ($pin_x - [$row_box xMin]) / $site_width * $site_width }]
    if { $side eq "west" } {
      set x [expr { $x - int(ceil(double($width) / $site_width)) * $site_width }]
    } else {
      set x [expr { $x + $site_width }]
    }
    if { [span_is_free $block $x [expr { $x + $width }] [$row_box yMin] [$row_box yMax]] } {
      break
    }
  }

  # Lock the flops side by side
  if { $side eq "west" } {
    set cells [lreverse $cells]
  }
  foreach inst $cells {
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus LOCKED
    puts [format "Reset synchronizer cell %s locked at %.3f %.3f beside pin %s" [$inst getName] \
      [expr { $x / 1000.0 }] [expr { [$row_box yMin] / 1000.0 }] $pin_name]
    set x [expr { $x + [[$inst getMaster] getWidth] }]
  }
}

# Keep the result output registers at the south end
# The collector sits near the middle of the spine, where the stations of the
# four pairs meet. In run E8 its result registers were placed with it, 230
# to 430 um north of their ports, and the result outputs missed their budget
# by up to 79 ps. During global placement the registers are held in the
# spine's rows within CLUSTER_RESULT_ROWS_HEIGHT of the south edge; the path
# from the entries to them has a whole cycle. The region is released after
# global placement (place_finish.tcl), since the detailed placer keeps the
# cells of no group out of a region, and the port buffers belong there.
source $::env(CLUSTER_FLOW)/lanes.tcl
set dbu [$block getDbUnitsPerMicron]
set region [odb::dbRegion_create $block result_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr { round($::spine_west_x * $dbu) }] 0 [expr { round($::spine_east_x * $dbu) }] \
  [expr { round($::env(CLUSTER_RESULT_ROWS_HEIGHT) * $dbu) }]
set group [odb::dbGroup_create $region result_registers]
set members 0
foreach inst [$block getInsts] {
  if { [string match {u_collector/res_out_*} [$inst getName]] && [[$inst getMaster] isSequential] } {
    $group addInst $inst
    incr members
  }
}
if { $members == 0 } {
  utl::error FLW 49 "No result output register was found for its placement region"
}
puts [format "Placement region: %d result output registers within %.1f um of the south edge" $members \
  $::env(CLUSTER_RESULT_ROWS_HEIGHT)]
