# Deliberately bad floorplan: a ping-pong buffer turned, a string pin moved north
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram7_64x256" } {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    break
  }
}
place_pin -pin_name str_in_valid -layer M4 -location {0.120 190.044} -pin_size {0.240 0.024}
