# SLVT share

set limit_pct 35.0
if { [info exists ::env(SLVT_LIMIT_PCT)] } {
  set limit_pct $::env(SLVT_LIMIT_PCT)
}
set misses 0

set check_name slvt
set check_title "SLVT SHARE"
source [file join [file dirname [info script]] measure_common.tcl]

# Count cells of one block by flavour
# The judged share is that of logic cells. Fill, decap (LEF class CORE
# SPACER) and taps (CORE WELLTAP) are counted apart, because the flow places
# them by area and not by timing. Macros (SRAMs, hardened lanes) are counted
# by master only.
proc count_cells { block } {
  set counts [dict create logic 0 logic_SL 0 physical 0 physical_SL 0 blocks 0]
  set odd {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if { $type eq "BLOCK" } {
      dict incr counts blocks
      dict incr counts block:$name
      continue
    }
    if { ![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> flavour] } {
      lappend odd "[$inst getName] ($name)"
      continue
    }
    if { $type eq "CORE_SPACER" || $type eq "CORE_WELLTAP" } {
      set kind physical
    } elseif { [string match CORE* $type] } {
      set kind logic
    } else {
      lappend odd "[$inst getName] ($name, $type)"
      continue
    }
    dict incr counts $kind
    if { $flavour eq "SL" } {
      dict incr counts ${kind}_SL
    }
  }
  if { [llength $odd] > 0 } {
    fail_now "[llength $odd] instances of no known ASAP7 flavour or class: [lrange $odd 0 4]"
  }
  return $counts
}

proc percent { part whole } {
  if { $whole == 0 } {
    return 0.0
  }
  return [expr { 100.0 * $part / $whole }]
}

# Report one set of counts
proc report_share { label counts } {
  set logic [dict get $counts logic]
  set logic_slvt [dict get $counts logic_SL]
  set all [expr { $logic + [dict get $counts physical] }]
  set all_slvt [expr { $logic_slvt + [dict get $counts physical_SL] }]
  set share [percent $logic_slvt $logic]
  puts [format "%s: %d of %d logic cells SLVT, %.1f %%; %d of %d with fill, decap and taps, %.1f %%" \
    $label $logic_slvt $logic $share $all_slvt $all [percent $all_slvt $all]]
  report_check "slvt $label" [expr { $logic > 0 && $share <= $::limit_pct }] \
    [format "%.1f %% of logic cells (limit %.0f %%)" $share $::limit_pct]
}

# Count the lane
set lane [count_cells [open_block MEASURE_LANE_ODB]]
report_share dict_lane $lane

# Count the spine's own cells
set cluster [count_cells [open_block MEASURE_CLUSTER_ODB]]
report_share dict_cluster_spine $cluster

# Count the cluster with every lane
set lanes 0
if { [dict exists $cluster block:dict_lane] } {
  set lanes [dict get $cluster block:dict_lane]
}
if { $lanes != 8 } {
  report_check "slvt lanes" 0 "$lanes dict_lane instances in the cluster, 8 expected"
}
set whole [dict create]
foreach key {logic logic_SL physical physical_SL} {
  dict set whole $key [expr { [dict get $cluster $key] + $lanes * [dict get $lane $key] }]
}
report_share "dict_cluster with $lanes lanes" $whole

# Report verdict
if { $misses > 0 } {
  puts "SLVT SHARE FAILED: $misses checks missed"
  exit 1
}
puts "SLVT SHARE PASSED"
