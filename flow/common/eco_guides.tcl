# Pins of a net that its global-route guides do not reach

# Returns the pins (cell/pin or port names) of the net whose shapes lie
# more than one global-route cell from every guide of the net, on any
# layer; the cell is the narrowest guide's width. The router maps a pin to
# a cell by its access point, which for a cell that the repair resized
# still lies where the old cell's pin was: in lane run 35's first round,
# ten hold cells swapped to BUFx2 had their output pin 70 to 170 nm west of
# their net's guides, in the next cell, which the detailed router reaches.
# A net without guides returns every pin.
proc pins_outside_guides { net } {
  set boxes {}
  set cell -1
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach size [list [$box dx] [$box dy]] {
      if { $cell < 0 || $size < $cell } {
        set cell $size
      }
    }
  }
  set outside {}
  set pins {}
  foreach term [$net getITerms] {
    lappend pins [list "[[$term getInst] getName]/[[$term getMTerm] getName]" [$term getBBox]]
  }
  foreach term [$net getBTerms] {
    lappend pins [list [$term getName] [$term getBBox]]
  }
  foreach pin $pins {
    lassign $pin name box
    set x0 [expr { [$box xMin] - $cell }]
    set y0 [expr { [$box yMin] - $cell }]
    set x1 [expr { [$box xMax] + $cell }]
    set y1 [expr { [$box yMax] + $cell }]
    set covered 0
    foreach guide $boxes {
      lassign $guide gx0 gy0 gx1 gy1
      if { $x0 <= $gx1 && $gx0 <= $x1 && $y0 <= $gy1 && $gy0 <= $y1 } {
        set covered 1
        break
      }
    }
    if { !$covered } {
      lappend outside $name
    }
  }
  return $outside
}
