# A deliberately broken floorplan, applied by scripts/check_floorplan.tcl through CHECK_EDIT:
# rq_sram0 turned by 90 degrees, srch_sram0 pushed against the west core edge, and
# pad_mod_sym_7 swapped with pad_host_tx_data_7 into the north half of the east edge, and
# pad_vss_south's core supply pin moved to a net of its own.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *rq_sram0.u_macro $name]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
  } elseif {[string match *srch_sram0.u_macro $name]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [$core xMin] [[$inst getBBox] yMin]
  }
}
set symbol [$block findInst pad_mod_sym_7]
set data [$block findInst pad_host_tx_data_7]
set symbol_place [$symbol getLocation]
set data_place [$data getLocation]
$symbol setPlacementStatus PLACED
$data setPlacementStatus PLACED
$symbol setLocation {*}$data_place
$data setLocation {*}$symbol_place

set island [odb::dbNet_create $block pad_vss_south_island]
set iterm [[$block findInst pad_vss_south] findITerm vss]
$iterm disconnect
$iterm connect $island
