source $::env(FLOW_DIR)/load.tcl
load_stage 4_place.odb

# TRIAL CLOCK TREE
# Built at the slow corner on the first floorplan, to show that the farthest
# clk_ch registers stay within the insertion limit before the outline is
# frozen. Clock wires are estimated on met3, where the tree is routed.
set_thread_count $::env(NUM_CORES)
clock_tree_synthesis \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable
set_propagated_clock [all_clocks]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# Port budgets now count from the tree's mean arrival, so the constraints are
# read again with the tree in place.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# REPORTS
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/5_cts_timing.rpt
report_tns > $report
report_wns >> $report
report_checks -path_delay max -group_path_count 1 -format end -corner slow >> $report
report_checks -path_delay min -group_path_count 1 -format end -corner fast >> $report
report_clock_skew >> $report
report_design_area >> $report
report_design_area

save_stage 5_cts.odb
