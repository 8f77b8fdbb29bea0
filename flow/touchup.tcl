source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
source $::env(FLOW_DIR)/fixed_routing.tcl
set ::clock_tree_built 1
set ::touchup_script [file normalize [info script]]

# TOUCH-UP
# The ECO round judges its new nets on estimates, and on trials of the tree
# stage its routing left a few pins over the slew limit at ss on sign-off's
# extraction (0.505 to 0.71 ns). This stage mends them on the routed
# database: it extracts the layout with the kit's rules, sizes up the
# driver of every net over the threshold within its family, legalizes the
# resized cells alone, and routes only the nets on those cells, with every
# other net held FIXED (flow/fixed_routing.tcl, edit sessions). A signal
# net that stays over with its largest driver gets a repeater midway; a
# clock net whose driver has no larger size loses its wires and is routed
# again. It also
# brings the three trees within the skew limit in shift (SHIFT BALANCE).
set edited $::env(RESULTS_DIR)/8_touchup_edit.odb
set locked_list $::env(RESULTS_DIR)/8_touchup_locked.txt
set threshold 0.46
set routing [info exists ::env(ECO_ROUTE)]
open_edit $edited $::env(RESULTS_DIR)/8_eco.odb
set block [ord::get_db_block]

if {$routing} {
  edit_routing_session TOUCHUP $edited $locked_list 8_touchup 8_touchup.odb
}

# EXTRACTION
# The kit's rules at the slow corner, as the clock tree report extracts, in
# a session of its own (TOUCHUP_EXTRACT set): the extractor writes its
# resistor numbers into the points of every wire, which the FIXED copy of a
# wire cannot reproduce.
set spef $::env(RESULTS_DIR)/8_touchup_slow.spef
if {[info exists ::env(TOUCHUP_EXTRACT)]} {
  kit_extraction slow max $spef
  exit
}
exec env TOUCHUP_EXTRACT=1 openroad -no_init -threads $::env(NUM_CORES) -exit $::touchup_script \
  |& tee $::env(LOG_DIR)/8_touchup_extract.log >@ stdout
save_flow_constraints 8_touchup
sta::set_path_divider |
read_spef -corner slow $spef
sta::set_path_divider /

proc net_pins {net} {
  lmap iterm [$net getITerms] {get_pins [$iterm getName]}
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# SHIFT BALANCE
# In shift scan_clk runs all three trees, whose registers must lie within
# the skew limit (0.6 ns) of each other. The tree stage balances the scan
# inputs of the muxes on placement estimates; here the routed trees are
# timed on the extraction with the shift constraints read, as the ECO
# round reads them, and each tree's earliest and latest register is
# scan_clk's arrival there. The clk_ch tree stays as it is, and the clk_sys
# or clk_axi tree whose range does not sit inside clk_ch's gets a delay
# cell ahead of its own buffer at the scan_clk pin (design B), where it
# delays scan_clk alone: no functional clock and no other tree passes it.
# The delay aimed at is the middle of the range that puts the tree inside
# clk_ch's, and the cell is the one of the candidates whose added delay
# comes nearest to it. The added delay is measured with the extraction read
# again after the cell goes in, so that the pin buffer's trunk keeps its
# routed wires and the cell's two new nets (a few microns each) have none:
# on trial D1 it was measured on placement estimates of every net, where a
# clkbuf_1 gave 0.145 ns, and it gave 0.227 ns routed, since the pin
# buffer behind it drives an 870 ohm trunk whose delay follows its input
# slew. A delay under 0.05 ns is left out.
read_mode {clocks environment shift scan}
sta::set_path_divider |
read_spef -corner slow $spef
sta::set_path_divider /
set muxes {u_occ_ch.u_clock_mux.u_mux u_occ_sys.u_clock_mux.u_mux u_test_mux_axi.u_clock_mux.u_mux}
set registers [dict create]
foreach pin [all_registers -clock_pins] {
  dict set registers [get_full_name $pin] 1
}
set ranges {}
foreach mux $muxes {
  # The registers' clock pins of the tree, as the clock tree report counts
  # them (the tree's nets also reach antenna diodes).
  set sinks [lmap pin [branch_sinks [$block findInst $mux]] {
    set full [get_full_name [get_pins $pin]]
    expr {[dict exists $registers $full] ? $full : [continue]}
  }]
  set arrivals [lmap pin $sinks {get_property [get_pins $pin] arrival_max_rise}]
  set early [tcl::mathfunc::min {*}$arrivals]
  set late [tcl::mathfunc::max {*}$arrivals]
  lappend ranges [list $early $late]
  puts "TOUCHUP shift $mux: scan input at [format %.3f [get_property [get_pins $mux/A1] arrival_max_rise]] ns,\
    [llength $sinks] registers [format %.3f $early] to [format %.3f $late] ns"
}
lassign [lindex $ranges 0] ch_early ch_late
set spread [expr {[tcl::mathfunc::max {*}[lmap range $ranges {lindex $range 1}]]
                  - [tcl::mathfunc::min {*}[lmap range $ranges {lindex $range 0}]]}]
puts "TOUCHUP shift: the three trees within [format %.3f $spread] ns"
set delays {}
foreach mux [lrange $muxes 1 end] range [lrange $ranges 1 end] {
  lassign $range early late
  set low [expr {$ch_early - $early}]
  set high [expr {$ch_late - $late}]
  # A tree wider than clk_ch's spreads least with its latest register at
  # clk_ch's latest.
  set wanted [expr {$high >= $low ? ($low + $high) / 2.0 : $high}]
  puts "TOUCHUP shift $mux: [format %.3f $wanted] ns wanted at its scan input"
  if {$wanted > 0.05} {
    lappend delays [lindex [split $mux .] 0] $wanted
  }
}
# Every edit of this stage goes into the incremental global routes, which
# give the router the guides of the new and changed nets.
global_route -start_incremental
set delay_cells {}
if {[llength $delays] > 0} {
  set candidates {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__dlygate4sd1_1
                  sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__clkdlybuf4s25_1
                  sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__clkdlybuf4s50_1}
  set dbu [$block getDbUnitsPerMicron]
  foreach {controller wanted} $delays {
    set twin [$block findInst scan_clk_pin_buffer_$controller]
    if {$twin eq "NULL"} {
      error "TOUCHUP no scan_clk pin buffer for $controller"
    }
    set out [get_pins [$twin getName]/X]
    set before [get_property $out arrival_max_rise]
    set box [$twin getBBox]
    set name scan_clk_shift_delay_$controller
    insert_buffer -load_pins [get_pins [$twin getName]/A] -buffer_cell [lindex $candidates 0] \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) - 2.72}]] \
      -buffer_name $name
    set cell ""
    # The buffer takes the net's module path before its name.
    foreach inst [$block getInsts] {
      if {[string match *${name}* [$inst getName]]} {
        set cell $inst
      }
    }
    if {$cell eq ""} {
      error "TOUCHUP no instance named ${name}*"
    }
    [[$cell findITerm X] getNet] setSigType CLOCK
    sta::set_path_divider |
    read_spef -corner slow $spef
    sta::set_path_divider /
    set best ""
    foreach master $candidates {
      replace_cell [get_cells [$cell getName]] $master
      set added [expr {[get_property $out arrival_max_rise] - $before}]
      if {$best eq "" || abs($added - $wanted) < abs([lindex $best 1] - $wanted)} {
        set best [list $master $added]
      }
    }
    replace_cell [get_cells [$cell getName]] [lindex $best 0]
    lappend delay_cells $cell
    puts "TOUCHUP shift: [lindex $best 0] ahead of [$twin getName], [format %.3f [lindex $best 1]] ns\
      for [format %.3f $wanted] ns wanted"
  }
}
# The sizing below judges the extracted wires.
read_flow_mode 8_touchup
sta::set_path_divider |
read_spef -corner slow $spef
sta::set_path_divider /

# NETS OVER THE THRESHOLD
set over {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set sig [$net getSigType]
  if {$sig eq "POWER" || $sig eq "GROUND"} continue
  set worst [worst_slew [net_pins $net]]
  if {$worst > $threshold} {
    lappend over [list $net $worst]
  }
}
puts "TOUCHUP [llength $over] nets over [format %.3f $threshold] ns at ss"
if {[llength $over] == 0 && [llength $delay_cells] == 0} {
  save_stage 8_touchup.odb
  exit
}

set changed_cells $delay_cells
set strip {}
set ::repeaters 0
foreach item $over {
  lassign $item net worst
  set driver [net_driver $net]
  set sized 0
  if {$driver ne "" && [regexp {^(sky130_fd_sc_hd__[a-z0-9]+_)([0-9]+)$} [[$driver getMaster] getName] -> family size]} {
    foreach cell [lsort -unique -dictionary [lmap cell [get_lib_cells */${family}*] {get_name $cell}]] {
      if {![regexp "^${family}(\\d+)\$" $cell -> larger] || $larger <= $size} continue
      replace_cell [get_cells [$driver getName]] $cell
      set size $larger
      set sized 1
      if {[worst_slew [net_pins $net]] <= $threshold - 0.02} break
    }
  }
  if {$sized} {
    lappend changed_cells $driver
    puts "TOUCHUP [$net getName] at [format %.3f $worst] ns: driver [$driver getName] now ${family}$size,\
      [format %.3f [worst_slew [net_pins $net]]] ns on the old wires"
  }
  if {$driver ne "" && [$net getSigType] ne "CLOCK" && [worst_slew [net_pins $net]] > $threshold} {
    # A signal net that stays over with its largest driver gets a repeater
    # midway between the driver and its farthest load, and both halves are
    # routed. On trial E u_table_adapt/net6801, 570 um from a buf_16 to one
    # gate, was routed on 857 um of met1 and 642 um of met2 round the macros
    # (1.095 ns at ss), and routed again alone it took the same path.
    set from [[lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getBBox]
    set x0 [expr {([$from xMin] + [$from xMax]) / 2}]
    set y0 [expr {([$from yMin] + [$from yMax]) / 2}]
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$far eq {} || $distance > [lindex $far 0]} {
        set far [list $distance $x $y]
      }
    }
    lassign $far distance x1 y1
    set dbu [$block getDbUnitsPerMicron]
    set name touchup_repeater_[incr ::repeaters]_
    insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__buf_8 -buffer_name $name \
      -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
    # The buffer takes the net's module path before its name.
    foreach inst [$block getInsts] {
      if {[string match *${name}* [$inst getName]]} {
        lappend changed_cells $inst
        puts "TOUCHUP [$net getName] at [format %.3f $worst] ns: repeater [$inst getName] midway to its farthest load,\
          [format %.0f [expr {$distance / double($dbu)}]] um from the driver"
      }
    }
  } elseif {!$sized} {
    lappend strip $net
    puts "TOUCHUP [$net getName] at [format %.3f $worst] ns: no larger driver, routed again"
  }
}

# Resized and new cells alone are legalized; every other cell is LOCKED.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# Each changed cell's nets lose their wires, and so do the nets on li1 or
# met1 over its new outline, as in the channel reset ECO.
set dbu [$block getDbUnitsPerMicron]
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $strip $net] < 0} {
      lappend strip $net
    }
  }
  set box [$inst getBBox]
  set outline [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  foreach net [nets_over $outline {li1 met1} 0.3] {
    if {[lsearch -exact $strip $net] < 0} {
      lappend strip $net
    }
  }
}
foreach net $strip {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "TOUCHUP [llength $changed_cells] cells changed, [llength $strip] nets to route: [lmap net $strip {$net getName}]"
global_route -end_incremental

# ROUTING ATTEMPTS
edit_routing_attempts TOUCHUP $::touchup_script $edited $locked_list $locked
