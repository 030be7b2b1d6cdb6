# VIEWS
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

set out $::env(STAGE_DIR)
source flow/settings.tcl

proc load_stage {odb} {
  read_db $::out/$odb
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  source flow/layer_rc.tcl
}

proc save_stage {odb} {
  write_db $::out/$odb
}
