source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/antenna.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/fixed_routing.tcl
# The port budgets of the constraints count from the propagated clocks.
set ::clock_tree_built 1
set_thread_count $::env(NUM_CORES)

# DETAILED ROUTING SESSIONS
# The routing stage (flow/route.tcl) saves its repaired, globally routed
# database and its guides, and runs each of these in a session of its own
# (ROUTE_SESSION): the router keeps its state for the rest of a session.
#   route         every net in one detailed routing session, from the
#                 global routes with the wide clock trunks' long met1 and
#                 met2 guides moved up (CLOCK GUIDES); nothing is held, so
#                 the router counts every violation; antenna diodes in the
#                 same session; the stage's database
#   clock_report  the trunks' resistance, layers and edges on the kit's
#                 extraction at ss
#   reports       the stage's extraction and timing reports
set session $::env(ROUTE_SESSION)
set guides $::env(RESULTS_DIR)/7_route.guide

# CLOCK GUIDES
# The global router keeps no layer range for the clock nets in its layer
# assignment: on trial D1 the two 1.39 mm clk_ch trunks to the north-west
# corner had guides of 350 um on met1 and 150 um on met2 along
# u_corr_table_1's bottom edge, where met3 was full on its estimates, and
# routed from them they took met1 there (about 1,130 ohms). The wide
# trunks' guides that run along more than one cell of the global grid on
# met1 or met2 are moved two layers up, to met3 or met4 in the same
# direction, with a guide on every layer between at both ends, so that the
# trunk keeps its connections. read_guides replaces every net's guides, so
# the moved guides and the other nets' guides, as the stage wrote them, go
# into one file, which is read back and counted.
proc clock_guides {clocks stage_guides file_name} {
  set block [ord::get_db_block]
  set cell [expr {round(6.9 * [$block getDbUnitsPerMicron])}]
  set order {li1 met1 met2 met3 met4 met5}
  set file [open $file_name w]
  set written 0
  set moved 0
  set names [dict create]
  foreach net $clocks {
    dict set names [$net getName] 1
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [[$guide getLayer] getName]
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      set along [expr {$layer eq "met1" ? $x2 - $x1 : $layer eq "met2" ? $y2 - $y1 : 0}]
      if {$along <= $cell} {
        lappend guides [list $x1 $y1 $x2 $y2 $layer]
        continue
      }
      set index [lsearch -exact $order $layer]
      set upper [lindex $order [expr {$index + 2}]]
      lappend guides [list $x1 $y1 $x2 $y2 $upper]
      if {$layer eq "met1"} {
        set ends [list [list $x1 $y1 [expr {$x1 + $cell}] $y2] [list [expr {$x2 - $cell}] $y1 $x2 $y2]]
      } else {
        set ends [list [list $x1 $y1 $x2 [expr {$y1 + $cell}]] [list $x1 [expr {$y2 - $cell}] $x2 $y2]]
      }
      foreach end $ends {
        foreach between [lrange $order $index [expr {$index + 2}]] {
          lappend guides [list {*}$end $between]
        }
      }
      incr moved
    }
    if {[llength $guides] == 0} {
      error "ROUTE clock trunk [$net getName] has no guides"
    }
    puts $file [$net getName]
    puts $file "("
    foreach guide [lsort -unique $guides] {
      puts $file [join $guide " "]
      incr written
    }
    puts $file ")"
  }
  # The other nets' guides as the stage wrote them: a line with one word
  # outside the brackets names the net whose guides follow.
  set in [open $stage_guides]
  set skip 0
  set others 0
  while {[gets $in line] >= 0} {
    if {$line ne "(" && $line ne ")" && [llength $line] == 1} {
      set skip [dict exists $names $line]
    } elseif {!$skip && [llength $line] == 5} {
      incr others
    }
    if {!$skip} {
      puts $file $line
    }
  }
  close $in
  close $file
  foreach net [$block getNets] {
    $net clearGuides
  }
  read_guides $file_name
  set read 0
  set read_others 0
  foreach net [$block getNets] {
    if {[dict exists $names [$net getName]]} {
      incr read [llength [$net getGuides]]
    } else {
      incr read_others [llength [$net getGuides]]
    }
  }
  puts "ROUTE clock guides: $moved long met1 or met2 guides of [llength $clocks] wide trunks moved up,\
    $written trunk guides written and $read read, $others other guides written and $read_others read"
  if {$read != $written || $read_others != $others} {
    error "ROUTE the guides read back ($read, $read_others) are not those written ($written, $others)"
  }
}

# ROUTE SESSION
# On trial D1 the trunks were routed alone first and held FIXED while the
# other nets routed: the router counted no violation against a held net,
# and sign-off's routing check found 9 where held trunks met the muxes'
# pins. Trial D2 routed every net in one session from these guides, with
# nothing held, and left 0 violations (runs/design_d.rst). Antenna diodes
# follow in the same session (flow/antenna.tcl), since no wire is FIXED.
if {$session eq "route"} {
  load_stage 7_route_grt.odb
  set_propagated_clock [all_clocks]
  set block [ord::get_db_block]
  set trunks [clock_trunks]
  clock_guides $trunks $guides $::env(RESULTS_DIR)/7_route_moved.guide
  set drc_report $::env(REPORTS_DIR)/7_route_drc.rpt
  detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
  antenna_rounds ROUTE $drc_report
  global_connect
  set violations [drt::detailed_route_num_drvs]
  set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/7_route_antennas.rpt]
  puts "ROUTE $violations routing violations, $antenna_nets nets break the antenna rules"
  if {![design_is_routed]} {
    error "ROUTE unrouted nets remain"
  }
  # Violations left here are counted again by sign-off's routing check; the
  # ECO round and the touch-up stage route only what they edit.
  save_stage 7_route.odb
  exit
}

# Metal length of a net's wire on each layer, in um.
proc layer_lengths {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set lengths [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set previous {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
    } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint_ext] 0 1]
    } else {
      # A via leaves the path at its point on the next layer; a new path
      # starts from its first point.
      if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                   $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
        set previous {}
      }
      continue
    }
    if {$previous ne {}} {
      lassign $previous px py
      lassign $point qx qy
      dict incr lengths [[$decoder getLayer] getName] [expr {abs($qx - $px) + abs($qy - $py)}]
    }
    set previous $point
  }
  return [dict map {layer length} $lengths {format %.0f [expr {$length / double($dbu)}]}]
}

# Resistance of each net in a SPEF file, in ohms, by name.
proc spef_resistance {spef} {
  set file [open $spef]
  set names [dict create]
  set ohms [dict create]
  set net ""
  set in_res 0
  while {[gets $file line] >= 0} {
    if {[regexp {^\*(\d+) (\S+)$} $line -> index name] && $net eq "" && !$in_res} {
      dict set names *$index $name
    } elseif {[regexp {^\*D_NET (\S+)} $line -> net]} {
      set net [expr {[dict exists $names $net] ? [dict get $names $net] : $net}]
      set in_res 0
    } elseif {[string match {\*RES*} $line]} {
      set in_res 1
    } elseif {[string match {\*END*} $line]} {
      set in_res 0
    } elseif {$in_res && [regexp {^\d+ \S+ \S+ (\S+)} $line -> value]} {
      dict set ohms $net [expr {[dict exists $ohms $net] ? [dict get $ohms $net] + $value : $value}]
    }
  }
  close $file
  return $ohms
}

if {$session eq "clock_report"} {
  load_stage 7_route.odb
  set_propagated_clock [all_clocks]
  set spef $::env(RESULTS_DIR)/7_route_clock_slow.spef
  kit_extraction slow max $spef
  sta::set_path_divider |
  read_spef -corner slow $spef
  sta::set_path_divider /
  set ohms [spef_resistance $spef]
  set report $::env(REPORTS_DIR)/7_route_clock.rpt
  set file [open $report w]
  puts $file "Clock trunks after the routing stage: the kit's extraction at ss"
  puts $file [format "%-44s %9s %8s  %s" net ohms edge_ns "um by layer"]
  set worst 0.0
  set over 0
  foreach net [clock_trunks] {
    set edge [worst_slew [lmap iterm [$net getITerms] {get_pins [$iterm getName]}]]
    set worst [expr {max($worst, $edge)}]
    if {$edge > 0.46} {
      incr over
    }
    set name [$net getName]
    set r [expr {[dict exists $ohms $name] ? [dict get $ohms $name] : -1}]
    puts $file [format "%-44s %9.0f %8.3f  %s" $name $r $edge [layer_lengths $net]]
  }
  puts $file "worst trunk edge [format %.3f $worst] ns at ss, $over trunks over 0.46 ns"
  close $file
  puts "ROUTE clock report $report: worst trunk edge [format %.3f $worst] ns at ss, $over trunks over 0.46 ns"
  exit
}

if {$session ne "reports"} {
  error "ROUTE no session $session"
}
load_stage 7_route.odb
set_propagated_clock [all_clocks]
report_design_area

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
