# Detailed route of the repair stage

# Load the repaired database, or the routed one whose open nets are freed
source $::env(SCRIPTS_DIR)/load.tcl
set open_list $::env(RESULTS_DIR)/5_4_eco_open_nets.txt
if { [file exists $open_list] } {
  load_design 5_4_eco_open.odb 5_route.sdc
} else {
  load_design 5_4_eco_repaired.odb 5_route.sdc
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]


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

# Signal nets that the router's violation report names
# Each violation lists its sources on one line ("srcs: net:NAME inst:NAME
# ..."); the supplies and the pins of cells are not rerouted. A violation
# without a srcs line, or a report that cannot be read, stops the stage.
proc violation_net_names { report } {
  if { ![file readable $report] } {
    utl::error FLW 49 "The router's violation report $report cannot be read"
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set nets {}
  set violations 0
  set sources 0
  foreach line [split $text "\n"] {
    if { [regexp {^violation type:} $line] } {
      incr violations
    } elseif { [regexp {^\s+srcs:(.*)$} $line -> names] } {
      incr sources
      foreach name [regexp -all -inline {\S+} $names] {
        if { [regexp {^net:(.+)$} $name -> net] && $net ni {VDD VSS} } {
          lappend nets $net
        }
      }
    }
  }
  if { $sources != $violations } {
    utl::error FLW 50 "$report: $violations violations but $sources source lines"
  }
  return [lsort -unique $nets]
}

# Remove the wires of nets named as the router prints them
# The router escapes brackets with a backslash; a name is looked up as
# printed and then without the escapes.
proc destroy_net_wires { block names } {
  foreach name $names {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if { $net eq "NULL" } {
      utl::error FLW 51 "The router's report names net $name, which is not in the design"
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}

# Nets of the drivers that extraction annotates in part
proc partly_annotated_nets { } {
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
  return [lsort -unique $nets]
}

# Free the open nets that the last session found
# Their wires are removed and routed globally again, with the level's own
# guide changes, before the detailed route below.
if { [file exists $open_list] } {
  set stream [open $open_list]
  set open_nets [split [string trim [read $stream]] "\n"]
  close $stream
  remove_fillers
  source $::env(PLATFORM_DIR)/fastroute.tcl
  if { [info exists ::env(ROUTE_LAYER_ADJUSTMENT)] } {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      $::env(ROUTE_LAYER_ADJUSTMENT)
  }
  global_route -start_incremental
  destroy_net_wires $block $open_nets
  global_route -end_incremental
  if { [info exists ::env(ECO_ROUTE_GUIDES)] } {
    source $::env(ECO_ROUTE_GUIDES)
  }
  file delete $open_list
  puts "ECO: wires of [llength $open_nets] open nets removed and routed globally ($open_nets)"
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
file delete $::env(REPORTS_DIR)/5_4_eco_drc.rpt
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

# Route again the nets at violations that the route left
# The route ends at a fixed iteration, and in lane run 26 it left 2
# violations between one net and a macro's pin edge. The wires of the nets
# that the router's report names are removed and the database is written
# back for the next session, as for DRT-1231, unless this is the last.
set violation_nets [violation_net_names $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
if { [llength $violation_nets] > 0 && $::env(ECO_ROUTE_ATTEMPT) < $::env(ECO_ROUTE_ATTEMPTS) } {
  destroy_net_wires $block $violation_nets
  write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
  puts "ECO: detailed route left violations on [llength $violation_nets] nets ($violation_nets);\
    their wires removed, to be routed by the next session"
  exit 0
}
puts "ECO: detailed route left violations on [llength $violation_nets] nets, in session\
  $::env(ECO_ROUTE_ATTEMPT) of $::env(ECO_ROUTE_ATTEMPTS)"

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

# Route again the nets that the route left open
# Run E11's repair stage left the clock trunk net clk_trunk_8 open between
# two trunk buffers, with no violation reported and no cell on the net
# changed. Extraction shows such a net as a partly annotated driver. The
# routed database is set aside for the next session, which frees and routes
# those nets; open nets after the last session stop the stage.
set open_nets [partly_annotated_nets]
if { [llength $open_nets] > 0 } {
  if { $::env(ECO_ROUTE_ATTEMPT) >= $::env(ECO_ROUTE_ATTEMPTS) } {
    utl::error FLW 56 "Nets left open after the last route session: $open_nets"
  }
  set stream [open $open_list w]
  puts $stream [join $open_nets "\n"]
  close $stream
  file rename -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_4_eco_open.odb
  puts "ECO: [llength $open_nets] nets left open ($open_nets), to be routed by the next session"
  exit 0
}
# The round's timing on this route is read in a session of its own, with the
# constraints as sign-off reads them (eco_check.tcl).
