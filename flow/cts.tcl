source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
load_stage 4_place.odb
set_thread_count $::env(NUM_CORES)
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

# CONTROLLERS
# Each mux drives the top level of its tree directly. mux2_8 in place of the
# wrapper's mux2_4 takes the eight trunk buffers with 0.2 ns edges.
set mux_master [[ord::get_db] findMaster sky130_fd_sc_hd__mux2_8]
foreach name {u_occ_ch.u_clock_mux.u_mux u_occ_sys.u_clock_mux.u_mux u_test_mux_axi.u_clock_mux.u_mux} {
  [$block findInst $name] swapMaster $mux_master
}

# The controllers' own registers (synchronizers and state) run on the raw
# clock ahead of the gate, on the entry net from the clock pin's buffer. On
# the release run their clock pins saw 190 and 201 ps edges at tt against
# 150 ps. Each controller's registers get a clkbuf_8 of their own beside
# them. The clock gate stays on the entry net, since it leads the tree.
foreach controller {u_occ_ch u_occ_sys u_test_mux_axi} {
  set gate_clock [get_pins $controller.u_clock_gate*/CLK]
  if {[llength $gate_clock] != 1} {
    error "CTS $controller: [llength $gate_clock] clock gate pins"
  }
  set entry [[sta::sta_to_db_pin $gate_clock] getNet]
  set pins {}
  set x 0.0
  set y 0.0
  foreach iterm [$entry getITerms] {
    set inst [$iterm getInst]
    if {![string match $controller.* [$inst getName]] || [string match $controller.u_clock_gate* [$inst getName]]
        || [[$iterm getMTerm] getName] ne "CLK" || ![[$inst getMaster] isSequential]} continue
    lappend pins [get_pins [$iterm getName]]
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  if {[llength $pins] == 0} {
    error "CTS $controller: no registers on the entry net [$entry getName]"
  }
  set n [llength $pins]
  insert_buffer -load_pins $pins -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
    -location [list [expr {$x / $n}] [expr {$y / $n}]] -buffer_name ${controller}_register_clock
  puts "CTS $controller: $n registers behind their own clock buffer"
}

# SCAN CLOCK TRUNKS
# scan_clk runs from the north pin to all three controllers, up to 2.2 mm of
# wire, so each of its loads gets a chain of clkbuf_16 every 500 um along
# that path.
proc clock_chain {pin spacing prefix} {
  set driver ""
  foreach iterm [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lassign [centre $driver] from_x from_y
  lassign [centre [[sta::sta_to_db_pin [get_pins $pin]] getInst]] to_x to_y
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
      -location [list $x $y] -buffer_name ${prefix}${k}_
    set pin [[new_inst ${prefix}${k}_] getName]/A
  }
  return $stages
}
set pin_buffer [[lindex [[[$block findBTerm scan_clk] getNet] getITerms] 0] getInst]
set chain 0
set stages 0
foreach load [[[$pin_buffer findITerm X] getNet] getITerms] {
  if {[$load isInputSignal]} {
    incr stages [clock_chain [$load getName] 500.0 scan_clk_trunk${chain}_]
    incr chain
  }
}
puts "CTS scan_clk trunks of $stages buffers"

# TREES
set ::tree_cell sky130_fd_sc_hd__clkbuf_16
set ::leaf_limit 24
set ::leaf_span 150.0
# Level-2 groups keep to one region between macro rows: on the release run
# one clk_sys group, bounded by count only, had a leaf 450 um south of the
# rest across the macro row, and that net's far end saw a 1.82 ns edge at ss.
set ::level_limits {8}
set ::top_count 8
build_tree u_occ_ch.u_clock_mux.u_mux clk_ch_tree
build_tree u_occ_sys.u_clock_mux.u_mux clk_sys_tree
build_tree u_test_mux_axi.u_clock_mux.u_mux clk_axi_tree
global_connect
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
set_propagated_clock [all_clocks]

# BALANCE
# Within a tree, second-level branches more than 0.3 ns early get a delay
# buffer. The clk_sys and clk_axi trees are then delayed after their muxes
# to the clk_ch tree's latency, since clk_sys and clk_axi are timed
# synchronously and scan_clk runs all three in shift, and their functional
# entries to clk_ch's. scan_clk reaches the three muxes at the same time.
split_heavy clk_ch_tree_top 0.42 3
split_heavy clk_sys_tree_top 0.42 3
root_buffers u_occ_ch.u_clock_mux.u_mux clk_ch_tree
root_buffers u_occ_sys.u_clock_mux.u_mux clk_sys_tree
global_connect
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
# Detours are measured at the registers and macros only. At the muxes' inputs
# the global route here gave scan_clk a 1.1 ns detour to u_test_mux_axi that
# the routing stage's global route does not have (2.27 ns there, 2.25 ns with
# placement parasitics), and balancing to it delayed the other two scan
# inputs by 0.5 ns.
measure_detours [concat {*}[lmap mux {u_occ_ch.u_clock_mux.u_mux u_occ_sys.u_clock_mux.u_mux u_test_mux_axi.u_clock_mux.u_mux} {
  branch_sinks [$block findInst $mux]}]]
balance_branches clk_ch_tree_level2 0.3 3
balance_branches clk_sys_tree_level2 0.3 3
detailed_placement

set muxes {u_occ_ch.u_clock_mux.u_mux u_occ_sys.u_clock_mux.u_mux u_test_mux_axi.u_clock_mux.u_mux}
set tree_sinks [lmap mux $muxes {branch_sinks [$block findInst $mux]}]
estimate_parasitics -placement
set target [expr {[latest_arrival [lindex $tree_sinks 0]] - [mux_output_arrival u_occ_ch.u_clock_mux.u_mux]}]
foreach mux [lrange $muxes 1 end] sinks [lrange $tree_sinks 1 end] {
  delay_after $mux $sinks $target 0.1 6
}
set entry [latest_arrival [list u_occ_ch.u_clock_mux.u_mux/A0]]
foreach mux [lrange $muxes 1 end] {
  delay_to $mux/A0 [list $mux/A0] $entry 0.1 4
}
set scan_arrivals [lmap mux $muxes {latest_arrival [list $mux/A1]}]
set scan_target [tcl::mathfunc::max {*}$scan_arrivals]
foreach mux $muxes {
  delay_to $mux/A1 [list $mux/A1] $scan_target 0.1 4
}
detailed_placement
check_placement -verbose

# Port budgets now count from the tree's mean arrival, so the constraints are
# read again with the tree in place.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# REPORTS
estimate_parasitics -placement
foreach clock {clk_ch clk_sys clk_axi} mux $muxes {
  set arrivals [lmap pin [branch_sinks [$block findInst $mux]] {get_property [get_pins $pin] arrival_max_rise}]
  puts "CTS $clock: [llength $arrivals] sinks from [format %.3f [tcl::mathfunc::min {*}$arrivals]] to\
    [format %.3f [tcl::mathfunc::max {*}$arrivals]] ns at the slow corner,\
    [format %.3f [latest_arrival [branch_sinks [$block findInst $mux]]]] with detours"
}
set report $::env(REPORTS_DIR)/5_cts_timing.rpt
report_tns > $report
report_wns >> $report
report_checks -path_delay max -group_path_count 1 -format end -corner slow >> $report
report_checks -path_delay min -group_path_count 1 -format end -corner fast >> $report
report_clock_skew >> $report
report_design_area >> $report
report_design_area

save_stage 5_cts.odb
