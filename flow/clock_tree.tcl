# Clock trees built from the placed sinks. The tree builder's binary tree took
# seven levels of clkbuf_16 for the clk_ch registers, at 0.4 to 0.55 ns a
# level at the slow corner. Here sinks are split by recursive bisection into
# leaf groups of at most leaf_limit and leaf_span, leaf buffers by the macro
# rows into regions and then into groups of the limits in level_limits, and
# the rest into top_count groups whose buffers sit at the controller's mux
# and drive a trunk each.
proc group_centre {members} {
  set x 0.0
  set y 0.0
  foreach member $members {
    set x [expr {$x + [lindex $member 0]}]
    set y [expr {$y + [lindex $member 1]}]
  }
  list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
}

# Groups are split at the median until they hold at most limit members, and
# then at the middle of their longer side until width plus height is at most
# span um. A median split alone left a few far sinks in groups of otherwise
# near ones: on the second pass 89 of 296 leaf nets spanned over 150 um (up
# to 886 um), and their sinks saw up to 365 ps edges at tt.
proc bisect {members limit {span {}}} {
  set xs [lmap member $members {lindex $member 0}]
  set ys [lmap member $members {lindex $member 1}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $x_min}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $y_min}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $members]
  if {[llength $members] > $limit} {
    set half [expr {[llength $sorted] / 2}]
  } elseif {$span ne {} && $width + $height > $span && [llength $members] > 1} {
    set middle [expr {$axis == 0 ? $x_min + $width / 2.0 : $y_min + $height / 2.0}]
    set half 0
    while {[lindex $sorted $half $axis] <= $middle} {
      incr half
    }
  } else {
    return [list $members]
  }
  concat [bisect [lrange $sorted 0 $half-1] $limit $span] [bisect [lrange $sorted $half end] $limit $span]
}

# Members are {x y iterm}. Each group gets a buffer at (x, y) driving a new
# net that takes over the group's iterms; the buffers' inputs are returned as
# the next level's members.
proc buffer_groups {groups prefix master_name {at {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set inputs {}
  set index 0
  foreach members $groups {
    lassign [expr {$at eq {} ? [group_centre $members] : $at}] x y
    if {$at eq {} && [over_macro $x $y]} {
      lassign [nearest_member $members $x $y] x y
    }
    set name ${prefix}_$index
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $net
    }
    lappend inputs [list $x $y [$buffer findITerm A]]
    incr index
  }
  return $inputs
}

# A group whose centre falls on a macro gets its buffer at the member nearest
# that centre instead, since the legalizer would otherwise move it to the
# macro's nearest edge, which may face away from the members (on the release
# run a clk_sys level-2 buffer in the channel drove a leaf 450 um south,
# across the macro row).
proc over_macro {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc nearest_member {members x y} {
  set best {}
  set best_distance {}
  foreach member $members {
    set distance [expr {abs([lindex $member 0] - $x) + abs([lindex $member 1] - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best_distance $distance
      set best [lrange $member 0 1]
    }
  }
  return $best
}

# Members split by the macro rows: those west of the macro columns, and those
# in each band between, below or above the rows. A level-2 group within one
# region reaches none of its members across a macro row.
proc regions {members} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set west {}
  set rows {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend west [expr {[$box xMin] / double($dbu)}]
    lappend rows [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  if {$west eq {}} {
    return [list $members]
  }
  set west [tcl::mathfunc::min {*}$west]
  # Overlapping macro spans merge into rows.
  set merged {}
  foreach row [lsort -real -index 0 $rows] {
    lassign $row low high
    if {[llength $merged] > 0 && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  set by_region [dict create]
  foreach member $members {
    lassign $member x y
    if {$x < $west} {
      set region west
    } else {
      set region 0
      foreach row $merged {
        if {$y > [lindex $row 0]} {
          incr region
        }
      }
    }
    dict lappend by_region $region $member
  }
  dict values $by_region
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc build_tree {mux_name prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mux [$block findInst $mux_name]
  set root_net [[$mux findITerm X] getNet]
  lassign [iterm_location [$mux findITerm X]] mux_x mux_y

  # Each SRAM clock pin gets a buffer of its own just outside the macro, at
  # the level of the leaf buffers, since a macro's clock pin loads a leaf net
  # like a dozen registers.
  set sinks {}
  set macro_leaves {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set macro [$inst getBBox]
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
      set name [string map {/ _ . _} [$iterm getName]]_buffer
      lappend macro_leaves {*}[buffer_groups [list [list [list $x $y $iterm]]] $name $::tree_cell]
    } else {
      lappend sinks [list {*}[iterm_location $iterm] $iterm]
    }
  }
  set count [llength $sinks]

  set leaves [buffer_groups [bisect $sinks $::leaf_limit $::leaf_span] ${prefix}_leaf $::tree_cell]
  set members [concat $leaves $macro_leaves]
  set levels 1
  foreach limit $::level_limits {
    if {[llength $members] <= $::top_count} break
    incr levels
    set groups {}
    foreach region [regions $members] {
      lappend groups {*}[bisect $region $limit]
    }
    set members [buffer_groups $groups ${prefix}_level$levels $::tree_cell]
  }
  if {[llength $members] > 1} {
    incr levels
    set limit [expr {int(ceil([llength $members] / double($::top_count)))}]
    set members [buffer_groups [bisect $members $limit] ${prefix}_top $::tree_cell [list $mux_x $mux_y]]
  }
  foreach member $members {
    [lindex $member 2] connect $root_net
  }
  puts "CTS $prefix: $count sinks, [llength $leaves] leaf buffers, $levels levels below the mux, [llength $members] on the mux"
}

# BALANCE
# Sinks of a branch: the clock pins below a buffer's output.
proc branch_sinks {inst} {
  set pins {}
  set nets [list [[$inst findITerm X] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {__(clk)?buf_} [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm X] getNet]
      } else {
        lappend pins [$iterm getName]
      }
    }
  }
  return $pins
}
# Arrivals with placement parasitics, plus each sink's detour where one was
# measured (see measure_detours).
set ::detour [dict create]
proc latest_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {[dict exists $::detour $pin]} {
      set arrival [expr {$arrival + [dict get $::detour $pin]}]
    }
    set latest [expr {max($latest, $arrival)}]
  }
  return $latest
}

# A trunk that crosses a macro row is routed round the macros, which the
# placement estimate does not see: on the release placement one clk_ch
# branch south of the macro row was 0.3 ns early with placement parasitics,
# got a delay buffer, and was then the latest by 0.3 ns at global route.
# The tree is routed globally once before balancing, and each sink's arrival
# there less its arrival with placement parasitics is kept as its detour.
proc measure_detours {pins} {
  route_globally -congestion_iterations 50 -allow_congestion
  estimate_parasitics -global_routing
  set routed [dict create]
  foreach pin $pins {
    dict set routed $pin [get_property [get_pins $pin] arrival_max_rise]
  }
  estimate_parasitics -placement
  set worst 0.0
  foreach pin $pins {
    set detour [expr {[dict get $routed $pin] - [get_property [get_pins $pin] arrival_max_rise]}]
    dict set ::detour $pin $detour
    set worst [expr {max($worst, $detour)}]
  }
  puts "CTS detours measured at [llength $pins] sinks, largest [format %.3f $worst] ns"
  set listed [lsort -real -decreasing -stride 2 -index 1 $::detour]
  foreach {pin detour} [lrange $listed 0 9] {
    puts "CTS detour [format %.3f $detour] ns at $pin"
  }
}
# Branches whose latest sink is more than step ns early get a clkbuf_4 ahead
# of their buffer, up to rounds times.
proc balance_branches {prefix step rounds} {
  set block [ord::get_db_block]
  set branches {}
  foreach inst [$block getInsts] {
    if {[string match ${prefix}* [$inst getName]]} {
      lappend branches [list $inst [branch_sinks $inst]]
    }
  }
  if {[llength $branches] == 0} return
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals [lmap branch $branches {latest_arrival [lindex $branch 1]}]
    set target [tcl::mathfunc::max {*}$arrivals]
    set added 0
    foreach branch $branches arrival $arrivals {
      if {$target - $arrival <= $step} continue
      set inst [lindex $branch 0]
      set box [$inst getBBox]
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -load_pins [get_pins [$inst getName]/A] -buffer_cell sky130_fd_sc_hd__clkbuf_4 \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) + 2.72}]] \
        -buffer_name [$inst getName]_delay
      incr added
    }
    puts "CTS $prefix balance round $round: latest [format %.3f $target] ns, [llength $branches] branches, $added delayed"
    if {$added == 0} break
  }
}

# Buffers ahead of a pin until its latest arrival (of the pins given) is
# within step of the target, one clkbuf_4 at a time.
proc delay_to {pin sinks target step rounds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set arrival [latest_arrival $sinks]
    if {$target - $arrival <= $step} break
    set inst [[sta::sta_to_db_pin [get_pins $pin]] getInst]
    set box [$inst getBBox]
    insert_buffer -load_pins [get_pins $pin] -buffer_cell sky130_fd_sc_hd__clkbuf_4 \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) + 2.72}]] \
      -buffer_name [string map {/ _ . _} $pin]_delay
  }
  puts "CTS $pin: [format %.3f [latest_arrival $sinks]] ns against [format %.3f $target]"
}

# A mux output's arrival, with the detour of its functional input.
proc mux_output_arrival {mux} {
  set arrival [get_property [get_pins $mux/X] arrival_max_rise]
  if {[dict exists $::detour $mux/A0]} {
    set arrival [expr {$arrival + [dict get $::detour $mux/A0]}]
  }
  return $arrival
}

# Buffers after a mux, driving all its loads, until the latest of the sinks
# given arrives within step of the target after the mux.
proc delay_after {mux sinks target step rounds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $mux]
  set box [$inst getBBox]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set latency [expr {[latest_arrival $sinks] - [mux_output_arrival $mux]}]
    if {$target - $latency <= $step} break
    set net [[$inst findITerm X] getNet]
    insert_buffer -net [$net getName] -buffer_cell $::tree_cell \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) - 2.72 * $round}]] \
      -buffer_name [string map {. _} $mux]_delay$round
  }
  puts "CTS $mux: [format %.3f $latency] ns after the mux against [format %.3f $target]"
}

# A buffer whose output slew at the slow corner is over the limit less a
# margin gives half of its loads, the farther half, to a second buffer beside
# it, for up to rounds rounds.
set ::split_count 0
proc split_heavy {prefix limit rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    if {[split_round $prefix $limit] == 0} break
  }
}

# With routed set, the round reads global-route estimates and judges each
# net at its slowest pin, as the routing stage does after its repair.
proc split_round {prefix limit {routed 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {$routed} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  set split 0
  foreach inst [$block getInsts] {
    if {![string match ${prefix}* [$inst getName]]} continue
    set output [$inst findITerm X]
    set worst 0.0
    foreach iterm [[$output getNet] getITerms] {
      if {$routed || [$iterm isOutputSignal]} {
        set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
      }
    }
    if {$worst <= $limit} continue
    lassign [iterm_location $output] x y
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [iterm_location $iterm] lx ly
        lappend loads [list [expr {abs($lx - $x) + abs($ly - $y)}] $iterm]
      }
    }
    if {[llength $loads] < 2} continue
    set loads [lsort -real -index 0 $loads]
    set far [lrange $loads [expr {[llength $loads] / 2}] end]
    set name ${prefix}_split_[incr ::split_count]
    set twin [odb::dbInst_create $block [$inst getMaster] $name]
    set box [$inst getBBox]
    $twin setLocation [$box xMin] [expr {[$box yMin] + round(2.72 * $dbu)}]
    $twin setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$twin findITerm X] connect $net
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    foreach load $far {
      set iterm [lindex $load 1]
      $iterm disconnect
      $iterm connect $net
    }
    incr split
  }
  puts "CTS $prefix: $split buffers split"
  return $split
}

# A trunk whose farthest load lies more than distance um from its buffer is
# routed at twice the width and spacing, which halves the resistance of its
# met3 and met4 runs.
proc widen_far_trunks {prefix distance} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule clock_trunk]
  if {$rule eq "NULL"} {
    create_ndr -name clock_trunk \
      -width {met1 0.28 met2 0.28 met3 0.6 met4 0.6} \
      -spacing {met1 0.28 met2 0.28 met3 0.6 met4 0.6}
  }
  set widened 0
  foreach inst [$block getInsts] {
    if {![string match ${prefix}* [$inst getName]]} continue
    set output [$inst findITerm X]
    lassign [iterm_location $output] x y
    set farthest 0.0
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [iterm_location $iterm] lx ly
        set farthest [expr {max($farthest, abs($lx - $x) + abs($ly - $y))}]
      }
    }
    if {$farthest <= $distance} continue
    set net [$output getNet]
    assign_ndr -ndr clock_trunk -net [$net getName]
    # The incremental global route takes up only nets whose connections
    # changed, so the driver is connected again.
    $output disconnect
    $output connect $net
    incr widened
  }
  puts "CTS $prefix: $widened trunks widened"
  return $widened
}

# With the split top buffers a mux drives over twenty inputs and passes a
# 0.5 ns edge to all of them. Root buffers beside the mux, one for every
# twelve of its loads, take that load.
proc root_buffers {mux_name prefix} {
  set block [ord::get_db_block]
  set mux [$block findInst $mux_name]
  set root_net [[$mux findITerm X] getNet]
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list {*}[iterm_location $iterm] $iterm]
    }
  }
  if {[llength $loads] <= 12} return
  set roots [buffer_groups [bisect $loads 12] ${prefix}_root $::tree_cell [iterm_location [$mux findITerm X]]]
  foreach root $roots {
    [lindex $root 2] connect $root_net
  }
  puts "CTS $mux_name: [llength $roots] root buffers for [llength $loads] loads"
}

# A tree buffer that drives a single load farther than distance um gets a
# clkbuf_16 repeater halfway along an L-shaped path whose midpoint is not over
# a macro. A split cannot shorten a net with one load, and the wide rule alone
# left such a trunk of 1.2 mm at a 0.64 ns edge once routed.
proc repeat_far_trunks {prefix distance} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set repeated 0
  foreach inst [$block getInsts] {
    if {![string match ${prefix}* [$inst getName]]} continue
    set output [$inst findITerm X]
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} continue
    lassign [iterm_location $output] x y
    lassign [iterm_location [lindex $loads 0]] lx ly
    set dx [expr {abs($lx - $x)}]
    set dy [expr {abs($ly - $y)}]
    set length [expr {$dx + $dy}]
    if {$length <= $distance} continue
    set half [expr {$length / 2.0}]
    set sx [expr {$lx > $x ? 1 : -1}]
    set sy [expr {$ly > $y ? 1 : -1}]
    # Vertical leg first, then horizontal; the other way if that is over a macro.
    set up [expr {min($half, $dy)}]
    set candidates [list \
      [list [expr {$x + $sx * ($half - $up)}] [expr {$y + $sy * $up}]] \
      [list [expr {$x + $sx * min($half, $dx)}] [expr {$y + $sy * ($half - min($half, $dx))}]]]
    set at ""
    foreach point $candidates {
      if {![over_macro {*}$point]} {
        set at $point
        break
      }
    }
    if {$at eq ""} {
      puts "CTS [$inst getName]: no place off the macros halfway to its load, no repeater"
      continue
    }
    insert_buffer -load_pins [get_pins [[lindex $loads 0] getName]] -buffer_cell $::tree_cell \
      -location $at -buffer_name [$inst getName]_repeater
    puts "CTS [$inst getName]: repeater at [format %.0f [lindex $at 0]] [format %.0f [lindex $at 1]] on [format %.0f $length] um"
    incr repeated
  }
  puts "CTS $prefix: $repeated trunks repeated"
  return $repeated
}
