# Page bus nets

# Keep port buffers and repair off the page bus
# Each page pin sits on the M5 track of its lane pin, so its net is a short
# straight stub with nothing to buffer.
set page_nets 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [regexp {^page_(in|out)\[} [$bterm getName]] } {
    [$bterm getNet] setDoNotTouch 1
    incr page_nets
  }
}
puts "Page bus: $page_nets nets kept from port buffering and repair"
