source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/antenna.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
set ::clock_tree_built 1
load_stage 6_grt.odb
set_propagated_clock [all_clocks]
save_flow_constraints 7_route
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

# BUFFERS AT THE SRAM INPUTS
# The SRAM pins carry gate area only in the run-time LEF copies (0.06 um2 a
# pin), so a long met4 run into one breaks the rule whatever diodes it gets:
# the side-area ratio that diffusion allows stops at 11,600, and 500 um of
# met4 into 0.06 um2 reaches about 14,000. The release run kept 9 din0 nets
# over the rule after three rounds of diodes, and two diodes at each pin
# ahead of the router (commit 59a6632) still left 3, with those nets' pins
# at 0.7 to 0.8 ns edges. Each SRAM input whose net spans more than 300 um
# (half the perimeter of its pins' box) gets a buf_4 just outside the macro
# at the pin, so that the long wire ends at a gate four times larger and the
# pin sees a short one; repair then treats the long net like any other.
# The 125 buffers of the working build all stayed within 26 um of their
# pins, but repair later drove 10 unbuffered pins from 300 to 410 um away,
# and the two nets that the ECO round left over the rule on that build were
# of that kind (corr_table addr0 pins, 366 and 371 um), so the inputs are
# buffered again after repair (below). A bound of 100 um (282 buffers) cost
# 0.3 ns of setup on global-route estimates after repair, on the corr_table
# read-modify-write paths.
proc buffer_sram_inputs {label input_span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set input_buffers 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
      set x_min {}
      foreach other [$net getITerms] {
        set box [$other getBBox]
        if {$x_min eq {}} {
          lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
        }
        set x_min [expr {min($x_min, [$box xMin])}]
        set y_min [expr {min($y_min, [$box yMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        set y_max [expr {max($y_max, [$box yMax])}]
      }
      if {($x_max - $x_min + $y_max - $y_min) / double($dbu) <= $input_span} continue
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set outside [expr {round(12.0 * $dbu)}]
      if {[$pin yMin] - [$macro yMin] < $outside} {
        set y [expr {[$macro yMin] - $outside}]
      } elseif {[$macro yMax] - [$pin yMax] < $outside} {
        set y [expr {[$macro yMax] + $outside}]
      } elseif {[$pin xMin] - [$macro xMin] < $outside} {
        set x [expr {[$macro xMin] - $outside}]
      } else {
        set x [expr {[$macro xMax] + $outside}]
      }
      insert_buffer -load_pins [get_pins [$iterm getName]] -buffer_cell sky130_fd_sc_hd__buf_4 \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name [string map {/ _ . _ [ _ ] _ \\ {}} [$iterm getName]]_input_buffer
      incr input_buffers
    }
  }
  puts "$label $input_buffers buffers at SRAM inputs"
}
buffer_sram_inputs ROUTE 300.0

# The scan enables, the clock selects, test_mode and scan_in are constant in
# the flow's constraints, so placement left them unrepaired: each scan enable
# drives up to 5,300 flops from one gate. They are repaired first with
# placement estimates, since with global-route parasitics every repeater on
# such a net recomputes the whole net, which did not end in 10 minutes.
set held_pins [get_pins {u_occ_ch.clock_select*/Q u_occ_sys.clock_select*/Q u_test_mux_axi.clock_select*/Q}]
unset_case_analysis $held_ports
unset_case_analysis $held_pins
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 $held_ports
set_case_analysis 0 $held_pins

# A tie cell beside some cells breaks npc.2 unless it keeps a site free.
# The incremental routes allow congestion, as the global routing stage does,
# and leave what overflow remains to the detailed router: on run d838102 one
# of them stopped the stage with GRT-0116 after repair.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental -allow_congestion

# ELECTRICAL REPAIR
# Run 59a6632 kept 223 nets over the 0.5 ns slew limit at ss after routing,
# with a median span of 1,130 um, most driven by a buf_6 to buf_16 that
# repair had judged able to drive the whole run on global-route estimates;
# 107 of them had antenna diodes as well. Repair here splits every wire
# longer than max_wire um, which keeps both the routed edges and the metal
# on each gate short.
set max_wire 600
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

# The held nets are lifted again, as their slew is judged with routed
# estimates too. Margins above 20% made every repeater reroute its net and
# the repair did not end.
unset_case_analysis $held_ports
unset_case_analysis $held_pins
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $max_wire
set_case_analysis 0 $held_ports
set_case_analysis 0 $held_pins
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# TIMING REPAIR
# The clock tree stage leaves setup and hold to this one. Extracted setup
# slack came out 0.35 ns below the global-route figure on the first pass, so
# setup is repaired with a 0.3 ns margin.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.3 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# In shift, scan_clk runs every tree, and the paths into the synchronizers,
# false between the functional clocks, join trees of different latency. Hold
# is repaired in the shift mode too, which also times the scan ports and
# scan_en, and the flow's constraints are then read back.
read_mode {clocks environment shift scan}
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
read_flow_mode 7_route
estimate_parasitics -global_routing

# ELECTRICAL REPAIR AFTER TIMING REPAIR
# Setup repair sizes gates up, and a larger gate loads the one before it:
# on the wire-bound working build 92 pins were over the slew limit on
# global-route estimates after timing repair, and 65 of them sat on nets
# that tie cells hold constant, which repair_design skips (flow/repair.tcl). Electrical repair runs
# again, the constant nets' drivers are sized, SRAM inputs that repair
# left on nets over 300 um get their buffer, setup is recovered by sizing
# alone (no new wires), and the electrical repair closes what that sizing
# broke. Run on that build's database, this took the slew misses from 92 to
# 0 and setup from +0.11 to +0.04 ns on estimates after legalization.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $max_wire
repair_constant_nets ROUTE 0.5 20
buffer_sram_inputs ROUTE 300.0
repair_timing -setup -setup_margin 0.3 -sequence sizeup -verbose
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $max_wire
repair_constant_nets ROUTE 0.5 20
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

global_route -start_incremental
# CLOCK TRUNKS
# The tree stage splits its top buffers on placement estimates. After this
# stage's repair, on a trial placement with the eq_step fence, four
# top-level clock nets still had 0.52 to 0.58 ns edges at level-2 inputs on
# global-route estimates, and the wire-bound working build's routed trunks
# reached 0.52 ns at a split buffer's output and 0.64 ns at a far level-2
# input. Any tree buffer whose net has an edge over the threshold here gives its
# farther loads to a twin beside it (flow/clock_tree.tcl), which makes that
# branch earlier by the load it sheds. A lower threshold in the tree stage
# (0.36 ns on placement estimates, 36 buffers split) had moved the tree
# stage's global route to a 0.59 ns detour on one branch (0.27 ns without),
# which then set every branch's target. Routed edges came out about 12%
# over these estimates on trials of design B (a twin ahead of the worst
# setup path's launch register: 0.47 ns routed), so the threshold on
# global-route estimates is 0.38 ns, where 0.42 ns left setup at -0.049 ns.
set ::split_count [llength [$block getInsts]]
foreach prefix {clk_ch_tree clk_sys_tree clk_axi_tree} {
  split_round $prefix 0.38 1
}
# A twin with one far load can still miss the limit once routed, while its
# estimate passes: on run 4d3e58f the twin driving clk_ch_tree_level2_18,
# 1.39 mm away, reached 0.547 ns at ss on the kit's extraction (848 ohm,
# 281 fF) against 0.42 ns on global-route estimates. A clkbuf_16 repeater
# halfway on each trunk beyond 1.3 mm took 0.43 ns itself and moved
# clk_ch's latest register from 3.29 to 3.62 ns on the estimates. The
# trunks whose loads reach beyond 1.2 mm get wide wires instead (ten clk_ch
# nets and one clk_axi net there): on a trial of this stage that input came
# to 0.476 ns on the stage's extraction, and no tree pin was over 0.48 ns.
foreach prefix {clk_ch_tree clk_sys_tree clk_axi_tree} {
  widen_far_trunks $prefix 1200.0
}
# The scan_clk trunks run 1.7 to 2.4 mm from the pin in one stage each, so
# all of them take the wide rule.
widen_far_trunks scan_clk_ 0.0
detailed_placement
global_route -end_incremental -allow_congestion \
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

# ANTENNAS AT GLOBAL ROUTE
# The SRAM pins carry gate area only in the run-time LEF copies.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/7_grt_antennas.rpt

# DETAILED ROUTING
# Every net routes in one session, with the wide trunks' long met1 and met2
# guides moved up (flow/route_sessions.tcl, CLOCK GUIDES). On trials of
# design B, with the global router's own guides, the two 1.39 mm clk_ch
# trunks to the north-west corner ran 350 um on met1 along
# u_corr_table_1's bottom edge (about 1,100 ohms, edges of 0.51 to 0.52 ns
# at ss). Reserving met3 along every macro edge for them instead cost 0.12
# to 0.15 ns of setup. Routing the trunks first and holding them while the
# other nets routed (trial D1) hid 9 violations from the router; one
# session from the moved guides (trial D2) routed them at 457 and 474 ohms
# with 0 violations. The global routes go to a guide file, which the
# routing session merges with the moved trunk guides.
write_guides $::env(RESULTS_DIR)/7_route.guide
save_stage 7_route_grt.odb
proc route_session {session} {
  exec env ROUTE_SESSION=$session openroad -no_init -threads $::env(NUM_CORES) -exit \
    $::env(FLOW_DIR)/route_sessions.tcl |& tee $::env(LOG_DIR)/7_route_$session.log >@ stdout
}
foreach session {route clock_report reports} {
  route_session $session
}
