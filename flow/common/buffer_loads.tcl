# Buffer ahead of a net's loads

# Return the output pin that drives a net, or an empty string
proc net_output_term { net } {
  set driver ""
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      set driver $term
    }
  }
  return $driver
}

# Move the given loads of a net onto a net of their own, driven by a new
# buffer at x y (database units), and return the buffer. The new net is
# named after the buffer and takes the old net's signal type.
proc buffer_loads { net loads master name x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set buffered_net [odb::dbNet_create $block ${name}_net]
  $buffered_net setSigType [$net getSigType]
  foreach term [$buffer getITerms] {
    if { [$term isInputSignal] } {
      $term connect $net
    } elseif { [$term isOutputSignal] } {
      $term connect $buffered_net
    }
  }
  foreach term $loads {
    $term disconnect
    $term connect $buffered_net
  }
  return $buffer
}
