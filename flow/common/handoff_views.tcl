# Hand-off abstract views

# Each session holds one corner alone (CORNERS, named HANDOFF_VIEW), because
# with several corners loaded write_timing_model gives every view the slow
# clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set design $::env(DESIGN_NAME)
set view $::env(HANDOFF_VIEW)
set output_dir $::env(HANDOFF_DIR)
file mkdir $output_dir
read_db $::env(HANDOFF_ODB)

# Read constraints without driving cells
# write_timing_model counts an input's driving cell into every arc from it,
# so the view is written from a copy of the SDC without set_driving_cell.
set sdc_in [open $::env(SDC_FILE)]
set sdc_text [string map [list "\\\n" " "] [read $sdc_in]]
close $sdc_in
set sdc_file $output_dir/${design}_views_$view.sdc
set sdc_out [open $sdc_file w]
foreach line [split $sdc_text "\n"] {
  if { ![regexp {^\s*set_driving_cell\s} $line] } {
    puts $sdc_out $line
  }
}
close $sdc_out
set ::clock_tree_built 1
read_sdc $sdc_file
file delete $sdc_file

# Read the corner's parasitics
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]
puts "Parasitics from [file tail $::env(HANDOFF_SPEF)]"

# Write views
set_clock_latency -source 0 [all_clocks]
set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner -library_name ${design}_$view $output_dir/${design}_$view.lib
if { $view eq "slow" } {
  set lef_file $output_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
}

# Give the supplies their straps on the top layer
# write_abstract_lef gives each supply only stubs at the die edge and the
# rails of the lowest layers, and covers the top layer whole, so the chip
# could not reach the mesh. Each supply pin is rewritten as its straps on
# HANDOFF_SUPPLY_LAYER, which carries power alone, and that layer leaves the
# obstructions.
if { $view eq "slow" && [info exists ::env(HANDOFF_SUPPLY_LAYER)] } {
  set block [ord::get_db_block]
  set supply_layer [[ord::get_db_tech] findLayer $::env(HANDOFF_SUPPLY_LAYER)]
  set micron [expr { double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
  set lef_in [open $lef_file]
  set lef_text [read $lef_in]
  close $lef_in
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    set name [$net getName]
    set shapes [list "      LAYER [$supply_layer getName] ;"]
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { ![$wire isVia] && [$wire getTechLayer] eq $supply_layer } {
          lappend shapes [format "        RECT  %.3f %.3f %.3f %.3f ;" [expr { [$wire xMin] / $micron }] \
            [expr { [$wire yMin] / $micron }] [expr { [$wire xMax] / $micron }] [expr { [$wire yMax] / $micron }]]
        }
      }
    }
    if { [llength $shapes] < 2 } {
      puts "Error: supply $name has no straps on [$supply_layer getName]"
      exit 1
    }
    set pattern "(\n  PIN $name\n.*?\n    PORT\n).*?(\n    END\n  END $name\n)"
    if { ![regsub $pattern $lef_text "\\1[join $shapes \n]\\2" lef_text] } {
      puts "Error: $lef_file has no pin $name"
      exit 1
    }
    puts "Supply $name: [expr { [llength $shapes] - 1 }] straps on [$supply_layer getName]"
  }
  set obstruction "\n    LAYER [$supply_layer getName] ;\n(     RECT\[^\n\]*\n)+"
  regsub $obstruction $lef_text "\n" lef_text
  set lef_out [open $lef_file w]
  puts -nonewline $lef_out $lef_text
  close $lef_out
}
puts "Abstract view $view ($corner) written to $output_dir"
