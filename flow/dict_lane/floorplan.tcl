# Lane macro placement

# The east copy is drawn here, with the spine edge at x = 0. Every fakeram
# has its pins on its left edge (M4), so R0 faces west and MY faces east.
# Origins sit on multiples of 0.048 um in y, which puts the macro pins on
# the M4 tracks.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_right [expr { double([$core xMax]) / $dbu }]
set core_bottom [expr { ceil(double([$core yMin]) / $dbu / 0.048) * 0.048 }]
set core_top [expr { double([$core yMax]) / $dbu }]

# Gap between stacked macros
# Abutting macros put an edge pin of one within M4 spacing of the other (run
# 19), and a wall of stacked macros makes every M4 route detour around its
# end. Eight rows between stacked macros let M2 and M4 cross the columns.
set stack_gap 2.160

# Return the highest origin on the M4 grid that keeps a macro in the core
proc top_flush { height } {
  return [expr { floor(($::core_top - $height) / 0.048) * 0.048 }]
}

proc macros_of { master } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master } {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc place_locked { name x y orientation } {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus LOCKED
  puts [format "Placed %-40s at %8.3f %8.3f %s" $name $x $y $orientation]
}

# Ping-pong buffers: outer column, flush east, pins west to the merge unit
# Buffer A holds the south half, buffer B the north half, with rows between.
set buffers [macros_of fakeram7_64x256]
set buffer_width 33.250
set buffer_height 46.800
set buffer_x [expr { $core_right - $buffer_width }]
set buffer_top [top_flush [expr { 2 * $buffer_height + $stack_gap }]]
place_locked [lindex $buffers 0] $buffer_x $core_bottom R0
place_locked [lindex $buffers 1] $buffer_x [expr { $core_bottom + $buffer_height + $stack_gap }] R0
place_locked [lindex $buffers 2] $buffer_x $buffer_top R0
place_locked [lindex $buffers 3] $buffer_x [expr { $buffer_top + $buffer_height + $stack_gap }] R0

# Front columns: a hash channel between two columns that face it
# The west column faces east (MY), the east column faces west (R0). The gap
# at y 87 to 100 and the rows above y 186 carry the east-west buses.
set west_column_x 19.980
set heap_width 16.720
set channel_east_x [expr { $west_column_x + $heap_width + 20.520 }]
set upper_y [expr { 98.016 + $stack_gap }]

# Table banks: two in each column, flush south
# The banks are half as wide as the heap and the index buffer. The west
# column's banks stand on its channel side, so that the rows behind them
# join the rows along the spine edge. The east column's banks stand on its
# outer side: set on the channel side (run 23), they left a strip of rows
# between the banks and the merge unit, which global placement filled with
# lookup, stash and confirm cells whose nets then crossed the column in the
# 2.16 um gap between the banks, most of that run's global route overflow.
# The channel is now 28.9 um wide below the index buffer.
set banks [macros_of fakeram7_256x32]
set bank_width 8.360
set bank_height 42.000
set bank_west_x [expr { $west_column_x + $heap_width - $bank_width }]
set bank_east_x [expr { $channel_east_x + $heap_width - $bank_width }]
set bank_upper_y [expr { $core_bottom + $bank_height + $stack_gap }]
place_locked [lindex $banks 0] $bank_west_x $core_bottom MY
place_locked [lindex $banks 1] $bank_west_x $bank_upper_y MY
place_locked [lindex $banks 2] $bank_east_x $core_bottom R0
place_locked [lindex $banks 3] $bank_east_x $bank_upper_y R0

# Heap: west column, above the gap
set heap [macros_of fakeram_256x128]
place_locked [lindex $heap 0] $west_column_x $upper_y MY

# Index buffer: east column, above the gap
set index [macros_of fakeram_256x64]
set index_height 42.000
place_locked [lindex $index 0] $channel_east_x $upper_y R0
place_locked [lindex $index 1] $channel_east_x [expr { $upper_y + $index_height + $stack_gap }] R0

# Remap: in the gap of the buffer column, facing west to the final merge pass
# On the north edge beside the index buffer (run 21a) its column of power
# straps ran the full height of the merge logic and took a fifth of M3 and
# M5 there at global routing.
set remap [macros_of fakeregfile_64x64]
set remap_height 28.000
set gap_bottom [expr { $core_bottom + 2 * $buffer_height + $stack_gap }]
set remap_y [expr { floor(($gap_bottom + ($buffer_top - $gap_bottom - $remap_height) / 2) / 0.048) * 0.048 }]
place_locked [lindex $remap 0] $buffer_x $remap_y R0
