# Timing repair on the routed database

# One round on the routed and filled database (ECO_INPUT): parasitics
# extracted in an earlier session, design rule, setup and hold repair,
# legalization of the changed cells alone, and global routing of the nets
# whose pins were changed or moved. Their detailed route follows in sessions
# of its own (eco_route.tcl). A round in scan shift (ECO_MODE shift) times
# the shift constraints (SHIFT_SDC) and repairs hold alone: every register
# runs on scan_clk, and the paths into scan inputs, which the functional
# constraints do not time, reach the margin. New cells are named after the
# round (ECO_ROUND).
set shift [expr { $::env(ECO_MODE) eq "shift" }]
if { !$shift && $::env(ECO_MODE) ne "func" } {
  utl::error FLW 58 "ECO_MODE is $::env(ECO_MODE), not func or shift"
}

# Load the database and its routed parasitics, then the constraints
# The port delays count from the registers' mean clock arrival, which the
# constraints measure when they are read with the tree built, as sign-off
# reads them. The flow's written constraints keep the reference register
# chosen at an earlier stage: in lane run 29 they put page_in[3]'s hold at
# FF about 18 ps from sign-off's, and in shift mode, read without the tree,
# -291 ps from it.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_routed.spef
}
set ::clock_tree_built 1
if { $shift } {
  read_sdc $::env(SHIFT_SDC)
} else {
  read_sdc $::env(SDC_FILE)
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate the wires of the nets that the repair changes
# The extracted parasitics cover the nets as routed. With no estimate source
# set, a net that the repair makes or changes is timed by wire load models,
# of which the kit's libraries define none, so as no wire at all: both
# functional rounds of lane run 33 printed EST-0027 ("no estimated
# parasitics. Using wire load models."). The second put six delay cells
# ahead of the page_out[75] register, 102 um of wire from the driver, timed
# setup there at +2.3 ps and missed by 109.2 ps at sign-off on its own route.
# The placement source is set without an estimate, which would replace the
# extraction; the resizer's commands then estimate each net that they change
# and keep the extraction on the rest. A full estimate read before the
# extraction stopped the first trim with EST-0104 ("inconsistent parasitics
# state"). Nets that the flow's own procedures change through the database
# are estimated only at the next resizer command (see the slow-driver
# buffers below).
est::set_parasitics_src placement
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Hold slew under the stage's own limit
# Neither the functional nor the shift constraints set a maximum transition,
# and the Liberty limit alone let the stage's route push repaired pins over
# it (ECO_SLEW_LIMIT in eco.mk). Design-rule repair and the slow-driver
# buffers below work to the tighter of the two limits.
set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]

# Keep the flow's cells out of the repair (see route_repair_start.tcl)
set_dont_use $::env(DONT_USE_CELLS)

# Leave scan_en out of the repair (see the script)
source $::env(COMMON_FLOW)/scan_enable.tcl

# Set the routing layers as global routing had them
source $::env(PLATFORM_DIR)/fastroute.tcl
if { [info exists ::env(ROUTE_LAYER_ADJUSTMENT)] } {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTE_LAYER_ADJUSTMENT)
}

source $::env(COMMON_FLOW)/eco_report.tcl
report_state "before repair"

# Record each net's pins, their cells and places
proc net_signature { net } {
  set pins {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    lappend pins "[$inst getName]/[[$term getMTerm] getName]:[[$inst getMaster] getName]@[$inst getLocation]"
  }
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  return [lsort $pins]
}
set signatures [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set signatures [$net getName] [net_signature $net]
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Trim hold cells and buffers that setup cannot afford
# This comes before the incremental global route starts: removing buffers
# inside it was followed by GRT-0232 (routing congestion too high) in the
# hold repair of lane run 28's first global-route repair. A load pin of each
# removed buffer is connected again inside an incremental route of its own,
# so that the router takes the merged net as changed and routes it before
# the repair reads its route (see below).
source $::env(COMMON_FLOW)/hold_cells.tcl
source $::env(COMMON_FLOW)/hold_trim.tcl
set ::hold_trim_loads {}
if { !$shift } {
  set trimmed [hold_cells_trim $::env(ECO_HOLD_MARGIN) 2000 \
    {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L}]
  puts "ECO: $trimmed hold cells swapped for faster cells on paths that miss setup"
  set removed [hold_buffers_remove $::env(ECO_HOLD_MARGIN) 2000]
  puts "ECO: $removed hold buffers taken out on paths that miss setup"
  report_state "after hold cell trim"
}

# Make a net again with its pins, name and signal type
# Inside an incremental global route this is how the router learns that a
# net is to be routed. Reconnecting one pin of a changed net, as this stage
# did before, left the net's old guides in place: on lane run 34's first
# round database all 157 nets that the repair had changed kept the guides
# of their routes from before the repair, two of them ran over an index
# buffer far from their new buffer's pin, and their detailed route left
# shorts there in every session. Returns the new net.
proc renew_net { block net } {
  set name [$net getName]
  set fresh [odb::dbNet_create $block ${name}_eco_copy]
  $fresh setSigType [$net getSigType]
  set rule [$net getNonDefaultRule]
  if { $rule ne "NULL" } {
    $fresh setNonDefaultRule $rule
  }
  foreach term [$net getITerms] {
    $term disconnect
    $term connect $fresh
  }
  foreach term [$net getBTerms] {
    $term disconnect
    $term connect $fresh
  }
  odb::dbNet_destroy $net
  $fresh rename $name
  return $fresh
}

# Route the nets that took a removed buffer's loads
# A load that was itself removed later is skipped, because that removal
# recorded its own load. The merged nets are routed globally before the
# repair starts: in lane run 31 the second round stopped in design-rule
# repair with RSZ-0074 on u_back/g_buffer[0].b_merge_write ("found route to
# 1 pins, expected 7"), whose hold buffer had been taken out and whose loads
# were joined inside the repair's own incremental session, so that the
# repair's buffering read the net's route from before. The incremental
# route is opened and closed with no such net as well, since the setup
# repair's rebuffering reads the global router's grid: lane run 35's fourth
# round, which took out no hold buffer, stopped there with signal 11 in
# GlobalRouter::getPinGridPositions.
remove_fillers
global_route -start_incremental
set renewed {}
foreach load $::hold_trim_loads {
  lassign $load inst_name pin_name
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    continue
  }
  set net [[$inst findITerm $pin_name] getNet]
  if { $net eq "NULL" || [$net getName] in $renewed } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  lappend renewed [[renew_net $block $net] getName]
}
global_route -end_incremental -allow_congestion

# Repair design rules, setup and hold
# The repair runs outside an incremental global route, which is opened
# after it for the changed nets alone (below): inside one, with the
# placement estimate in force, the first round's setup repair stopped with
# GRT-0703 ("No segment was found in the routing that connects to the pin
# position").
if { !$shift } {
  repair_design -verbose
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
}

# Buffer the drivers still over the slew limit (see the script)
# In lane run 26, design-rule repair on the extracted route left 12 pins
# over the limit; the worst, at 0.365 ns before it and 0.360 ns after, were
# the loads of one NAND2x2 driving five cells in u_rewrite. The buffers
# are made through the database, so their nets are estimated only at the
# next resizer command; they come before hold repair, which then times the
# paths through them. Placed after it, they left a trial of this stage with
# hold at -68.4 ps in the report below, where hold repair had ended at
# +2.3 ps.
# Each buffer then moves along its wire (see eco_slew_place.tcl).
if { !$shift } {
  source $::env(COMMON_FLOW)/slew_drivers.tcl
  source $::env(COMMON_FLOW)/eco_slew_place.tcl
  set slow [buffer_slow_drivers $::env(ECO_SLEW_BUFFER) eco_slew_$::env(ECO_ROUND)]
  set moved [place_slow_driver_buffers eco_slew_$::env(ECO_ROUND) $slow]
  puts "ECO: $slow buffers at slow drivers, $moved of them moved along their wires"
}
hold_repair -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 \
  -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT) -verbose

# Delay cells where hold repair left endpoints short (RSZ-0064)
lassign [hold_cells_ahead [hold_failing_pins 2000] $::env(ECO_HOLD_DELAY_CELL) \
  eco_hold_$::env(ECO_ROUND)] added removed
puts "ECO: $added delay cells ahead of hold endpoints, $removed taken out for setup"
report_state "after repair, before route"

# Legalize new and resized cells alone
# Unchanged cells are locked, so that their wiring stays valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
    && [dict get $masters $name] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# Remove the wiring of every changed or new net
set rerouted {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { [dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $net
}
puts "ECO: [llength $locked] cells held, [llength $rerouted] nets to route again"

# Route the changed nets globally and write the database for detailed routing
# Each changed or new net is made again inside the incremental route (see
# renew_net above): the route knows only the nets that were there when it
# started, and keeps the old guides of a net whose pin is only connected
# again. Overflow is allowed and left to the detailed route: on lane run
# 29's second round database, a third round's 59 nets stopped with GRT-0116
# on one unit of overflow on M3 of one tile.
set rerouted_names {}
global_route -start_incremental
foreach net $rerouted {
  lappend rerouted_names [[renew_net $block $net] getName]
}
set rerouted_set [dict create]
foreach name $rerouted_names {
  dict set rerouted_set $name 1
}
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$::env(ECO_ROUND).rpt

# Stop if a net to be routed has a pin that no guide of it covers
# The detailed route leaves a net without guides unrouted and fails only at
# its end, and routes a pin outside its guides off them (see renew_net).
# Each net made again here is checked pin by pin; any other net without a
# wire must have guides.
source $::env(COMMON_FLOW)/eco_guides.tcl
set unguided {}
foreach name $rerouted_names {
  set net [$block findNet $name]
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [pins_outside_guides $net]] > 0 } {
    lappend unguided $name
  }
}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] ne "NULL" || [dict exists $rerouted_set [$net getName]] } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0 } {
    lappend unguided [$net getName]
  }
}
if { [llength $unguided] > 0 } {
  foreach name [lrange $unguided 0 19] {
    puts "ECO: $name: pins outside its guides: [pins_outside_guides [$block findNet $name]]"
  }
  write_db $::env(RESULTS_DIR)/5_4_eco_unguided.odb
  utl::error FLW 60 "[llength $unguided] nets to be routed have a pin outside their guides: [lrange $unguided 0 9]"
}
puts "ECO: [llength $rerouted_names] nets made again and routed globally, each pin under a guide"
write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
