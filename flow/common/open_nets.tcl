# Open nets of the routed database

# Run E11's repair stage left the clock trunk net clk_trunk_8 open between
# two trunk buffers although its route reported no violation, and no cell on
# the net had changed. Extraction shows such a net as partly annotated. OPEN_NETS_MODE=find extracts the routed
# database and writes the open nets' names; OPEN_NETS_MODE=free, in a
# session of its own (extraction rewrites the wiring in memory), removes
# their wires and routes them globally for the repair stage's detailed
# route (eco_route.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set list_file $::env(RESULTS_DIR)/5_5_open_nets.txt

if { $::env(OPEN_NETS_MODE) eq "find" } {
  # Extract and list the partly annotated drivers' nets
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_5_open_nets.spef
  write_spef $spef
  read_spef $spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set section none
  set nets {}
  foreach line [split $report "\n"] {
    if { [regexp {^Found \d+ partially unannotated drivers\.$} $line] } {
      set section partial
    } elseif { [regexp {^Found \d+ unannotated drivers\.$} $line] } {
      set section unannotated
    } elseif { $section eq "partial" && [regexp {^ (\S+)$} $line -> driver] } {
      set pin [get_pins -quiet $driver]
      if { [llength $pin] != 1 } {
        set pin [get_ports -quiet $driver]
      }
      if { [llength $pin] != 1 } {
        utl::error FLW 54 "Open nets: driver $driver cannot be found"
      }
      lappend nets [get_full_name [get_nets -of_objects $pin]]
    }
  }
  if { $section eq "none" } {
    utl::error FLW 55 "Open nets: the annotation report could not be read"
  }
  set stream [open $list_file w]
  if { [llength $nets] > 0 } {
    puts $stream [join [lsort -unique $nets] "\n"]
  }
  close $stream
  file delete $spef
  puts "Open nets: [llength $nets] ([join $nets {, }])"
  exit 0
}

# Remove the open nets' wires and route them globally
set stream [open $list_file]
set names [split [string trim [read $stream]] "\n"]
close $stream
remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
if { [info exists ::env(ROUTE_LAYER_ADJUSTMENT)] } {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTE_LAYER_ADJUSTMENT)
}
global_route -start_incremental
foreach name $names {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 56 "Open nets: $name is not in the design"
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Move the guides as the level's global route stage does
# Without it the trunk's wide wires were routed on the low layers, and the
# first route iteration on clk_trunk_8 alone ran 10 minutes into 487
# violations.
if { [info exists ::env(OPEN_NETS_GUIDES)] } {
  source $::env(OPEN_NETS_GUIDES)
}
write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
puts "Open nets: wires of [llength $names] nets removed and routed globally"
