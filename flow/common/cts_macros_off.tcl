# Clock tree preparation

# Take the SRAM clock pins off the clock nets before the tree is built.
# The tree builder would put them on a macro tree of their own, clocked
# well before the flops; they are hung on the register tree afterwards.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    if { [[$iterm getMTerm] getName] in {clk rclk wclk} } {
      lappend ::sram_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off the clock nets"

# Estimate clock wires on M5
# The platform's clock estimate (51 ohm/mm per um) is near M2; the tree is
# routed on M4 and M5, so the tree builder's delays use M5.
set_wire_rc -clock -layer M5
