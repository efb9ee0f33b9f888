# After global placement

# Release the result registers' placement region
# The region holds the collector's result registers at the south end during
# global placement (place_prepare.tcl). The detailed placer keeps cells of
# no group out of a region, and the port buffers and the first stages of the
# input buses belong at the south end too, so the region is released before
# they are placed. Placed cells stay where they are.
set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
  if { [$group getName] eq "result_registers" } {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if { $region ne "NULL" } {
      odb::dbRegion_destroy $region
    }
    incr released
  }
}
if { $released != 1 } {
  utl::error FLW 50 "The result registers' placement region was not found to release"
}
puts "Placement: result register region released"

# Keep repair off the page bus
# Each page port has its buffer from port buffering, beside the pin. The
# page nets are kept from further buffering and repair, since each is a
# short stub from the pin to its lane pin.
puts "Page bus: [page_bus_do_not_touch {^page_(in|out)\[} 1] nets kept from repair"

# Buffer test_mode at its pin
# Port buffering leaves out an input under case analysis, and test_mode is
# held at 0 in the functional constraints, so its pin met the clock muxes'
# logic directly (run E8).
set pin_box [[lindex [[$block findBTerm test_mode] getBPins] 0] getBBox]
set buffer [insert_buffer -buffer_cell $::env(CLUSTER_TEST_MODE_BUFFER) -net test_mode \
  -location [list [expr { [$pin_box xMin] / 1000.0 }] [expr { [$pin_box yMax] / 1000.0 + 1.0 }]] \
  -buffer_name input_test_mode -net_name test_mode_buffered]
set buffer_name [get_full_name $buffer]

# Connect its supplies before dont_touch, which global_connect then honours
global_connect
set_dont_touch [get_cells $buffer_name]
puts "Placement: test_mode buffered by $buffer_name"

source $::env(CLUSTER_FLOW)/clock_muxes.tcl
