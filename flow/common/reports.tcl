# Stage reports

# Report utilization and cell counts
proc report_area_and_cells { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
  set macro_area 0.0
  set cell_area 0.0
  set tap_area 0.0
  set cells 0
  set flops 0
  set scan_flops 0
  set gates 0
  set buffers 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    if { [$master getType] eq "BLOCK" } {
      set macro_area [expr { $macro_area + $area }]
      continue
    }
    if { [string match TAPCELL* $name] } {
      set tap_area [expr { $tap_area + $area }]
      continue
    }
    incr cells
    set cell_area [expr { $cell_area + $area }]
    if { [regexp {^(DFF|SDF|DHL|DLL)} $name] } { incr flops }
    if { [string match SDFH* $name] } { incr scan_flops }
    if { [string match ICG* $name] } { incr gates }
    if { [regexp {^(BUF|INV|HB)} $name] } { incr buffers }
    if { [string match *_SL $name] } { incr slvt }
  }
  set used [expr { $macro_area + $cell_area + $tap_area }]
  puts [format "Core area:          %10.1f um2" $core_area]
  puts [format "Macro area:         %10.1f um2" $macro_area]
  puts [format "Cell area:          %10.1f um2 (taps %.1f)" $cell_area $tap_area]
  puts [format "Utilization:        %10.1f %%" [expr { 100.0 * $used / $core_area }]]
  puts [format "Cells:              %10d" $cells]
  puts [format "Flops:              %10d (scan %d)" $flops $scan_flops]
  puts [format "Clock gates:        %10d" $gates]
  puts [format "Buffers, inverters: %10d" $buffers]
  puts [format "SLVT cells:         %10d (%.1f %%)" $slvt [expr { $cells ? 100.0 * $slvt / $cells : 0 }]]
}

# Report setup at the slow corner and hold at the fast corner
# Each corner is a scene of its own, named as in CORNERS, slow first.
proc report_stage_timing { } {
  set slow [lindex $::env(CORNERS) 0]
  set fast [lindex $::env(CORNERS) end]
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  puts "Setup, slow corner ($slow):"
  report_checks -path_delay max -scenes $slow -format slack_only -digits 1
  report_checks -path_delay max -scenes $slow -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -format full_clock_expanded -digits 1
  puts "Hold, fast corner ($fast):"
  report_checks -path_delay min -scenes $fast -format slack_only -digits 1
  report_checks -path_delay min -scenes $fast -group_path_count 1 -digits 1
}
