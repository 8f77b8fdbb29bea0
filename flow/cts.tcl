source $::env(FLOW_DIR)/load.tcl
load_stage 4_place.odb

# TRIAL CLOCK TREE
# Built at the slow corner on the first floorplan, to show that the farthest
# clk_ch registers stay within the insertion limit before the outline is
# frozen. Clock wires are estimated on met3, where the tree is routed.
# CLOCK ENTRY
# The tree builder starts at each controller's mux and buffers nothing ahead
# of it. scan_clk runs from the north pin down the column 2 to 3 gap to all
# three controllers, about 3 mm of wire, so each of its loads gets a chain of
# clkbuf_16 every 500 um along that path.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc new_inst {prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${prefix}* [$inst getName]]} {
      return $inst
    }
  }
  error "no instance $prefix"
}

set spacing 500.0
set pin_buffer [[lindex [[[$block findBTerm scan_clk] getNet] getITerms] 0] getInst]
lassign [centre $pin_buffer] from_x from_y
set stage 0
foreach load [[[$pin_buffer findITerm X] getNet] getITerms] {
  if {![$load isInputSignal]} continue
  set pin [$load getName]
  lassign [centre [$load getInst]] to_x to_y
  set horizontal [expr {abs($from_x - $to_x)}]
  set length [expr {$horizontal + abs($from_y - $to_y)}]
  set stages [expr {int($length / $spacing)}]
  for {set k 1} {$k <= $stages} {incr k} {
    set distance [expr {$k * $length / ($stages + 1)}]
    if {$distance <= $horizontal} {
      set x [expr {$to_x + ($from_x > $to_x ? $distance : -$distance)}]
      set y $to_y
    } else {
      set x $from_x
      set y [expr {$to_y + ($from_y > $to_y ? 1 : -1) * ($distance - $horizontal)}]
    }
    insert_buffer -load_pins [get_pins $pin] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
      -location [list $x $y] -buffer_name scan_clk_trunk${stage}_
    set pin [[new_inst scan_clk_trunk${stage}_] getName]/A
    incr stage
  }
}
puts "CTS scan_clk trunk of $stage buffers"

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

set_thread_count $::env(NUM_CORES)
clock_tree_synthesis \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable
set_propagated_clock [all_clocks]

# The clk_axi tree's root lies far from u_test_mux_axi, whose mux cannot drive
# that wire within the slew limit. A clkbuf_16 beside the mux takes it. This
# follows the tree builder, which skips a net that a clock buffer drives.
set mux [$block findInst u_test_mux_axi.u_clock_mux.u_mux]
lassign [centre $mux] x y
insert_buffer -net [[[$mux findITerm X] getNet] getName] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
  -location [list $x [expr {$y + 2.72}]] -buffer_name u_test_mux_axi_root_buffer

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
