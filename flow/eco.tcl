source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/antenna.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/fixed_routing.tcl
set ::clock_tree_built 1

set ::eco_script [file normalize [info script]]

# The round's edits are routed by this script in a session of its own for
# each attempt (ECO_ROUTE set), from the edited database, with every net
# that the round does not edit held FIXED (flow/fixed_routing.tcl, edit
# sessions). A router that has stopped keeps its partial routes and
# markers in the session, so a second detailed_route there starts from a
# broken state.
set edited $::env(RESULTS_DIR)/8_eco_edit.odb
set locked_list $::env(RESULTS_DIR)/8_eco_locked.txt
set routing [info exists ::env(ECO_ROUTE)]
open_edit $edited [expr {[info exists ::env(ECO_REPORT)] ? "$::env(RESULTS_DIR)/8_eco.odb" : "$::env(RESULTS_DIR)/7_route.odb"}]
set block [ord::get_db_block]

if {$routing} {
  edit_routing_session ECO $edited $locked_list 8_eco 8_eco.odb
}

# SLACK AFTER THE ROUND
# The round's routed database is extracted with the kit's rules at ss and
# ff in a session of its own (ECO_REPORT set), since the extractor writes
# into the wires, and its slack is added to the round's report, to set
# against the final layout's.
if {[info exists ::env(ECO_REPORT)]} {
  set_propagated_clock [all_clocks]
  foreach {corner rules} {slow max fast min} {
    kit_extraction $corner $rules $::env(RESULTS_DIR)/8_eco_$corner.spef
  }
  sta::set_path_divider |
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/8_eco_$corner.spef
  }
  sta::set_path_divider /
  set report [open $::env(REPORTS_DIR)/8_eco.rpt a]
  puts $report "After the round, on the kit's extraction of 8_eco.odb:"
  puts $report "worst setup [format %.3f [sta::worst_slack -max]] ns, worst hold [format %.3f [sta::worst_slack -min]] ns"
  close $report
  puts "ECO after the round: setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"
  report_checks -path_delay max -group_path_count 1 -format end -corner slow
  report_checks -path_delay max -corner slow
  exit
}
proc report_round {} {
  exec env ECO_REPORT=1 openroad -no_init -threads $::env(NUM_CORES) -exit $::eco_script \
    |& tee $::env(LOG_DIR)/8_eco_report.log >@ stdout
}

save_flow_constraints 8_eco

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
  dict set spefs $corner $spef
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

# The round repairs setup to a margin of 0.03 ns on the extraction: its
# own routes, the sizing after it and the touch-up stage move the slack by
# a few picoseconds, and nothing routes the block again after the round.
set setup_margin 0.03
if {$setup_slack >= $setup_margin && $hold_slack >= 0.0 && $antenna_nets == 0 && $electrical == 0} {
  puts "ECO nothing to repair"
  save_stage 8_eco.odb
  report_round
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
if {$setup_slack < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -sequence sizeup -verbose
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
read_mode {clocks environment shift scan}
dict for {corner spef} $spefs {
  read_corner_spef $corner $spef
}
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
read_flow_mode 8_eco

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
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER_* $name]} continue
    if {![dict exists $before $name] || [dict get $before $name] ne [connections $inst]} {
      lappend changed $inst
      reroute $inst
    }
  }
  return $changed
}
puts "ECO [llength [reroute_changed $block $before]] new or changed cells"
global_route -end_incremental

# ANTENNAS
# With detailed routes as the source, one round of diodes is all that the
# checker can judge before the nets are routed again. The round repairs only
# the nets that break the rule. Cells stay LOCKED through the routing
# sessions, where more diodes may go in, and the last session places them
# again (flow/fixed_routing.tcl).
proc wire_signature {wire} {
  list [$wire length] [$wire count]
}
set signatures [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set signatures [$net getName] [wire_signature $wire]
  }
}
repair_antennas sky130_fd_sc_hd__diode_2
check_placement -verbose
global_connect
# The antenna checker makes wires from the global routes of the nets that
# have none, and leaves them in the database, and it can replace the
# detailed wires of others: on trial E0 370 nets that the round had
# stripped kept such wires, and on run 507512b 14 nets that it had not
# stripped came out with them (net850 and net520 among them). The routing
# sessions held them as routed, and sign-off found them open or shorted.
# Every stripped net, and every net whose wires the checker made or
# changed, loses them again and is routed in the edit sessions.
set made 0
set replaced 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} continue
  set name [$net getName]
  if {[dict exists $::rerouted $name]} {
    incr made
  } elseif {![dict exists $signatures $name] || [dict get $signatures $name] ne [wire_signature $wire]} {
    dict set ::rerouted $name 1
    incr replaced
  } else {
    continue
  }
  odb::dbWire_destroy $wire
}
puts "ECO $made stripped nets had wires from the global routes, and $replaced other nets new wires; all are removed"
set changed [reroute_changed $block $before]

# EDIT ROUTING
# The round routes only the nets on new and changed cells, and the nets on
# li1 or met1 over or beside a changed cell's outline, as the touch-up stage
# and the channel reset ECO do; every other net keeps its wires. A second
# full routing pass, which the round ran before, moved the worst setup path
# by 0.03 to 0.07 ns from what the round had measured and repaired
# (runs/eco_trials.rst, runs/design_d.rst), and held the clock trunks FIXED
# beside nets that it routed.
set dbu [$block getDbUnitsPerMicron]
set outlines [lmap inst $changed {
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}
}]
set beside 0
foreach net [nets_over_boxes $outlines {li1 met1} 0.3] {
  if {[dict exists $::rerouted [$net getName]]} continue
  dict set ::rerouted [$net getName] 1
  odb::dbWire_destroy [$net getWire]
  incr beside
}
puts "ECO [llength $changed] new or changed cells with the diodes, [dict size $::rerouted] nets to route\
  ($beside of them over or beside a changed cell)"
edit_routing_attempts ECO $::eco_script $edited $locked_list $locked
report_round
