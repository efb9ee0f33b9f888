# Flat timing across both levels

set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
file mkdir $reports
set misses 0

proc fail_now { message } {
  puts "FAIL flat_timing: $message"
  puts "FLAT TIMING FAILED"
  exit 1
}

proc report_check { name ok detail } {
  if { $ok } {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::misses
  }
}

proc environment_list { variable } {
  if { ![info exists ::env($variable)] } {
    return {}
  }
  return $::env($variable)
}

# Check every input exists
if { $corner eq "slow" } {
  set side max
} elseif { $corner eq "fast" } {
  set side min
} else {
  fail_now "FLAT_CORNER is '$corner', not slow or fast"
}
set top $::env(FLAT_TOP)
set block [environment_list FLAT_BLOCK]
set liberty_files [environment_list FLAT_LIBERTY]
set netlists [environment_list FLAT_NETLISTS]
set top_spef $::env(FLAT_SPEF)
set inputs [concat $liberty_files $netlists [list $::env(FLAT_SDC) $top_spef]]
if { $block ne "" } {
  set block_spef $::env(FLAT_BLOCK_SPEF)
  lappend inputs $block_spef
}
if { [llength $liberty_files] == 0 || [llength $netlists] == 0 } {
  fail_now "FLAT_LIBERTY and FLAT_NETLISTS must name files"
}
set absent {}
foreach file $inputs {
  if { $file eq "" || ![file readable $file] } {
    lappend absent $file
  }
}
if { [llength $absent] > 0 } {
  fail_now "[llength $absent] inputs missing: $absent"
}

# Read libraries and netlists
# The kit's SLVT and LVT libraries repeat a timing group on an output pin of
# a few cells, which OpenSTA reports and ignores.
sta::suppress_msg 1212
foreach file $liberty_files {
  puts "Reading $file"
  read_liberty $file
}
foreach file $netlists {
  puts "Reading $file"
  read_verilog $file
}
link_design $top

# Check every leaf has a library cell
set leaves 0
set unbound {}
set iterator [sta::leaf_instance_iterator]
while { [$iterator has_next] } {
  set instance [$iterator next]
  incr leaves
  if { [$instance liberty_cell] eq "NULL" } {
    lappend unbound [get_full_name $instance]
  }
}
$iterator finish
if { [llength $unbound] > 0 } {
  fail_now "[llength $unbound] of $leaves leaf instances have no library cell: [lrange $unbound 0 4]"
}
puts "Linked $top: $leaves leaf instances"

# Find the block instances
set instances {}
if { $block ne "" } {
  foreach instance [get_cells -quiet -filter "ref_name == $block"] {
    if { [$instance is_leaf] } {
      fail_now "[get_full_name $instance] is a leaf cell, so $block was not read as a netlist"
    }
    lappend instances [get_full_name $instance]
  }
  set instances [lsort -dictionary $instances]
  set expected $::env(FLAT_BLOCK_COUNT)
  if { [llength $instances] != $expected } {
    fail_now "[llength $instances] instances of $block, $expected expected"
  }
  puts "Flattened $block: $instances"
}

# Read parasitics
puts "Reading $top_spef"
read_spef $top_spef
foreach instance $instances {
  puts "Reading $block_spef for $instance"
  read_spef -path $instance $block_spef
}

# Read constraints
# ::SIGNOFF_MODE holds scan_en at 0, and ::clock_tree_built propagates the
# clocks before the port budgets take their mean arrival, which counts the
# registers outside the block instances alone (see the script).
set ::SIGNOFF_MODE 1
set ::clock_tree_built 1
source [file join [file dirname [info script]] flat_reference.tcl]
read_constraints_outside $::env(FLAT_SDC) $instances
set_propagated_clock [all_clocks]
if { [llength $instances] > 0 } {
  # The cluster constraints lack two parts of the lane's own, so they are
  # repeated here. The SRAMs have only a typical view, so they take 10% each
  # way.
  set sram_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
  # clk and ring_clk meet only inside the lanes, so the lane's bound on its
  # ring to core crossing applies to the whole cluster unchanged.
  set_max_delay -ignore_clock_latency 943 -from [get_clocks clk] -to [get_clocks ring_clk]
  set_max_delay -ignore_clock_latency 943 -from [get_clocks ring_clk] -to [get_clocks clk]
  # Hold between asynchronous clocks has no meaning; the bound above stays.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
  # Hold between asynchronous clocks has no meaning; the bound above stays.
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
}

# Check the port budgets' reference register
set faults [check_reference $reports/constraints_$corner.sdc]
if { [llength $faults] == 0 } {
  report_check reference 1 "every port budget counts from a register outside the block instances"
} else {
  report_check reference 0 "[llength $faults] faults: [lrange $faults 0 4]"
}

# Return the loads of the whole net of a driver, across levels
proc net_loads { pin } {
  set loads 0
  set iterator [$pin connected_pin_iterator]
  while { [$iterator has_next] } {
    set other [$iterator next]
    if { [$other is_load] && ([$other is_leaf] || [$other is_top_level_port]) } {
      incr loads
    }
  }
  $iterator finish
  return $loads
}

proc find_named_pin { name } {
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" } {
    set pin [[sta::top_instance] find_pin $name]
  }
  return $pin
}

# Check every loaded net carries parasitics
# A net that crosses a block edge is annotated from both SPEF files, which
# OpenSTA joins at the block's pin, so it must reach all its loads too.
set annotation_file $reports/annotation_$corner.txt
report_parasitic_annotation -report_unannotated > $annotation_file
set stream [open $annotation_file]
set section none
set unloaded 0
set faults {}
set unparsed {}
foreach line [split [read $stream] "\n"] {
  if { [regexp {^Found (\d+) unannotated drivers\.$} $line -> count] } {
    set section unannotated
    set unannotated_count $count
  } elseif { [regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count] } {
    set section partial
    set partial_count $count
  } elseif { [regexp {^ (\S.*)$} $line -> name] && $section ne "none" } {
    set pin [find_named_pin $name]
    if { $pin eq "NULL" } {
      lappend unparsed $line
    } elseif { $section eq "partial" } {
      lappend faults "$name short of some loads"
    } elseif { [net_loads $pin] == 0 } {
      incr unloaded
    } else {
      lappend faults "$name without parasitics"
    }
  } elseif { ![regexp {^  \S} $line] && $line ne "" } {
    lappend unparsed $line
  }
}
close $stream
if { ![info exists unannotated_count] || ![info exists partial_count] || [llength $unparsed] > 0 } {
  fail_now "unread parasitic annotation report $annotation_file: [lrange $unparsed 0 2]"
}
puts "Parasitics: $unannotated_count drivers unannotated, $unloaded of them with no load;\
  $partial_count partly annotated"
report_check parasitics [expr { [llength $faults] == 0 }] \
  "[llength $faults] loaded nets short of parasitics [lrange $faults 0 4]"

# Report slack
if { $side eq "max" } {
  set check setup
} else {
  set check hold
}
set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
report_checks -path_delay $side -group_path_count 10 -format end > $reports/${check}_$corner.txt
report_checks -path_delay $side -fields {slew cap fanout} -digits 1 >> $reports/${check}_$corner.txt
report_check "$check $corner" [expr { $worst >= 0.0 }] [format "WNS %.1f ps, TNS %.1f ps" $worst $total]

# Report paths across block edges
if { [llength $instances] > 0 } {
  set edge_pins [get_pins -of_objects [get_cells $instances]]
  set crossing_file $reports/${check}_crossing_$corner.txt
  report_checks -path_delay $side -through $edge_pins -group_path_count 10 -format end > $crossing_file
  report_checks -path_delay $side -through $edge_pins -fields {slew cap fanout net} -digits 1 >> $crossing_file
  set crossing [find_timing_paths -path_delay $side -through $edge_pins -group_path_count 5 -sort_by_slack]
  puts "Worst $check paths across a block edge at $corner (full report in $crossing_file):"
  set lines {}
  foreach path_end $crossing {
    lappend lines [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
  foreach line [lsort -real -index 0 $lines] {
    puts [format "  %8.1f ps  %s -> %s" {*}$line]
  }
  if { [llength $crossing] == 0 } {
    report_check "$check crossing $corner" 0 "no constrained path crosses a block edge"
  }
}

# Report verdict
if { $misses > 0 } {
  puts "FLAT TIMING FAILED at $corner: $misses checks missed"
  exit 1
}
puts "FLAT TIMING PASSED at $corner"
