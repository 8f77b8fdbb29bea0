source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/antenna.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/fixed_routing.tcl
set ::clock_tree_built 1

# The round is routed by this script in a session of its own for each
# attempt (ECO_ROUTE set), from the edited database. A router that has
# stopped keeps its partial routes and markers in the session, so a second
# detailed_route there starts from a broken state.
set edited $::env(RESULTS_DIR)/8_eco_edit.odb
set routing [info exists ::env(ECO_ROUTE)]
if {$routing} {
  read_db $edited
} else {
  load_stage 7_route.odb
  set_propagated_clock [all_clocks]
}
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# ROUTING RESOURCES
routing_resources

# DETAILED ROUTING
# One attempt. The round must leave no more routing violations than the
# routing stage.
# The clock trunks keep their wires and are FIXED, as in the routing
# stage's signal session.
if {$routing} {
  set kept [fix_routed_nets [clock_trunks]]
  puts "ECO [llength $kept] clock trunks FIXED"
  set drc_report $::env(REPORTS_DIR)/8_eco_drc.rpt
  detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
  # Antennas on the new routes, as in the routing stage.
  antenna_rounds ECO $drc_report
  release_nets $kept
  global_connect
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
  exit
}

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
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "ECO before: setup [format %.3f $setup_slack] ns, hold [format %.3f $hold_slack] ns,\
  $antenna_nets antenna nets, $electrical slew and capacitance misses"

if {$setup_slack >= 0.0 && $hold_slack >= 0.0 && $antenna_nets == 0 && $electrical == 0} {
  puts "ECO nothing to repair"
  save_stage 8_eco.odb
  exit
}

# ROUND
# Only new and resized cells are legalized, in the room that routing leaves
# (fill comes in the final stage). Every other cell stays LOCKED until the
# diodes are in, since the legalizer inside repair_antennas otherwise moves
# routed cells and leaves their wires behind. Setup is repaired by sizing
# alone, because buffering builds its trees from the stored global routes,
# which after detailed routing miss some pins (RSZ-0074).

proc connections {inst} {
  set nets [lmap term [$inst getITerms] {
    set net [$term getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
  }]
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] {*}$nets
}
# The routing stage's repair buffers and diodes reach the routed database
# with their supply pins unconnected. They are connected before the cells
# are compared, or 3,794 cells count as changed and their 2,762 signal nets
# are routed again.
global_connect
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [connections $inst]
}

global_route -start_incremental
# Slew and capacitance are repaired with the extracted parasitics of the
# routed nets; new nets get estimates (EST-0027).
if {$electrical > 0} {
  repair_design -slew_margin 10 -cap_margin 10
}
if {$setup_slack < 0.0} {
  repair_timing -setup -setup_margin 0.0 -sequence sizeup -verbose
}

# SRAM INPUTS
# These nets gain antenna diodes after electrical repair, and the round
# routes every net again: on run 94ff883 a corr_table address pin went from
# 0.477 ns on the routing stage's extraction to 0.502 ns at sign-off, with
# eleven diodes on 466 um of wire. Each SRAM input net over 0.4 ns on the
# extraction gets its driver sized up within its family until it meets
# 0.4 ns.
set macro_nets [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set macro_nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
set sized 0
foreach net [dict values $macro_nets] {
  set pins [lmap iterm [$net getITerms] {get_pins [$iterm getName]}]
  if {[worst_slew $pins] <= 0.4} continue
  set driver [lsearch -inline -all -not -exact [lmap iterm [$net getITerms] {
    expr {[$iterm isOutputSignal] ? [$iterm getInst] : ""}
  }] ""]
  if {[llength $driver] != 1
      || ![regexp {^(sky130_fd_sc_hd__[a-z0-9]+_)([0-9]+)$} [[$driver getMaster] getName] -> family size]} {
    puts "ECO SRAM input [$net getName] at [format %.3f [worst_slew $pins]] ns has no driver to size"
    continue
  }
  foreach cell [lsort -unique -dictionary [lmap cell [get_lib_cells */${family}*] {get_name $cell}]] {
    if {![regexp "^${family}(\\d+)\$" $cell -> larger] || $larger <= $size} continue
    replace_cell [get_cells [$driver getName]] $cell
    set size $larger
    if {[worst_slew $pins] <= 0.4} break
  }
  incr sized
  puts "ECO SRAM input [$net getName]: driver now ${family}$size, [format %.3f [worst_slew $pins]] ns"
}
puts "ECO $sized SRAM input drivers sized up"

# Sizing for setup loads the gates before the sized ones, so electrical
# repair runs again after it, with the constant nets' drivers (as in the
# routing stage).
repair_design -slew_margin 10 -cap_margin 10
repair_constant_nets ECO 0.5 10
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Hold in shift: the flow's constraints hold scan_in constant, so its port
# paths are repaired with the shift constraints read. The routed second pass
# missed hold on them by 0.069 ns at ss and by 0.129 ns at tt, a corner that
# the flow does not load, so each scan input gets a delay cell ahead of the
# first flop of its chain (setup there has the whole shift period), and the
# rest of shift hold is repaired at the flow's margin.
# read_sdc adds to the constraints in force, so the functional case
# analysis on scan_in is lifted by hand.
foreach sdc {clocks environment shift scan} {
  read_sdc $::env(CONSTRAINTS_DIR)/$sdc.sdc
}
unset_case_analysis [get_ports {scan_in[*]}]
set_propagated_clock [all_clocks]
# The first flop of a chain is found through the buffers and delay cells
# behind the port (the routing stage's hold repair may have put some there).
proc scan_inputs_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found "[$inst getName]/SCD"
    } elseif {[regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]} {
      lappend found {*}[scan_inputs_behind [[$inst findITerm X] getNet]]
    }
  }
  return $found
}
set dbu [$block getDbUnitsPerMicron]
foreach port [get_ports {scan_in[*]}] {
  set name [string map {[ _ ] {}} [get_full_name $port]]
  set first [scan_inputs_behind [[$block findBTerm [get_full_name $port]] getNet]]
  if {[llength $first] != 1} {
    error "ECO $name reaches [llength $first] scan inputs, not one"
  }
  set box [[$block findInst [file dirname [lindex $first 0]]] getBBox]
  # Names in the database already escape their brackets.
  set load [get_pins [lindex $first 0]]
  if {[llength $load] != 1} {
    error "ECO no pin [lindex $first 0]"
  }
  insert_buffer -load_pins $load -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name ${name}_hold_delay
  puts "ECO delay cell ahead of $first"
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
read_constraints
set_propagated_clock [all_clocks]

# NEW NETS
# The extracted parasitics hold only the routed nets, so the round's own
# repeaters are judged without their wires (EST-0027): on run 4d3e58f one of
# them, a clkbuf_2, came to drive 324 um of routed wire at 0.67 ns. After
# the edits, every net is estimated from the placement and electrical
# repair runs once more.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_constant_nets ECO 0.5 20

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Every net on a new cell, or on a cell whose master, place or connections
# changed, loses its wires and is routed again.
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
proc reroute_changed {block before} {
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER_* $name]} continue
    if {![dict exists $before $name] || [dict get $before $name] ne [connections $inst]} {
      incr changed
      reroute $inst
    }
  }
  return $changed
}
puts "ECO [reroute_changed $block $before] new or changed cells"
global_route -end_incremental

# ANTENNAS
# With detailed routes as the source, one round of diodes is all that the
# checker can judge before the nets are routed again. The round repairs only
# the nets that break the rule.
repair_antennas sky130_fd_sc_hd__diode_2
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
puts "ECO [reroute_changed $block $before] new or changed cells with the diodes,\
  [dict size $rerouted] nets on them"
# FULL ROUTE
# Incremental routing of the round stopped on pins of cells that it had not
# edited, and with those causes handled did not converge. Every signal net
# loses its wires and the router routes the whole block again from the
# guides, as in the routing stage. The clock trunks keep the wires of the
# routing stage's clock session, where no edit touched their cells, and are
# held FIXED: on trials of design B the second pass routed them with the
# signal nets and two clk_ch trunks lost their met3 tracks.
set trunks [clock_trunks]
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $trunks} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set trunks_rerouted [llength [lsearch -all -inline [lmap net $trunks {expr {[$net getWire] eq "NULL"}}] 1]]
puts "ECO $destroyed nets lose their wires, and $trunks_rerouted clock trunks on edited cells;\
  they are routed again"

# ROUTING ATTEMPTS
# A pin of a net that is routed again can be left without an access point
# (DRT-1231), which stops the router. On the first pass every such pin lay
# under the via stack where a met4 strap meets a rail, which blocks met1 and
# met2 over the pin. The cell is then moved along its row until it clears the
# strap, its nets and those of every cell within 5 um lose their wires, and a
# new session routes the round again, up to four times.
set reach [expr {5 * [$block getDbUnitsPerMicron]}]
proc strap_overlap {inst} {
  set box [$inst getBBox]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "met4"
            && [$wire xMax] > [$box xMin] && [$wire xMin] < [$box xMax]
            && [$wire yMax] > [$box yMin] && [$wire yMin] < [$box yMax]} {
          return [list [$wire xMin] [$wire xMax]]
        }
      }
    }
  }
  return {}
}
for {set attempt 1} {1} {incr attempt} {
  write_db $edited
  set log $::env(LOG_DIR)/8_eco_route$attempt.log
  puts "ECO routing attempt $attempt, log $log"
  set failed [catch {
    exec env ECO_ROUTE=$attempt openroad -no_init -threads $::env(NUM_CORES) -exit \
      $::env(FLOW_DIR)/eco.tcl |& tee $log >@ stdout
  }]
  if {!$failed} break
  set file [open $log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
  close $file
  if {$pins eq {} || $attempt == 4} {
    error "ECO routing attempt $attempt failed (see $log)"
  }
  set moved {}
  foreach {line pin} $pins {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      error "ECO no instance for $pin"
    }
    set strap [strap_overlap $inst]
    if {$strap ne {}} {
      set box [$inst getBBox]
      set site [expr {round(0.46 * [$block getDbUnitsPerMicron])}]
      set x [expr {[lindex $strap 1] + $site}]
      $inst setLocation [expr {($x + $site - 1) / $site * $site}] [$box yMin]
      lappend moved $inst
      puts "ECO no access to $pin under a strap: the cell moves east of it"
    } else {
      puts "ECO no access to $pin: nets around it are routed again"
    }
  }
  if {[llength $moved] > 0} {
    foreach other [$block getInsts] {
      if {[$other getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $other] < 0} {
        $other setPlacementStatus LOCKED
      }
    }
    detailed_placement
    foreach other [$block getInsts] {
      if {[$other getPlacementStatus] eq "LOCKED" && ![[$other getMaster] isBlock]} {
        $other setPlacementStatus PLACED
      }
    }
  }
  foreach {line pin} $pins {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      error "ECO no instance for $pin"
    }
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
file delete $edited
