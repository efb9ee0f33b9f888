# Scan flop swap

# Swap every DFFHQN for the SDFH of the same drive and threshold voltage.
# Both hold !D and drive QN, so the function is unchanged with SE low.
# SI loops back to the flop's own QN until the chains are stitched, so no
# scan input floats and no shift path leaves the flop.
set block [ord::get_db_block]
set db [ord::get_db]

# Find scan enable net
set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if { $enable_port == "NULL" } {
  utl::error FLW 1 "Scan enable port $::env(SCAN_ENABLE_PORT) not found"
}
set scan_enable [$enable_port getNet]

# Replace each flop
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name -> suffix] } {
    continue
  }
  set scan_master [$db findMaster SDFH$suffix]
  if { $scan_master == "NULL" } {
    utl::error FLW 2 "No scan master SDFH$suffix for [$inst getName]"
  }

  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  if { $output == "NULL" } {
    set output [odb::dbNet_create $block ${name}_scan_loop]
  }
  set scan [odb::dbInst_create $block $scan_master $name]
  [$scan findITerm D] connect $data
  [$scan findITerm CLK] connect $clock
  [$scan findITerm QN] connect $output
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $output
  incr swapped
}

# Report flops left
set others 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^(DFF|SDFL|DHL|DLL)} $master_name] } {
    puts "Flop without scan: [$inst getName] ($master_name)"
    incr others
  }
}
puts "Scan swap: $swapped flops swapped to SDFH, $others other sequential cells"
