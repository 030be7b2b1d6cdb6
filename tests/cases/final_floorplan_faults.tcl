# A final layout whose pad ring has changed since the floorplan check, applied by
# scripts/check_final_floorplan.tcl through CHECK_EDIT: pad_vdd_north and pad_vss_north
# swap places with pad_tck on the south edge and pad_host_rx_data_1, rq_sram3 is mirrored, and
# pad_vdd_east's core supply pin is moved to a net of its own.
set block [ord::get_db_block]
foreach {first second} {pad_vdd_north pad_tck pad_vss_north pad_host_rx_data_1} {
  set one [$block findInst $first]
  set other [$block findInst $second]
  set place [$one getLocation]
  $one setPlacementStatus PLACED
  $other setPlacementStatus PLACED
  $one setLocation {*}[$other getLocation]
  $other setLocation {*}$place
}
foreach inst [$block getInsts] {
  if {[string match *rq_sram3.u_macro [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}

set island [odb::dbNet_create $block pad_vdd_east_island]
set iterm [[$block findInst pad_vdd_east] findITerm vdd]
$iterm disconnect
$iterm connect $island
