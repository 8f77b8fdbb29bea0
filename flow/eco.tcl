source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_stage 7_route.odb
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# ROUTING RESOURCES
# As in the global routing stage, for the incremental routes.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# PARASITICS
# Sign-off's own extraction of the last final layout, when it is newer than
# the routed database. Otherwise the routing stage's extraction.
proc read_corner_spef {corner spef} {
  # Names in the flat layout hold slashes, so the reader must not take
  # them as hierarchy.
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  read_spef -corner $corner $spef
  sta::set_path_divider /
}
set routed $::env(RESULTS_DIR)/7_route.odb
set signoff_dir $::env(REPO_DIR)/build/signoff/$::env(DESIGN_NAME)/parasitics
foreach {corner pattern} {slow ss_* fast ff_*} {
  set spef [lindex [glob -nocomplain $signoff_dir/$pattern.spef] 0]
  if {$spef eq "" || [file mtime $spef] < [file mtime $routed]} {
    set spef $::env(RESULTS_DIR)/7_route_$corner.spef
  }
  puts "ECO $corner parasitics from $spef"
  read_corner_spef $corner $spef
}

set report $::env(REPORTS_DIR)/8_eco.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set antenna_nets [check_antennas]
puts "ECO before: setup [format %.3f $setup_slack] ns, hold [format %.3f $hold_slack] ns, $antenna_nets antenna nets"

if {$setup_slack >= 0.0 && $hold_slack >= 0.0 && $antenna_nets == 0} {
  puts "ECO nothing to repair"
  save_stage 8_eco.odb
  exit
}

# ROUND
# Cells keep their places, and only new and resized cells are legalized, in
# the room that the decap and fill leave once removed. Setup is repaired by
# sizing alone: buffering builds its trees from the stored global routes,
# which after detailed routing miss some pins (RSZ-0074), and pin swaps,
# cloning and buffer removal rewire nets of cells that stay as they are.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}

global_route -start_incremental
if {$setup_slack < 0.0} {
  repair_timing -setup -setup_margin 0.0 -sequence sizeup -verbose
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "ECO [llength $changed] new or resized cells"

# The old wires of every net on a changed cell go, and those nets are
# routed again.
set rerouted [dict create]
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
    dict set rerouted [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental
puts "ECO [dict size $rerouted] nets to route again"

# ANTENNAS, DECAP AND FILL
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
# Fill may abut the tie cells, whose padding steers only legalization.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
global_connect

# DETAILED ROUTING
detailed_route \
  -output_drc $::env(REPORTS_DIR)/8_eco_drc.rpt -verbose 1
puts "ECO [drt::detailed_route_num_drvs] routing violations"
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/8_eco_antennas.rpt]
puts "ECO $antenna_nets nets break the antenna rules"
if {![design_is_routed]} {
  error "ECO unrouted nets remain"
}
save_stage 8_eco.odb
