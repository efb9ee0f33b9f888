# Lane abstract views

# Each session holds one corner alone (CORNERS, named ABSTRACT_VIEW), because
# with several corners loaded write_timing_model gives every view the slow
# clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LANE_ODB)
file mkdir $::env(ABSTRACT_DIR)

# Find whether the lane has its clock trees
set block [ord::get_db_block]
set clock_buffers 0
foreach inst [$block getInsts] {
  if { [string match clkbuf* [$inst getName]] } {
    incr clock_buffers
  }
}
set ::clock_tree_built [expr { $clock_buffers > 0 }]

# Read constraints without driving cells
# write_timing_model counts an input's driving cell into every arc from it,
# so the view is written from a copy of the lane SDC without set_driving_cell.
set sdc_in [open $::env(SDC_FILE)]
set sdc_text [string map [list "\\\n" " "] [read $sdc_in]]
close $sdc_in
set sdc_file $::env(ABSTRACT_DIR)/dict_lane_views.sdc
set sdc_out [open $sdc_file w]
foreach line [split $sdc_text "\n"] {
  if { ![regexp {^\s*set_driving_cell\s} $line] } {
    puts $sdc_out $line
  }
}
close $sdc_out
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the lane's parasitics
# A routed lane brings its extracted SPEF, and its tree is propagated. An
# earlier database is estimated from its placement.
if { [info exists ::env(LANE_SPEF)] && $::env(LANE_SPEF) ne "" } {
  read_spef $::env(LANE_SPEF)
  puts "Lane parasitics from [file tail $::env(LANE_SPEF)]"
} else {
  estimate_parasitics -placement
  puts "Lane parasitics estimated from the placement"
}
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
puts "Lane database [file tail $::env(LANE_ODB)]: $clock_buffers clock buffers"

# Write views
set_clock_latency -source 0 [all_clocks]
set corner [lindex $::env(CORNERS) 0]
set view $::env(ABSTRACT_VIEW)

# Write the registers' mean clock arrival
# The cluster balances its trees to the mean arrival at the lane's
# registers, which the port budgets count from. The view's earliest and
# latest clock pin (min_ and max_clock_tree_path) can lie 17 ps off it.
set insertion [open $::env(ABSTRACT_DIR)/dict_lane_$view.insertion w]
foreach clock {clk ring_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [expr { [dict exists $means $corner] ? [dict get $means $corner] : 0.0 }]
  puts $insertion [format "%s %.2f" $clock [expr { $mean * 1e12 }]]
  puts [format "Lane %s registers at %.1f ps mean (%s, %d registers)" $clock [expr { $mean * 1e12 }] \
    $corner [dict size $pins]]
}
close $insertion
write_timing_model -scene $corner -library_name dict_lane_$view \
  $::env(ABSTRACT_DIR)/dict_lane_$view.lib

# Give every data input a slew limit
# The view is written with ideal edges at the inputs (no driving cell), so
# it holds only for a fast edge at a pin, and write_timing_model gives the
# inputs no max_transition. In cluster run E10, 281 lane inputs took edges
# over the kit's 320 ps, up to 911 ps (string data of the north lanes and
# the ring), which neither the cluster's repairs nor its sign-off saw; flat
# timing put 516 ps on one lane's first cell (a HB4xp67 hold cell), against
# about 80 ps for a fast edge. With a limit on each input but the clock
# pins and the supplies, the cluster's repairs buffer those nets and its
# sign-off checks them. At the limit the first cell is slower than the view
# says: a HB4xp67 at SS by about 20 ps at 100 ps against 10 ps.
proc limit_input_slews { lib_file limit skip } {
  set stream [open $lib_file]
  set lines [split [read $stream] "\n"]
  close $stream
  set out {}
  set name ""
  set limited 0
  foreach line $lines {
    lappend out $line
    if { [regexp {^\s*(?:pin|bus)\("([^"]+)"\)\s*\{} $line -> group] } {
      set name $group
    } elseif { [regexp {^(\s*)direction : input;} $line -> indent] && $name ni $skip } {
      lappend out "${indent}max_transition : $limit;"
      incr limited
    }
  }
  if { $limited == 0 } {
    utl::error FLW 52 "No input of $lib_file was given a slew limit"
  }
  set stream [open $lib_file w]
  puts -nonewline $stream [join $out "\n"]
  close $stream
  return $limited
}
set limited [limit_input_slews $::env(ABSTRACT_DIR)/dict_lane_$view.lib $::env(LANE_INPUT_SLEW_LIMIT) \
  {clk ring_clk VDD VSS}]
puts "Slew limit of $::env(LANE_INPUT_SLEW_LIMIT) ps on $limited inputs and buses"
if { $view eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/dict_lane.lef
}
puts "Abstract view $view ($corner) written to $::env(ABSTRACT_DIR)"
