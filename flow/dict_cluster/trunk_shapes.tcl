# Clock trunk wide wires drawn as shapes

# Draw each wide segment of the trunk nets again as a rectangle of its own
# net, so that the routes of the repair and open-nets stages keep the wide
# wire spacing from it. In run E11 the repair stage's route put
# u_collector/_02189_ 0.032 um from a 0.16 um wide M6 stub of clk_trunk_9,
# where M6 asks 0.072 um. The router's check counts nothing there while the
# stub is a path of the trunk's rule, and the violation once it is drawn as
# a rectangle. Extraction ignores the rectangles.

# Find the wide segments of a wire
# Each is returned as its layer, its first point and the rectangle's
# corners relative to that point, with the segment's extensions.
proc wide_segments { wire } {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set layer ""
  set width 0
  set previous {}
  while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
        $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE] } {
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      set previous {}
    } elseif { $opcode == $odb::dbWireDecoder_RULE } {
      set width [[$decoder getRule] getWidth]
    } elseif { $opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT } {
      if { $opcode == $odb::dbWireDecoder_POINT } {
        lassign [$decoder getPoint] x y
        set extension [expr { $width / 2 }]
      } else {
        lassign [$decoder getPoint_ext] x y extension
      }
      if { [llength $previous] > 0 && $width > [$layer getWidth] } {
        lassign $previous start_x start_y start_extension
        set half [expr { $width / 2 }]
        if { $start_y == $y } {
          set low [expr { min($start_x - $start_extension, $x - $extension) - $start_x }]
          set high [expr { max($start_x + $start_extension, $x + $extension) - $start_x }]
          lappend segments [list $layer $start_x $start_y $low -$half $high $half]
        } else {
          set low [expr { min($start_y - $start_extension, $y - $extension) - $start_y }]
          set high [expr { max($start_y + $start_extension, $y + $extension) - $start_y }]
          lappend segments [list $layer $start_x $start_y -$half $low $half $high]
        }
      }
      set previous [list $x $y $extension]
    } else {
      set previous {}
    }
  }
  return $segments
}

# Add the rectangles to each routed trunk net
set block [ord::get_db_block]
set drawn 0
set trunk_nets 0
foreach net [$block getNets] {
  if { ![regexp {_trunk_\d+$} [$net getName]] || [$net getWire] eq "NULL" } {
    continue
  }
  incr trunk_nets
  set wire [$net getWire]
  set segments [wide_segments $wire]
  set encoder [odb::dbWireEncoder]
  $encoder append $wire
  foreach segment $segments {
    lassign $segment layer x y low_x low_y high_x high_y
    $encoder newPath $layer ROUTED
    $encoder addPoint $x $y
    $encoder addRect $low_x $low_y $high_x $high_y
    incr drawn
  }
  $encoder end
}
puts "Clock trunk: $drawn wide segments of $trunk_nets nets drawn as rectangles"
