# Flat timing by lane interface

proc fail_now { message } {
  puts "FAIL flat_interfaces: $message"
  puts "FLAT INTERFACES FAILED"
  exit 1
}

set corner $::env(FLAT_CORNER)
if { $corner eq "slow" } {
  set side max
  set check setup
} elseif { $corner eq "fast" } {
  set side min
  set check hold
} else {
  fail_now "FLAT_CORNER is '$corner', not slow or fast"
}

# Check every input exists
set inputs {}
foreach variable {FLAT_LIBERTY FLAT_NETLISTS FLAT_SDC FLAT_SPEF FLAT_BLOCK_SPEF} {
  if { ![info exists ::env($variable)] || [llength $::env($variable)] == 0 } {
    fail_now "$variable names no file"
  }
  lappend inputs {*}$::env($variable)
}
foreach file $inputs {
  if { ![file readable $file] } {
    fail_now "there is no file $file"
  }
}
set reports $::env(FLAT_REPORTS)
file mkdir $reports

# Read libraries, netlists and parasitics
# clk and ring_clk are asynchronous and share no period, which the timer
# reports for every search, so that warning is not shown.
sta::suppress_msg 1212 1010
foreach file $::env(FLAT_LIBERTY) {
  read_liberty $file
}
foreach file $::env(FLAT_NETLISTS) {
  read_verilog $file
}
link_design dict_cluster
read_spef $::env(FLAT_SPEF)
set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == dict_lane"] { get_full_name $cell }]]
if { [llength $lanes] != 8 } {
  fail_now "[llength $lanes] lanes, 8 expected"
}
foreach lane $lanes {
  read_spef -path $lane $::env(FLAT_BLOCK_SPEF)
}

# Read constraints as flat timing does
set ::SIGNOFF_MODE 1
set ::clock_tree_built 1
source [file join [file dirname [info script]] flat_reference.tcl]
read_constraints_outside $::env(FLAT_SDC) $lanes
set_propagated_clock [all_clocks]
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

# Check the port budgets' reference register
set faults [check_reference $reports/interfaces_constraints_$corner.sdc]
if { [llength $faults] > 0 } {
  fail_now "[llength $faults] faults in the port budgets' reference: [lrange $faults 0 4]"
}

# Report the worst path through each interface of each lane
set interfaces {
  strings        {str_in_valid str_in_data[*]}
  string_credits {str_in_credit}
  results        {res_out_valid res_out_data[*] res_out_kind[*] res_out_last res_out_request res_out_release}
  result_credits {res_out_credit}
  page_in        {page_in[*]}
  page_out       {page_out[*]}
  ring_in        {ring_in[*]}
  ring_out       {ring_out[*]}
  resets         {rst_n ring_rst_n}
}
set unconstrained {}
puts "Worst $check slack at the $corner corner through each lane interface (ps):"
puts [format "  %-16s %s" interface [join [lmap lane $lanes { format %9s [string map {u_lane_ lane} $lane] }] ""]]
foreach {interface patterns} $interfaces {
  set line [format "  %-16s" $interface]
  foreach lane $lanes {
    set pins [get_pins [lmap pattern $patterns { string cat $lane/ $pattern }]]
    set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1]
    set worst ""
    foreach path_end $paths {
      set slack [get_property $path_end slack]
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
      }
    }
    if { $worst eq "" } {
      append line [format %9s none]
      lappend unconstrained "$lane $interface"
    } else {
      append line [format %9.1f $worst]
    }
  }
  puts $line
}

# Report verdict
# An interface without a timed path would hide a missing constraint.
if { [llength $unconstrained] > 0 } {
  fail_now "no timed path through [llength $unconstrained] lane interfaces: [lrange $unconstrained 0 4]"
}
puts "FLAT INTERFACES REPORTED at $corner"
