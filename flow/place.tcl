source $::env(FLOW_DIR)/load.tcl
load_stage 3_pdn.odb

# GLOBAL PLACEMENT
# Routability mode inflates cells beside the macros too far, so the density
# target alone spreads them. Timing-driven mode weighs nets by the slow-corner
# slack and costs about half an hour here.
set_thread_count $::env(NUM_CORES)
set timing_driven [expr {$::env(PLACE_TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement {*}$timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# The fences have placed the units. Repair buffers join no group, so the
# fences are removed before repair and legalization.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# SCAN CHAINS
source $::env(FLOW_DIR)/scan_stitch.tcl

# ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
repair_design -slew_margin 20 -cap_margin 20
save_stage 4_1_repaired.odb

# LEGALIZATION
# A tie cell beside some cells breaks npc.2 unless it keeps a site free.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -max_passes 5
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/4_place_timing.rpt
report_tns > $report
report_wns >> $report
report_checks -path_delay max -group_path_count 1 -format end -corner slow >> $report
report_checks -path_delay max -corner slow -fields {slew cap fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_design_area

check_power_grid -net VDD
check_power_grid -net VSS
save_stage 4_place.odb
