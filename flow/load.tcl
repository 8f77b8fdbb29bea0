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

# The global router can stop on an edge whose usage count has wrapped below
# zero (GRT-0228 or GRT-0229 with usage 65535), a fault of its rip-up and not
# congestion. On trials of the tree stage it stopped so on four of five trees,
# each time at one edge beside u_corr_table_1, and routed with met3's
# adjustment at 0.11 in place of 0.1. It is run again with that adjustment
# raised by 0.01, up to three times.
proc route_globally {args} {
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {global_route {*}$args} message]} {
      return
    }
    if {$attempt == 4 || ![regexp {GRT-022[89]} $message]} {
      error $message
    }
    set adjustment [expr {0.1 + 0.01 * $attempt}]
    puts "GLOBAL ROUTE stopped with $message, again with met3 adjusted by $adjustment"
    set_global_routing_layer_adjustment met3 $adjustment
  }
}
