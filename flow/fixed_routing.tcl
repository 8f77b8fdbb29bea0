# ROUTING WITH FIXED WIRES
# The ECO round, the touch-up stage and the channel reset ECO route only the
# nets that they edit, and mark the nets that keep their wires FIXED.

# WIRE TYPE
# The detailed router leaves a net alone only when its wire is FIXED, so the
# nets that are kept are marked FIXED while it routes and ROUTED again
# after. Each wire is decoded and written again with the new type, and the
# copy must match the original op for op but for the type bits of its paths.
proc wire_ops {wire} {
  set ops {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    set opcode [$wire getOpcode $index]
    if {($opcode & 0x1f) in {0 1 2 13}} {
      set opcode [expr {$opcode & 0x1f}]
    }
    lappend ops $opcode [$wire getData $index]
  }
  return $ops
}

proc path_rule {decoder} {
  if {[$decoder peek] != $::odb::dbWireDecoder_RULE} {
    return {}
  }
  $decoder next
  return [list [$decoder getRule]]
}

proc set_wire_type {net type} {
  set wire [$net getWire]
  set before [wire_ops $wire]

  # The decoder gives no rectangles in Tcl, so they are read from the ops
  set rects {}
  foreach {opcode data} $before {
    if {[llength $rects] % 4 != 0} {
      if {($opcode & 0x1f) != 11} {
        error "FIXED [$net getName]: rectangle op without its operands"
      }
      lappend rects $data
    } elseif {($opcode & 0x1f) == 14} {
      lappend rects $data
    }
  }

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_PATH} {
      set layer [$decoder getLayer]
      lappend steps [list newPath $layer $type {*}[path_rule $decoder]]
    } elseif {$op == $::odb::dbWireDecoder_JUNCTION} {
      set junction [$decoder getJunctionValue]
      lappend steps [list newPath $junction $type {*}[path_rule $decoder]]
    } elseif {$op == $::odb::dbWireDecoder_SHORT} {
      set junction [$decoder getJunctionValue]
      set layer [$decoder getLayer]
      lappend steps [list newPathShort $junction $layer $type {*}[path_rule $decoder]]
    } elseif {$op == $::odb::dbWireDecoder_VWIRE} {
      set junction [$decoder getJunctionValue]
      set layer [$decoder getLayer]
      lappend steps [list newPathVirtualWire $junction $layer $type {*}[path_rule $decoder]]
    } elseif {$op == $::odb::dbWireDecoder_POINT} {
      lappend steps [list addPoint {*}[$decoder getPoint]]
    } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
      lappend steps [list addPoint {*}[$decoder getPoint_ext]]
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      lappend steps [list addVia [$decoder getVia]]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      lappend steps [list addTechVia [$decoder getTechVia]]
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      lappend steps [list addRect {*}[lrange $rects 0 3]]
      set rects [lrange $rects 4 end]
    } elseif {$op == $::odb::dbWireDecoder_ITERM} {
      lappend steps [list addITerm [$decoder getITerm]]
    } elseif {$op == $::odb::dbWireDecoder_BTERM} {
      lappend steps [list addBTerm [$decoder getBTerm]]
    } else {
      error "FIXED [$net getName]: wire op $op not copied"
    }
  }
  odb::dbWire_destroy $wire
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach step $steps {
    $encoder {*}$step
  }
  $encoder end
  if {[wire_ops $wire] ne $before} {
    error "FIXED [$net getName]: the copy of its wire differs"
  }
}

# NETS OVER A CELL
# Nets with a wire on the given layers within spacing of a box, in microns.
# A cell swapped in place has its own shapes on li1 and met1, which the wires
# that passed over the old cell can short. nets_over_boxes takes a list of
# boxes and decodes each wire once; the boxes are kept in buckets of the
# global routing grid's size, so a segment is tested only against the boxes
# in the buckets that it crosses.
proc nets_over {box layers spacing} {
  return [nets_over_boxes [list $box] $layers $spacing]
}

proc nets_over_boxes {boxes layers spacing} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set margin [expr {round($spacing * $dbu)}]
  set bucket [expr {round(6.9 * $dbu)}]
  set buckets [dict create]
  set scaled {}
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    set box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    lassign $box x1 y1 x2 y2
    for {set bx [expr {$x1 / $bucket}]} {$bx <= $x2 / $bucket} {incr bx} {
      for {set by [expr {$y1 / $bucket}]} {$by <= $y2 / $bucket} {incr by} {
        dict lappend buckets "$bx $by" $box
      }
    }
  }
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    $decoder begin $wire
    set previous {}
    set hit 0
    while {!$hit && [set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                    $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
        set previous {}
        continue
      }
      if {$op == $::odb::dbWireDecoder_POINT} {
        set point [$decoder getPoint]
      } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint_ext] 0 1]
      } else {
        continue
      }
      if {[[$decoder getLayer] getName] ni $layers} {
        set previous $point
        continue
      }
      if {$previous eq {}} {
        set previous $point
      }
      lassign $previous px py
      lassign $point qx qy
      set sx1 [expr {min($px, $qx)}]
      set sx2 [expr {max($px, $qx)}]
      set sy1 [expr {min($py, $qy)}]
      set sy2 [expr {max($py, $qy)}]
      for {set bx [expr {$sx1 / $bucket}]} {!$hit && $bx <= $sx2 / $bucket} {incr bx} {
        for {set by [expr {$sy1 / $bucket}]} {!$hit && $by <= $sy2 / $bucket} {incr by} {
          if {![dict exists $buckets "$bx $by"]} continue
          foreach box [dict get $buckets "$bx $by"] {
            lassign $box x1 y1 x2 y2
            if {$sx1 <= $x2 && $sx2 >= $x1 && $sy1 <= $y2 && $sy2 >= $y1} {
              set hit 1
              break
            }
          }
        }
      }
      set previous $point
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

# Every net with wires, or each of the nets given that has wires, becomes
# FIXED; the list goes back to release_nets once the router is done.
proc fix_routed_nets {{nets {}}} {
  if {[llength $nets] == 0} {
    set nets [[ord::get_db_block] getNets]
  }
  set kept {}
  foreach net $nets {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set_wire_type $net FIXED
    lappend kept $net
  }
  return $kept
}

# The clock trunks: clock nets with the wide rule (the routing stage's
# widen_far_trunks, flow/clock_tree.tcl), whose guides the routing stage
# moves up (flow/route_sessions.tcl, CLOCK GUIDES).
proc clock_trunks {} {
  set trunks {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
      lappend trunks $net
    }
  }
  return $trunks
}

proc release_nets {kept} {
  foreach net $kept {
    set_wire_type $net ROUTED
  }
}

# ROUTING RESOURCES
# The router keeps no layer settings in the database. These must match the
# global routing and routing stages, or incremental routes see other
# capacities.
proc routing_resources {} {
  set_routing_layers -signal met1-met4 -clock met3-met4
  set_global_routing_layer_adjustment met1 0.45
  set_global_routing_layer_adjustment met2 0.35
  set_global_routing_layer_adjustment met3 0.1
  set_global_routing_layer_adjustment met4 0.1
}

# An edit's script opens the edited database in a routing session
# (ECO_ROUTE set) and its start otherwise.
proc open_edit {edited start} {
  if {[info exists ::env(ECO_ROUTE)]} {
    read_db $edited
  } else {
    read_db $start
  }
  read_constraints
  set_propagated_clock [all_clocks]
  set_thread_count $::env(NUM_CORES)
  routing_resources
}

# EDIT SESSIONS
# An edit (the ECO round, the touch-up stage, the channel reset ECO) is routed in a session
# of its own for each attempt (ECO_ROUTE set), from the edited database,
# since a router that has stopped leaves a broken state in its session. The
# router keeps the FIXED state for the rest of its session, so antenna
# diodes are placed at the end of a session, and the nets whose wires they
# displace are routed in the next. A session that ends the edit restores
# the cells that the edit locked, checks the routes and saves the stage.
proc edit_routing_session {label edited locked_list report_stem saved} {
  set block [ord::get_db_block]
  foreach name $::env(ECO_STRIP) {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      puts "$label $name loses its wires"
    }
  }
  set kept [fix_routed_nets]
  puts "$label [llength $kept] nets keep their wires"
  # Violations that the edited nets cannot clear against held ones stay to
  # the last iteration, at over two minutes each on trial E0 (21 from the
  # 6th to the 12th), so a session stops after 20 iterations and the next
  # attempt routes their nets again (edit_routing_attempts).
  set drc_report $::env(REPORTS_DIR)/${report_stem}_drc.rpt
  detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1 -droute_end_iter 20
  release_nets $kept
  # A session that leaves violations ends here, before any diode goes in:
  # the next attempt would hold its wires FIXED, and the router does not
  # count a violation against a held net.
  set violations [drt::detailed_route_num_drvs]
  if {$violations > 0} {
    error "$label $violations routing violations"
  }

  set antenna_nets [check_antennas]
  puts "$label antenna check: $antenna_nets nets"
  if {$antenna_nets > 0} {
    set before [dict create]
    foreach inst [$block getInsts] {
      dict set before [$inst getName] 1
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1
    check_placement -verbose
    # The edit's diodes take its own name (touchup_diode_1, ...), so that
    # they do not depend on how many diodes the layout had before.
    set prefix [string tolower $label]_diode_
    set count [llength [dict keys $before ${prefix}*]]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2" && ![dict exists $before [$inst getName]]} {
        $inst rename ${prefix}[incr count]
      }
    }
    write_db $edited
    set unrouted {}
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
        lappend unrouted [$net getName]
      }
    }
    puts "$label diodes placed, [llength $unrouted] nets to route in the next attempt: $unrouted"
    exit
  }

  set file [open $locked_list]
  foreach name [split [string trim [read $file]] "\n"] {
    if {$name ne ""} {
      [$block findInst $name] setPlacementStatus PLACED
    }
  }
  close $file
  global_connect
  set violations [drt::detailed_route_num_drvs]
  puts "$label $violations routing violations"
  set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/${report_stem}_antennas.rpt]
  puts "$label $antenna_nets nets break the antenna rules"
  if {![design_is_routed]} {
    error "$label unrouted nets remain"
  }
  if {$violations > 0} {
    error "$label $violations routing violations"
  }
  save_stage $saved
  exit
}

# The edit's sessions, from the edited database and the list of cells that
# it locked. A pin of a net that was not touched can be left without an
# access point (DRT-1231), which stops the router: that pin's net then loses
# its wires too, and a new session routes the edit again; so do the nets of
# the violations that a session leaves. An attempt that placed antenna
# diodes is followed by one that routes the nets they displaced.
# The edited database and the list of locked cells are written from this
# session unless write is 0, where a session before has written them.
proc edit_routing_attempts {label script edited locked_list locked {write 1}} {
  set block [ord::get_db_block]
  if {$write} {
    set file [open $locked_list w]
    puts $file [join [lmap inst $locked {$inst getName}] "\n"]
    close $file
    write_db $edited
  }
  regsub {_edit$} [file rootname [file tail $edited]] {} stem
  set strip {}
  for {set attempt 1} {1} {incr attempt} {
    set log $::env(LOG_DIR)/${stem}_route$attempt.log
    puts "$label routing attempt $attempt, log $log"
    set failed [catch {
      exec env ECO_ROUTE=$attempt ECO_STRIP=$strip openroad -no_init -threads $::env(NUM_CORES) -exit \
        $script |& tee $log >@ stdout
    }]
    set file [open $log]
    set text [read $file]
    close $file
    set diodes [string match "*$label diodes placed*" $text]
    if {!$failed && !$diodes} break
    if {$attempt == 6} {
      error "$label no result after $attempt routing attempts (see $log)"
    }
    if {!$failed} {
      set strip {}
      continue
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    foreach {line pin} $pins {
      set inst [$block findInst [file dirname $pin]]
      set net [[$inst findITerm [file tail $pin]] getNet]
      puts "$label $pin has no access point, [$net getName] is routed again"
      lappend strip [$net getName]
    }
    # A session that ends with violations names their nets in its report.
    # Where an edited net meets a held one that it cannot pass, both lose
    # their wires and the next attempt routes them together: on trial E0
    # the ECO round's first session stopped at 21 met1 shorts and spacing
    # violations at pins beside held nets.
    set violated {}
    if {[regexp "$label \[1-9\]\\d* routing violations" $text] && [file exists $::env(REPORTS_DIR)/${stem}_drc.rpt]} {
      set file [open $::env(REPORTS_DIR)/${stem}_drc.rpt]
      # Names keep the backslashes of the database (table_step\[2\]).
      foreach word [regexp -all -inline {net:\S+} [read $file]] {
        set net [$block findNet [string range $word 4 end]]
        if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $strip [$net getName]] < 0
            && [lsearch -exact $violated [$net getName]] < 0} {
          lappend violated [$net getName]
        }
      }
      close $file
      puts "$label routing attempt $attempt left violations on [llength $violated] nets, routed again: $violated"
      lappend strip {*}$violated
    }
    if {$pins eq {} && $violated eq {}} {
      error "$label routing attempt $attempt failed (see $log)"
    }
  }
  file delete $edited
}

# EXTRACTION
# The kit's rules for one corner (max at ss, min at ff), written to a SPEF
# file. The rules hold no via resistance, so the cuts get the kit's figures,
# in ohms a cut.
proc kit_extraction {corner rules spef} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [$tech findLayer $layer] setResistance $ohms
  }
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  # Names in the flat layout hold slashes, which the reader must not take
  # for hierarchy.
  exec sed -i {0,/^\*DIVIDER \//s//*DIVIDER |/} $spef
}
