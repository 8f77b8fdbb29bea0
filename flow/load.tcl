# LIBRARIES
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

proc read_constraints {} {
  foreach sdc $::env(FLOW_SDC_FILES) {
    read_sdc $sdc
  }
  source $::env(PLATFORM_DIR)/setRC.tcl

  # Probe cells carry shapes on every layer, and the lpflow cells need
  # supplies that this block does not have.
  set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}
}

proc load_stage {odb} {
  read_db $::env(RESULTS_DIR)/$odb
  read_constraints
}

proc save_stage {odb} {
  write_db $::env(RESULTS_DIR)/$odb
}
