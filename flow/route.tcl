source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_stage 6_grt.odb
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)

# ROUTING RESOURCES
# The router keeps no layer settings in the database. These must match the
# global routing stage, or incremental routes see other capacities.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
if {![grt::have_routes]} {
  error "ROUTE no global routes in 6_grt.odb"
}

# PORTS UNDER CASE ANALYSIS
# buffer_ports skips the inputs that the flow's constraints hold constant
# (test_mode, scan_in), and repair leaves constant nets alone. Each gets a
# buffer at its pin here, and repair sees them with the case analysis lifted.
# Buffers are inserted before any placement padding is set, which crashes
# the legalizer inside insert_buffer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set held_ports [get_ports {test_mode scan_in[*]}]
global_route -start_incremental
foreach port $held_ports {
  set bterm [$block findBTerm [get_full_name $port]]
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] == 1 && [string match *__buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin] + 5 * $dbu), [$core xMax] - 10 * $dbu) / double($dbu)}]
  set y [expr {min(max([$pin yMin], [$core yMin] + 3 * $dbu), [$core yMax] - 3 * $dbu) / double($dbu)}]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell sky130_fd_sc_hd__buf_4 -location [list $x $y] \
    -buffer_name [string map {[ _ ] {}} [$bterm getName]]_pin_buffer
}

# MACRO CLOCK PINS
# The tree builder drives the SRAM clock pins of a domain from one buffer
# over long wires, and their slew reached 0.8 ns. Each pin gets a clkbuf_16
# beside it, just outside the macro's halo.
foreach pin [get_pins {*/u_sram/clk0 */u_sram/clk1}] {
  set iterm [sta::sta_to_db_pin $pin]
  set macro [[$iterm getInst] getBBox]
  set shape [$iterm getBBox]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]
  set outside [expr {12.0 * $dbu}]
  if {[$shape yMax] + $outside > [$macro yMax]} {
    set y [expr {([$macro yMax] + $outside) / $dbu}]
  } elseif {[$shape yMin] - $outside < [$macro yMin]} {
    set y [expr {([$macro yMin] - $outside) / $dbu}]
  } elseif {[$shape xMax] + $outside > [$macro xMax]} {
    set x [expr {([$macro xMax] + $outside) / $dbu}]
  } else {
    set x [expr {([$macro xMin] - $outside) / $dbu}]
  }
  set name [string map {/ _ . _} [get_full_name $pin]]_buffer
  insert_buffer -load_pins $pin -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [list $x $y] -buffer_name $name
}

# A tie cell beside some cells breaks npc.2 unless it keeps a site free.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental

# ELECTRICAL REPAIR
estimate_parasitics -global_routing
set report $::env(REPORTS_DIR)/7_route_repair.rpt
puts "ROUTE before repair"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
unset_case_analysis $held_ports
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 $held_ports
global_route -start_incremental
detailed_placement
global_route -end_incremental

# TIMING REPAIR
# The clock tree stage leaves setup and hold to this one, so both are
# repaired here with global-route parasitics at the slow and fast corners.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.0 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/7_route_congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
puts "ROUTE after repair"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# ANTENNAS
# The SRAM pins carry gate area only in the run-time LEF copies.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/7_grt_antennas.rpt

# DECAP AND FILL
# Both go in before detailed routing, so that the router sees the decap
# cells' li1. Later rounds find them by the filler prefix.
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
# Fill may abut the tie cells, whose padding steers only legalization.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
global_connect

# DETAILED ROUTING
set drc_report $::env(REPORTS_DIR)/7_route_drc.rpt
detailed_route \
  -output_drc $drc_report -drc_report_iter_step 5 -verbose 1

set violations [drt::detailed_route_num_drvs]
puts "ROUTE $violations routing violations"

set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/7_route_antennas.rpt]
puts "ROUTE $antenna_nets nets break the antenna rules"

if {![design_is_routed]} {
  error "ROUTE unrouted nets remain"
}
report_design_area
save_stage 7_route.odb

# REPORTS
# Parasitics are extracted for each corner with the kit's rules, once the
# database is saved, since extraction drops the router's patches. The rules
# hold no via resistance, so the cuts get the kit's figures, in ohms a cut.
set tech [ord::get_db_tech]
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [$tech findLayer $layer] setResistance $ohms
}
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rules} {slow max fast min} {
  set rules $rules_dir/rules.openrcx.sky130A.$rules.calibre
  if {![file exists $rules]} {
    set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  set spef $::env(RESULTS_DIR)/7_route_$corner.spef
  write_spef $spef

  # Names in the flat layout hold slashes, which the reader must not take
  # for hierarchy.
  exec sed -i {0,/^\*DIVIDER \//s//*DIVIDER |/} $spef
}
sta::set_path_divider |
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/7_route_$corner.spef
}
sta::set_path_divider /

set report $::env(REPORTS_DIR)/7_route_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 1 -format end -corner slow >> $report
report_checks -path_delay min -group_path_count 1 -format end -corner fast >> $report
report_checks -path_delay max -corner slow >> $report
report_checks -path_delay min -corner fast >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "ROUTE extracted"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
