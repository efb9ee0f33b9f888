# Detailed route of the repair stage

# Load the repaired database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_repaired.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(COMMON_FLOW)/eco_report.tcl

# Pins named by DRT-1231 in the router's output
proc pins_without_access { text } {
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $line -> pin] } {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Remove the wires of the nets on those pins, and return the nets' names
# The router prints an instance name as the database holds it, with its
# brackets escaped.
proc destroy_pin_net_wires { block pins } {
  set nets {}
  foreach pin $pins {
    set split [string last "/" $pin]
    set inst [$block findInst [string range $pin 0 [expr { $split - 1 }]]]
    if { $inst eq "NULL" } {
      utl::error FLW 47 "DRT-1231 names $pin, whose cell is not in the design"
    }
    set term [$inst findITerm [string range $pin [expr { $split + 1 }] end]]
    if { $term eq "NULL" || [$term getNet] eq "NULL" } {
      utl::error FLW 48 "DRT-1231 names $pin, which has no net"
    }
    set net [$term getNet]
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    lappend nets [$net getName]
  }
  return $nets
}

# Route the nets that the repair session left unrouted
# The router can stop with DRT-1231 on a pin of an unchanged cell that has
# no access point beside the kept wiring. The wires of the nets on the pins
# that it names are then removed and the database is written back for the
# next session, which the make recipe starts (up to four in all), as the
# sign-off tool's closing notes advise ("asap7, at 20,000 cells and more").
# A second route in the same session kept the stopped route's 286
# violations in lane run 24 and held at about 294 for 40 iterations.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)]
if { [info exists ::env(OR_SEED)] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
utl::teeStringBegin
set failed [catch { detailed_route {*}$route_args } message]
set output [utl::teeStringEnd]
if { $failed } {
  set pins [pins_without_access $output]
  if { [llength $pins] == 0 } {
    error $message
  }
  set nets [destroy_pin_net_wires $block $pins]
  write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
  puts "ECO: detailed route stopped at pins without access ($pins);\
    wires of [llength $nets] nets removed ($nets), to be routed by the next session"
  exit 0
}
if { ![design_is_routed] } {
  utl::error FLW 40 "Nets are left unrouted after the ECO"
}

# Fill and connect supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the repaired database
write_db $::env(RESULTS_DIR)/5_4_eco.odb

# Time the result with the new wiring
# This comes after the database is written, because extraction changes the
# wiring in memory.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
report_state "after repair"
