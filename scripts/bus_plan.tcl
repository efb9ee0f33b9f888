# Bus plan figures of the routed cluster

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
sta::suppress_msg 1212
set output $::env(BUS_PLAN_OUTPUT)
set pins_output $::env(BUS_PLAN_PINS)
set run $::env(BUS_PLAN_RUN)
foreach variable {BUS_PLAN_ODB BUS_PLAN_SPEF} {
  if { ![file readable $::env($variable)] } {
    puts "FAIL bus_plan: $variable names no file ($::env($variable))"
    exit 1
  }
}
puts "Reading $::env(BUS_PLAN_ODB)"
read_db $::env(BUS_PLAN_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
puts "Reading $::env(BUS_PLAN_SPEF)"
read_spef $::env(BUS_PLAN_SPEF)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set micron [expr { double([$block getDbUnitsPerMicron]) }]

proc is_repeater { inst } {
  return [regexp {^(BUF|INV|HB)[0-9]*x} [[$inst getMaster] getName]]
}

proc is_register { inst } {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_lane { inst } {
  return [expr { [[$inst getMaster] getName] eq "dict_lane" }]
}

proc is_port { term } {
  return [string match *_p_odb__dbBTerm $term]
}

proc pin_name { term } {
  if { [is_port $term] } {
    return [$term getName]
  }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Return the group of a register, lane pin or port: its name without the bit
proc group_name { term } {
  if { [is_port $term] } {
    set name "pins [$term getName]"
  } elseif { [is_lane [$term getInst]] } {
    set name [pin_name $term]
  } elseif { ![is_register [$term getInst]] } {
    return logic
  } else {
    set name [[$term getInst] getName]
  }
  regsub {\\?\[[0-9]+\\?\][^\[\]]*$} $name {} name
  return $name
}

# Add a net's routed length on each layer to the global array named by lengths
proc add_wire { net lengths } {
  upvar #0 $lengths length
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while { 1 } {
    set opcode [$decoder next]
    if { $opcode == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION ||
         $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE } {
      set previous {}
    }
    if { $opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT } {
      set layer [[$decoder getLayer] getName]
      set point [lrange [$decoder getPoint] 0 1]
      if { [llength $previous] == 3 && [lindex $previous 2] eq $layer } {
        set step [expr { abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1]) }]
        if { ![info exists length($layer)] } {
          set length($layer) 0
        }
        set length($layer) [expr { $length($layer) + $step }]
      }
      set previous [concat $point $layer]
    }
  }
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return $bterm
    }
  }
  return NULL
}

proc signal_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc signal_outputs { inst } {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend outputs $iterm
    }
  }
  return $outputs
}

# Return the driver of a sink through repeaters
proc trace_back { sink } {
  set nets {}
  set repeaters {}
  while { 1 } {
    set net [$sink getNet]
    set driver [net_driver $net]
    lappend nets $net
    if { $driver eq "NULL" || [is_port $driver] || ![is_repeater [$driver getInst]] } {
      return [list $driver $nets $repeaters]
    }
    lappend repeaters [$driver getInst]
    set sink [signal_input [$driver getInst]]
  }
}

# Return the loads of a driver through repeaters
proc trace_forward { driver } {
  set loads {}
  set nets {}
  set repeaters {}
  set pending [list $driver]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending source]
    set net [$source getNet]
    lappend nets $net
    foreach iterm [$net getITerms] {
      # Skip scan inputs, which would lead along the chains.
      if { $iterm eq $source || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI" } {
        continue
      }
      if { [is_repeater [$iterm getInst]] } {
        lappend repeaters [$iterm getInst]
        lappend pending {*}[signal_outputs [$iterm getInst]]
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        lappend loads $bterm
      }
    }
  }
  return [list $loads $nets $repeaters]
}

# Return the number of the hop of a bus from group A to group B
set hop_numbers [dict create]
proc hop_key { bus from to } {
  set key [list $bus $from $to]
  if { [dict exists $::hop_numbers $key] } {
    return [dict get $::hop_numbers $key]
  }
  set number [dict size $::hop_numbers]
  dict set ::hop_numbers $key $number
  upvar #0 hops_$number route
  set route(bits) 0
  set route(repeaters) {}
  set route(from_pins) {}
  set route(to_pins) {}
  set route(to_insts) {}
  return $number
}

proc record_hop { key source sink nets repeaters } {
  upvar #0 hops_$key route
  incr route(bits)
  lappend route(from_pins) [pin_name $source]
  lappend route(to_pins) [pin_name $sink]
  if { ![is_port $sink] } {
    lappend route(to_insts) $sink
  }
  foreach net $nets {
    add_wire $net wires_$key
  }
  foreach repeater $repeaters {
    set master [[$repeater getMaster] getName]
    regsub {_ASAP7_75t_.*$} $master {} master
    dict incr route(repeaters) $master
  }
}

# Follow a bus from lane pins into the lane, hop by hop towards the source
set traced [dict create]
proc follow_back { bus sinks } {
  while { [llength $sinks] > 0 } {
    set next {}
    foreach sink $sinks {
      # Trace a register shared by several lanes once.
      if { [dict exists $::traced $sink] } {
        continue
      }
      dict set ::traced $sink 1
      lassign [trace_back $sink] driver nets repeaters
      if { $driver eq "NULL" } {
        continue
      }
      set key [hop_key $bus [group_name $driver] [group_name $sink]]
      record_hop $key $driver $sink $nets $repeaters
      if { ![is_port $driver] && [is_register [$driver getInst]] } {
        set data [[$driver getInst] findITerm D]
        if { $data ne "NULL" && [$data getNet] ne "NULL" } {
          lappend next $data
        }
      } elseif { ![is_port $driver] && ![is_lane [$driver getInst]] } {
        upvar #0 hops_$key route
        set route(logic_before) 1
      }
    }
    set sinks [lsort -unique $next]
  }
}

# Follow a bus from its drivers away from the lane, hop by hop towards the loads
proc follow_forward { bus drivers } {
  while { [llength $drivers] > 0 } {
    set next {}
    foreach driver $drivers {
      lassign [trace_forward $driver] loads nets repeaters
      set first 1
      foreach load $loads {
        if { ![is_port $load] && [is_lane [$load getInst]] && ![is_port $driver] &&
             [is_lane [$driver getInst]] } {
          continue
        }
        if { ![is_port $load] && ![is_register [$load getInst]] && ![is_lane [$load getInst]] } {
          set key [hop_key $bus [group_name $driver] logic]
          upvar #0 hops_$key route
          set route(logic_after) 1
          if { $first } {
            record_hop $key $driver $load $nets $repeaters
            set first 0
          }
          continue
        }
        set key [hop_key $bus [group_name $driver] [group_name $load]]
        if { $first } {
          record_hop $key $driver $load $nets $repeaters
          set first 0
        } else {
          upvar #0 hops_$key route
          incr route(bits)
          lappend route(from_pins) [pin_name $driver]
          lappend route(to_pins) [pin_name $load]
          if { ![is_port $load] } {
            lappend route(to_insts) $load
          }
        }
        if { ![is_port $load] && [is_register [$load getInst]] } {
          lappend next {*}[signal_outputs [$load getInst]]
        }
      }
    }
    set drivers [lsort -unique $next]
  }
}

proc lane_terms { lane patterns } {
  set inst [$::block findInst u_lane_$lane]
  set terms {}
  foreach iterm [$inst getITerms] {
    foreach pattern $patterns {
      if { [string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" } {
        lappend terms $iterm
      }
    }
  }
  return $terms
}

proc port_terms { patterns } {
  set terms {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL" } {
        lappend terms $bterm
      }
    }
  }
  return $terms
}

# Trace the buses of every lane
set lane_names {0 E0 1 E1 2 E2 3 E3 4 W0 5 W1 6 W2 7 W3}
set lane_buses {
  "Strings"         back    {str_in_valid str_in_data*}
  "String credits"  forward {str_in_credit}
  "Results"         forward {res_out_valid res_out_data* res_out_kind* res_out_last res_out_request res_out_release}
  "Result credits"  back    {res_out_credit}
  "Page bus"        back    {page_in*}
  "Page bus"        forward {page_out*}
  "Ring"            back    {ring_in*}
  "Ring"            forward {ring_out*}
  "Core reset"      back    {rst_n}
  "Ring reset"      back    {ring_rst_n}
}
foreach lane {0 1 2 3 4 5 6 7} {
  foreach {bus direction patterns} $lane_buses {
    puts "Tracing $bus of lane [dict get $lane_names $lane]"
    if { $direction eq "back" } {
      follow_back $bus [lane_terms $lane $patterns]
    } else {
      follow_forward $bus [lane_terms $lane $patterns]
    }
  }
}

# Trace the buses from the cluster pins to the first logic
# The other buses are traced to their pins from the lanes.
set port_buses {
  "Strings"         forward {str_in_valid* str_in_data*}
  "Results"         back    {res_out_valid* res_out_data* res_out_column* res_out_kind* res_out_last*}
  "Result credits"  forward {res_out_credit*}
  "Ready"           back    {core_ready}
}
foreach {bus direction patterns} $port_buses {
  puts "Tracing $bus from the cluster pins"
  if { $direction eq "back" } {
    follow_back $bus [port_terms $patterns]
  } else {
    follow_forward $bus [port_terms $patterns]
  }
}

# Measure the worst path of one hop at the slow corner
proc sta_pins { names } {
  set pins {}
  foreach name [lsort -unique $names] {
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      set pin [get_ports -quiet $name]
    }
    lappend pins {*}$pin
  }
  return $pins
}

proc worst_path { paths } {
  set worst {}
  foreach path_end $paths {
    set slack [get_property $path_end slack]
    if { $worst eq "" || $slack < [lindex $worst 0] } {
      set points [get_property $path_end points]
      set start [get_property [lindex $points 0] arrival]
      set end [get_property [lindex $points end] arrival]
      set worst [list $slack [expr { $end - $start }]]
    }
  }
  return $worst
}

proc hop_timing { key number } {
  upvar #0 hops_$number route
  set from [sta_pins $route(from_pins)]
  set to [sta_pins $route(to_pins)]
  if { [lindex $key 2] eq "logic" } {
    return [worst_path [find_timing_paths -through $from -path_delay max -group_path_count 1]]
  }
  if { [info exists route(logic_before)] } {
    return [worst_path [find_timing_paths -to $to -path_delay max -group_path_count 1]]
  }
  return [worst_path [find_timing_paths -through $from -to $to -path_delay max -group_path_count 1]]
}

# Format repeaters, wire and position of one hop
proc format_repeaters { repeaters } {
  if { [dict size $repeaters] == 0 } {
    return "none"
  }
  set parts {}
  foreach master [lsort [dict keys $repeaters]] {
    lappend parts "[dict get $repeaters $master] ``$master``"
  }
  return [join $parts ", "]
}

proc format_wire { number bits } {
  upvar #0 wires_$number length
  if { ![array exists length] } {
    return "none"
  }
  set total 0
  foreach layer [array names length] {
    incr total $length($layer)
  }
  if { $total == 0 } {
    return "none"
  }
  set parts {}
  foreach layer [lsort [array names length]] {
    set share [expr { round(100.0 * $length($layer) / $total) }]
    if { $share > 0 } {
      lappend parts "$layer $share%"
    }
  }
  return [format "%.0f um (%s)" [expr { $total / $::micron / $bits }] [join $parts ", "]]
}

# Registers are placed by their cell, lane pins by the pin
proc format_position { terms } {
  if { [llength $terms] == 0 } {
    return "cluster pins"
  }
  set xs {}
  set ys {}
  foreach term [lsort -unique $terms] {
    if { [is_lane [$term getInst]] } {
      set box [$term getBBox]
    } else {
      set box [[$term getInst] getBBox]
    }
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::micron }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2.0 / $::micron }]
  }
  set count [llength $xs]
  set x [expr { [tcl::mathop::+ {*}$xs] / $count }]
  set y [expr { [tcl::mathop::+ {*}$ys] / $count }]
  return [format "%.0f, %.0f (y %.0f to %.0f)" $x $y [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

proc format_time { value } {
  if { $value eq "" } {
    return "unconstrained"
  }
  return [format "%.0f" $value]
}

proc table_header { out title widths columns } {
  puts $out $title
  puts $out [string repeat "-" [string length $title]]
  puts $out ""
  puts $out ".. list-table::"
  puts $out "   :header-rows: 1"
  puts $out "   :widths: $widths"
  puts $out ""
  set first 1
  foreach column $columns {
    puts $out [expr { $first ? "   * - $column" : "     - $column" }]
    set first 0
  }
}

proc table_row { out cells } {
  set first 1
  foreach cell $cells {
    puts $out [expr { $first ? "   * - $cell" : "     - $cell" }]
    set first 0
  }
}

proc display { name } {
  return [string map {\\ ""} $name]
}

# Write one table for each bus
set out [open $output w]
puts $out ".. Generated by scripts/bus_plan.tcl (make bus-plan) from the routed cluster of $run."
puts $out ".. Rerun the generator instead of editing this file."
puts $out ""
set buses {}
dict for {key number} $hop_numbers {
  dict lappend buses [lindex $key 0] [list $key $number]
}
set registers [dict create]
dict for {bus hops} $buses {
  puts "Timing $bus: [llength $hops] hops"
  table_header $out $bus "24 24 6 16 16 14 8 8" {From To Bits "Buffers and inverters" "Wire per bit" "Far end (x, y um)" \
    "Delay (ps)" "Slack (ps)"}
  foreach hop $hops {
    lassign $hop key number
    upvar #0 hops_$number route
    lassign $key bus from to
    lassign [hop_timing $key $number] slack delay
    set to_text [expr { $to eq "logic" ? "logic" : "``[display $to]``" }]
    set from_text [expr { $from eq "logic" ? "logic" : "``[display $from]``" }]
    table_row $out [list $from_text $to_text $route(bits) [format_repeaters $route(repeaters)] \
      [format_wire $number $route(bits)] [format_position $route(to_insts)] [format_time $delay] [format_time $slack]]
    foreach term $route(to_insts) {
      if { [is_register [$term getInst]] } {
        dict set registers $to $term 1
      }
    }
  }
  puts $out ""
}

# Write the register groups that the buses pass
table_header $out "Registers" "40 10 50" {Group Registers "Centre, x and y range (um)"}
foreach group [lsort -dictionary [dict keys $registers]] {
  set terms [dict keys [dict get $registers $group]]
  set xs {}
  foreach term $terms {
    set box [[$term getInst] getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2.0 / $micron }]
  }
  table_row $out [list "``[display $group]``" [llength $terms] \
    "[format_position $terms], x [format {%.0f to %.0f} [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]"]
}
puts $out ""

# Write the clocks and scan_en at each lane pin
table_header $out "Clocks and scan enable" "20 12 40 14 14" {Lane "Pin" Repeaters "Latency (ps)" "Slack (ps)"}
foreach lane {0 1 2 3 4 5 6 7} {
  foreach pin_name {clk ring_clk} {
    set iterm [[$block findInst u_lane_$lane] findITerm $pin_name]
    lassign [trace_back $iterm] driver nets repeaters
    set masters {}
    foreach repeater $repeaters {
      set master [[$repeater getMaster] getName]
      regsub {_ASAP7_75t_.*$} $master {} master
      dict incr masters $master
    }
    set latency 0.0
    set vertex [lindex [[get_pins u_lane_$lane/$pin_name] vertices] 0]
    dict for {edge time} [::clock_arrival::edges $vertex rise max] {
      set latency [expr { max($latency, $time) }]
    }
    table_row $out [list [dict get $lane_names $lane] "``$pin_name``" [format_repeaters $masters] \
      [format_time [sta::time_sta_ui $latency]] "clock"]
  }
  lassign [worst_path [find_timing_paths -from [get_ports scan_en] -to [get_pins u_lane_$lane/scan_en] \
    -path_delay max -group_path_count 1]] slack delay
  lassign [trace_forward [$block findBTerm scan_en]] loads nets repeaters
  table_row $out [list [dict get $lane_names $lane] "``scan_en``" "[llength $repeaters] repeaters on the whole tree" \
    [format_time $delay] [format_time $slack]]
}
puts $out ""
close $out
puts "Bus plan table written to $output"

# Find the edge, layer and offset of every cluster pin
set die [$block getDieArea]
set pin_groups [dict create]
set page_x [dict create]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $micron }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $micron }]
      if { [$box yMin] <= [$die yMin] } {
        set edge south
      } elseif { [$box yMax] >= [$die yMax] } {
        set edge north
      } elseif { [$box xMin] <= [$die xMin] } {
        set edge west
      } else {
        set edge east
      }
      set offset [expr { $edge in {south north} ? $x : $y }]
      set name [$bterm getName]
      regsub {\[[0-9]+\]$} $name {} group
      if { [regexp {^page_(in|out)\[([0-9]+)\]$} $name -> direction bit] } {
        dict set page_x $bit $direction $x
      }
      dict lappend pin_groups [list $edge $group] [list $offset [[$box getTechLayer] getName]]
    }
  }
}

# Write the pins by edge
set out [open $pins_output w]
puts $out ".. Generated by scripts/bus_plan.tcl (make bus-plan) from the routed cluster of $run."
puts $out ".. Rerun the generator instead of editing this file."
puts $out ""
puts $out ".. list-table::"
puts $out "   :header-rows: 1"
puts $out "   :widths: 12 24 8 16 20 20"
puts $out ""
table_row $out {Edge Port Pins Layers "First offset (um)" "Last offset (um)"}
foreach key [lsort -index 0 [lsort -dictionary -index 1 [dict keys $pin_groups]]] {
  set shapes [lsort -real -index 0 [dict get $pin_groups $key]]
  set layers [lsort -unique [lmap shape $shapes { lindex $shape 1 }]]
  table_row $out [list [lindex $key 0] "``[lindex $key 1]``" [llength $shapes] [join $layers ", "] \
    [format %.3f [lindex $shapes 0 0]] [format %.3f [lindex $shapes end 0]]]
}
puts $out ""

# Check that each page bit leaves at the x where it enters
set worst 0.0
dict for {bit ends} $page_x {
  if { [dict exists $ends in] && [dict exists $ends out] } {
    set worst [expr { max($worst, abs([dict get $ends in] - [dict get $ends out])) }]
  }
}
puts $out [format "The %d page bits leave on the south edge within %.3f um of the offset at which they enter on the north edge." \
  [dict size $page_x] $worst]
close $out
puts [format "Pins written to %s, page bus offsets north and south differ by at most %.3f um" $pins_output $worst]
