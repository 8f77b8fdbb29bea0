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
# In shift and capture, scan_clk's insertion is its arrival at a mux plus
# that tree's latency, and clk_ch's tree below its mux takes 2.3 ns of the
# 3.5 ns at ss. The pin and the placement stay where they are, and the trunks
# are drawn after placement in as few stages as the slew limit allows: each
# mux gets a clkbuf_16 of its own at the pin, on the port's net, which drives
# its trunk in one stage. The pin buffer keeps u_occ_ch's mux. A trunk longer
# than 2 mm (u_test_mux_axi's, 2.4 mm) passed a 0.56 ns edge on a trial and
# takes one repeater halfway.
set pin_buffer [[lindex [[[$block findBTerm scan_clk] getNet] getITerms] 0] getInst]
set port_net [[$pin_buffer findITerm A] getNet]
set scan_net [[$pin_buffer findITerm X] getNet]
lassign [centre $pin_buffer] pin_x pin_y
set scan_loads [lsearch -all -inline -not -exact [lmap iterm [$scan_net getITerms] {
  expr {[$iterm isInputSignal] ? $iterm : ""}
}] ""]
if {[llength $scan_loads] != 3} {
  error "CTS scan_clk's pin buffer drives [llength $scan_loads] inputs, not the three muxes"
}
set trunk 0
foreach load $scan_loads {
  set controller [lindex [split [[$load getInst] getName] .] 0]
  lassign [centre [$load getInst]] to_x to_y
  set length [expr {abs($to_x - $pin_x) + abs($to_y - $pin_y)}]
  puts "CTS scan_clk trunk to $controller: [format %.0f $length] um from the pin"
  if {$controller eq "u_occ_ch"} continue
  set name scan_clk_pin_buffer_$controller
  set twin [odb::dbInst_create $block [$pin_buffer getMaster] $name]
  $twin setLocation [expr {round(($pin_x + ($to_x > $pin_x ? 12.0 : -12.0) * [incr trunk]) * $dbu)}] \
    [expr {round(($pin_y - 8.16) * $dbu)}]
  $twin setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$twin findITerm A] connect $port_net
  [$twin findITerm X] connect $net
  $load disconnect
  $load connect $net
  if {$length > 2000.0} {
    set half [expr {$length / 2.0}]
    set along [expr {min($half, abs($to_x - $pin_x))}]
    set x [expr {$pin_x + ($to_x > $pin_x ? $along : -$along)}]
    set y [expr {$pin_y + ($to_y > $pin_y ? 1 : -1) * ($half - $along)}]
    insert_buffer -load_pins [get_pins [$load getName]] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
      -location [list $x $y] -buffer_name scan_clk_repeater_${controller}_
  }
}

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
# buffer.
split_heavy clk_ch_tree_top 0.42 3
split_heavy clk_sys_tree_top 0.42 3
root_buffers u_occ_ch.u_clock_mux.u_mux clk_ch_tree
root_buffers u_occ_sys.u_clock_mux.u_mux clk_sys_tree
# The clk_sys and clk_axi trees are not padded, so a repeater on a trunk
# with one far load costs no insertion that the target needs. clk_ch's tree
# keeps its wide trunks, since its latency is close to the limit.
repeat_far_trunks clk_sys_tree_top 900.0
repeat_far_trunks clk_axi_tree_top 900.0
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
# clk_axi's branches spread 0.23 ns on these estimates and 0.63 ns routed
# on trial B, so they are balanced to a finer step.
balance_branches clk_axi_tree_level2 0.2 3
detailed_placement

# clk_sys and clk_axi are timed synchronously, so the functional input of
# the earlier of the two is delayed to the other's latest register. The
# delay goes ahead of the mux and not after it, where scan_clk would pass it
# as well.
set muxes {u_occ_ch.u_clock_mux.u_mux u_occ_sys.u_clock_mux.u_mux u_test_mux_axi.u_clock_mux.u_mux}
set tree_sinks [lmap mux $muxes {branch_sinks [$block findInst $mux]}]
estimate_parasitics -placement
lassign [lrange $muxes 1 2] sys_mux axi_mux
lassign [lrange $tree_sinks 1 2] sys_sinks axi_sinks
set sys_latest [latest_arrival $sys_sinks]
set axi_latest [latest_arrival $axi_sinks]
puts "CTS latest register: clk_sys [format %.3f $sys_latest] ns, clk_axi [format %.3f $axi_latest] ns"
delay_to $axi_mux/A0 $axi_sinks $sys_latest 0.1 8
delay_to $sys_mux/A0 $sys_sinks $axi_latest 0.1 8

# In shift scan_clk runs all three trees, which are not of one latency. Each
# scan input is delayed until scan_clk's arrival there plus its tree's
# latency from the mux input meets the latest of the three. A clkbuf_4 adds
# about 0.28 ns there. One goes in only where the input is more than 0.2 ns
# early, because on a trial placement a step of 0.1 ns made u_occ_ch's input
# 0.12 ns late and clk_ch's tree the latest by that much, while 0.16 ns early
# leaves the three trees within 0.56 ns of each other.
estimate_parasitics -placement
set through [lmap mux $muxes sinks $tree_sinks {
  expr {[latest_arrival $sinks] - [get_property [get_pins $mux/A0] arrival_max_rise]}
}]
set scan_latest [tcl::mathfunc::max {*}[lmap mux $muxes latency $through {
  expr {[latest_arrival [list $mux/A1]] + $latency}
}]]
foreach mux $muxes latency $through {
  delay_to $mux/A1 [list $mux/A1] [expr {$scan_latest - $latency}] 0.2 8
}

# TABLE WRITE REGISTERS
# The corr_table read-modify-write paths, from the tables' read registers
# through u_table_adapt's update logic to its corr_rw_wdata registers, set
# the worst setup on every layout of the block (+0.016 to -0.074 ns at ss).
# On trial D1's final layout the read register of the worst one was clocked
# at 3.10 ns and its corr_rw_wdata register at 2.95 ns (2.67 ns early), with
# 3.6 ns of repeated wire on the path; the corr_rw_wdata registers write
# the tables with over 8 ns to spare. Their leaf nets there arrived 2.95 to
# 3.16 ns routed against 2.94 to 3.17 ns on this stage's estimates, and
# clk_ch's latest register 3.27 ns routed against 3.29 ns here. So each leaf
# whose corr_rw_wdata pins are more than 0.2 ns before clk_ch's latest
# register, less 0.05 ns, gives those pins a clock buffer of their own: the
# candidate that brings them nearest that mark without passing it, or the
# fastest if each passes it. clk_ch's latest register and its skew stay as
# they are.
set ch_target [expr {[latest_arrival [lindex $tree_sinks 0]] - 0.05}]
set write_leaves [dict create]
foreach pin [get_pins -hierarchical {u_table_adapt*corr_rw_wdata*/CLK}] {
  dict lappend write_leaves [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
}
if {[dict size $write_leaves] == 0} {
  error "CTS no corr_rw_wdata register clock pins"
}
set write_count 0
dict for {leaf pins} $write_leaves {
  estimate_parasitics -placement
  set before [latest_arrival $pins]
  if {$ch_target - $before < 0.2} {
    puts "CTS corr_rw_wdata on $leaf: [llength $pins] pins at [format %.3f $before] ns, no buffer"
    continue
  }
  set xs [lmap pin $pins {lindex [iterm_location [sta::sta_to_db_pin [get_pins $pin]]] 0}]
  set ys [lmap pin $pins {lindex [iterm_location [sta::sta_to_db_pin [get_pins $pin]]] 1}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  set name clk_ch_table_write_[incr write_count]
  insert_buffer -load_pins [get_pins $pins] -buffer_cell sky130_fd_sc_hd__clkbuf_1 \
    -location [list $x $y] -buffer_name $name
  # insert_buffer may add a number to the name.
  set inst ""
  foreach candidate [$block getInsts] {
    if {[string match ${name}* [$candidate getName]]} {
      set inst $candidate
    }
  }
  if {$inst eq ""} {
    error "CTS no instance named ${name}*"
  }
  set name [$inst getName]
  [[$inst findITerm X] getNet] setSigType CLOCK
  set best {}
  set fastest {}
  foreach master {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8} {
    replace_cell [get_cells $name] $master
    estimate_parasitics -placement
    set after [latest_arrival $pins]
    if {$after <= $ch_target && ($best eq {} || $after > [lindex $best 1])} {
      set best [list $master $after]
    }
    if {$fastest eq {} || $after < [lindex $fastest 1]} {
      set fastest [list $master $after]
    }
  }
  if {$best eq {}} {
    set best $fastest
  }
  replace_cell [get_cells $name] [lindex $best 0]
  puts "CTS corr_rw_wdata on $leaf: [llength $pins] pins from [format %.3f $before] to\
    [format %.3f [lindex $best 1]] ns through $name ([lindex $best 0]), clk_ch's mark [format %.3f $ch_target] ns"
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
foreach mux $muxes {
  puts "CTS $mux: A0 at [format %.3f [get_property [get_pins $mux/A0] arrival_max_rise]] ns,\
    A1 at [format %.3f [get_property [get_pins $mux/A1] arrival_max_rise]] ns at the slow corner"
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
