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
if { $view eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/dict_lane.lef
}
puts "Abstract view $view ($corner) written to $::env(ABSTRACT_DIR)"
