# Hand-off constraints of one mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set design $::env(DESIGN_NAME)
set mode $::env(HANDOFF_MODE)
set output_dir $::env(HANDOFF_DIR)
file mkdir $output_dir
read_db $::env(HANDOFF_ODB)

# Read parasitics, slow corner first
foreach corner $::env(CORNERS) spef $::env(HANDOFF_SPEF) {
  read_spef -corner $corner $spef
  puts "Corner $corner: parasitics from [file tail $spef]"
}

# Read the mode as sign-off reads it
# ::SIGNOFF_MODE holds scan_en at 0 in functional mode, and the propagated
# trees let every budget name the register nearest its clock's mean arrival.
set ::SIGNOFF_MODE 1
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Write the constraints with every budget resolved
set file $output_dir/${design}_$mode.sdc
write_sdc -no_timestamp $file

# Add the mean arrival of each clock
# A budget with -reference_pin counts from that register's clock arrival,
# so these figures turn it into a delay at the block's pin.
set sdc_out [open $file a]
puts $sdc_out "\n# Mean clock arrival at the registers of $design (ps)"
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach corner $::env(CORNERS) {
    set arrival [mean_clock_arrival $name $corner]
    puts $sdc_out [format "#   %-10s %-4s %8.1f" $name $corner $arrival]
    puts [format "Mean arrival of %s at %s: %.1f ps" $name $corner $arrival]
  }
}
close $sdc_out
puts "Constraints of mode $mode written to $file"
