# Lane abstract views

# One session holds the slow corner alone, because with several corners
# loaded write_timing_model gives every view the slow clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LANE_ODB)
file mkdir $::env(ABSTRACT_DIR)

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

# Estimate wires from the placement
# Clocks stay ideal until the lane has a clock tree.
set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" && [$inst isPlaced] } {
    incr placed
  }
}
if { $placed > 0 } {
  estimate_parasitics -placement
}
puts "Lane database [file tail $::env(LANE_ODB)]: $placed placed cells"

# Write views
set_clock_latency -source 0 [all_clocks]
set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner -library_name dict_lane_$corner \
  $::env(ABSTRACT_DIR)/dict_lane_slow.lib
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/dict_lane.lef
puts "Abstract views written to $::env(ABSTRACT_DIR)"
