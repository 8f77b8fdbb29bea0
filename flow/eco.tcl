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
# Cells keep their places, and only new cells and cells whose master or pins
# changed are legalized, in the room that the decap and fill leave once
# removed. Setup is repaired by sizing alone, because buffering builds its
# trees from the stored global routes, which after detailed routing miss
# some pins (RSZ-0074).
set old_fill [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    dict set old_fill "[[$inst getMaster] getName] [$inst getLocation]" 1
  }
}
remove_fillers
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}

proc connections {inst} {
  set nets [lmap term [$inst getITerms] {
    set net [$term getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
  }]
  list [[$inst getMaster] getName] {*}$nets
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [connections $inst]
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
  if {![dict exists $before $name] || [dict get $before $name] ne [connections $inst]} {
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
puts "ECO [llength $changed] new or changed cells"

# The old wires of every net on a changed cell go, and those nets are
# routed again.
set rerouted [dict create]
proc reroute {inst} {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $::rerouted [$net getName]]} continue
    dict set ::rerouted [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
foreach inst $changed {
  reroute $inst
}
global_route -end_incremental

# ANTENNAS, DECAP AND FILL
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
# Fill may abut the tie cells, whose padding steers only legalization.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
global_connect

# NEIGHBOURS
# A routed pin can lose every access point when its cell gets a new
# neighbour (DRT-1231), so the nets of cells beside new diodes, changed cells
# and moved fill are routed again as well.
set left_edges [dict create]
set right_edges [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set left_edges "[$box yMin] [$box xMin]" $inst
  dict set right_edges "[$box yMin] [$box xMax]" $inst
}
set placed $changed
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER_* $name]} {
    if {![dict exists $old_fill "[[$inst getMaster] getName] [$inst getLocation]"]} {
      lappend placed $inst
    }
  } elseif {![dict exists $before $name]} {
    lappend placed $inst
  }
}
foreach inst $placed {
  set box [$inst getBBox]
  foreach key [list "[$box yMin] [$box xMax]" "[$box yMin] [$box xMin]"] edges {left_edges right_edges} {
    if {[dict exists [set $edges] $key]} {
      reroute [dict get [set $edges] $key]
    }
  }
}
puts "ECO [llength $placed] cells placed, [dict size $rerouted] nets to route again"

# DETAILED ROUTING
# A routed pin can still be left without an access point (DRT-1231), on
# nets that the round did not touch. The nets of every cell within 5 um of
# it are then routed again, up to three times.
set reach [expr {5 * [$block getDbUnitsPerMicron]}]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/8_eco_drc.rpt -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {$message ne "DRT-1231" || $pins eq {} || $attempt == 4} {
    error $message
  }
  foreach {line pin} $pins {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      error "ECO no instance for $pin"
    }
    puts "ECO no access to $pin: nets around it are routed again"
    set box [$inst getBBox]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] >= [$box xMin] - $reach && [$other_box xMin] <= [$box xMax] + $reach
          && [$other_box yMax] >= [$box yMin] - $reach && [$other_box yMin] <= [$box yMax] + $reach} {
        reroute $other
      }
    }
  }
}

# The round must leave no more routing violations than the routing stage.
set violations [drt::detailed_route_num_drvs]
set file [open $::env(REPORTS_DIR)/7_route_drc.rpt]
set routed_violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "ECO $violations routing violations, $routed_violations after the routing stage"
if {$violations > $routed_violations} {
  error "ECO the round left $violations routing violations"
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/8_eco_antennas.rpt]
puts "ECO $antenna_nets nets break the antenna rules"
if {![design_is_routed]} {
  error "ECO unrouted nets remain"
}
save_stage 8_eco.odb
