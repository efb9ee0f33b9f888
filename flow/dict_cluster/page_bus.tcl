# Page bus nets

# Return the nets of the page ports that match a pattern
# Each page pin sits on the M5 track of its lane pin, so its route is a short
# straight stub. Where port buffering gives a port a buffer, the port has
# its own net to the buffer and the buffer's net to the lane pin; both are
# returned.
proc page_bus_nets { pattern } {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { ![regexp $pattern [$bterm getName]] } {
      continue
    }
    set net [$bterm getNet]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { ![string match BUF* [$master getName]] } {
        continue
      }
      foreach other [[$iterm getInst] getITerms] {
        set other_net [$other getNet]
        if { $other_net ne "NULL" && $other_net ne $net && [$other_net getSigType] eq "SIGNAL" } {
          lappend nets $other_net
        }
      }
    }
  }
  return $nets
}

# Set or clear DoNotTouch on the page nets that match a pattern
# Returns the number of nets.
proc page_bus_do_not_touch { pattern value } {
  set nets [page_bus_nets $pattern]
  foreach net $nets {
    $net setDoNotTouch $value
  }
  return [llength $nets]
}
