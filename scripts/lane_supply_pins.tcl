# Lane supply pins

# Write every M5 shape of the VDD and VSS pins, in um
read_db $::env(PINS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PINS_OUT) w]
set count 0
foreach net_name {VDD VSS} {
  foreach port [[$block findNet $net_name] getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if { [[$box getTechLayer] getName] ne "M5" } {
          continue
        }
        puts $out [format "%s %.3f %.3f %.3f %.3f" $net_name \
          [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
          [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
        incr count
      }
    }
  }
}
close $out
if { $count == 0 } {
  puts "FAIL lane-supply-pins: no M5 supply pin in $::env(PINS_ODB)"
  exit 1
}
puts "Wrote $count M5 supply pin shapes to $::env(PINS_OUT)"
