# Lane abstract views

# Each session holds one corner alone (CORNERS, named ABSTRACT_VIEW), because
# with several corners loaded write_timing_model gives every view the slow
# clock-to-output.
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

# Join each chain's ends to a flop of its tree
# The chains are not stitched yet, so scan_out is a tie cell and scan_in
# drives nothing, and the view would have no scan arcs. In this session only,
# chain c takes the flop of its tree nearest to scan_in[c] as its first flop
# and the one nearest to scan_out[c] as its last, as a stitched chain would.
proc nearest_flop { flops bterm } {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set best ""
  set best_distance 1e18
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set distance [expr { abs($x - [$box xMin]) + abs($y - [$box yMin]) }]
    if { $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set block [ord::get_db_block]
foreach {chain clock} {0 clk 1 ring_clk} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { [string match SDFH* [[$inst getMaster] getName]] && [$inst isPlaced] } {
      lappend flops $inst
    }
  }
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set first [nearest_flop $flops $scan_in]
  set last [nearest_flop [lsearch -all -inline -not -exact $flops $first] $scan_out]
  [$first findITerm SI] connect [$scan_in getNet]
  $scan_out connect [[$last findITerm QN] getNet]
  puts "Chain $chain ($clock): scan_in to [$first getName], scan_out from [$last getName]"
}

# Estimate wires from the placement
# Clocks stay ideal until the lane has a clock tree.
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
set view $::env(ABSTRACT_VIEW)
write_timing_model -scene $corner -library_name dict_lane_$view \
  $::env(ABSTRACT_DIR)/dict_lane_$view.lib
if { $view eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/dict_lane.lef
}
puts "Abstract view $view ($corner) written to $::env(ABSTRACT_DIR)"
