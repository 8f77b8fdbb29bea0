# Floorplan and scan targets on a placed database: outline, utilization,
# macro slots, keep-outs, pin sides, chains and routing layers.
#   make -C flow tcl SCRIPT=../scripts/floorplan_check.tcl STAGE_DB=4_place.odb
# Exits with 1 when any check fails.

set stage_db [expr {[info exists ::env(STAGE_DB)] ? $::env(STAGE_DB) : "4_place.odb"}]
read_db $::env(RESULTS_DIR)/$stage_db
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set failures 0
proc verdict {name ok detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-5s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
}
proc um {value} {
  return [expr {$value / $::dbu}]
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict aspect [expr {abs($aspect - 2.0) < 0.02}] "die [format %.1f [um [$die dx]]] x [format %.1f [um [$die dy]]] um, [format %.3f $aspect]:1"

# Starting utilization: the synthesized cells and the macros over the core.
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
set synthesized 0.0
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+(sky130_\w+)\s+\S+\s*\($} $line -> cell]} {
    set master [[ord::get_db] findMaster $cell]
    set synthesized [expr {$synthesized + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
}
close $netlist
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set starting [expr {100.0 * $synthesized / $core_area}]
verdict starting_utilization [expr {abs($starting - 45.0) < 1.0}] "[format %.1f $starting]% of [format %.0f $core_area] um2 (45% planned)"

set placed 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} continue
  set placed [expr {$placed + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {100.0 * $placed / $core_area}]
verdict placed_utilization [expr {$utilization <= 60.0}] "[format %.1f $utilization]% with taps and macros (at most 60% before the tree)"

# MACRO SLOTS
# Instance, column, row and orientation of the plan.
set plan {
  u_corr_table_0 1 lower R0
  u_corr_table_1 1 upper MX
  u_error_acc_0  2 lower R0
  u_error_acc_1  2 upper MX
  u_capture_0    3 lower MX
  u_capture_1    3 upper R0
  u_histogram    4 lower MX
}
set column_x [dict create]
set row_y [dict create]
foreach {name column row orient} $plan {
  set inst [$block findInst $name/u_sram]
  set box [$inst getBBox]
  set ok [expr {[$inst getOrient] eq $orient && [$inst isFixed]}]
  set top [um [$box yMax]]
  set on_pitch [expr {abs(fmod($top - 0.8 + 0.005, 6.9)) < 0.01}]
  set edges [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
                  [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]]
  set clear [expr {[um [tcl::mathfunc::min {*}$edges]]}]
  dict lappend column_x $column [list [$box xMin] [$box xMax]]
  dict lappend row_y $row [list [$box yMin] [$box yMax]]
  verdict macro_$name [expr {$ok && $on_pitch && $clear >= 14.0}] \
    "[$inst getOrient] (plan $orient), top [format %.2f $top] um, [format %.0f $clear] um from the core edge"
}

# Columns in order from west to east, with their gaps.
set gaps {}
for {set column 1} {$column < 4} {incr column} {
  set right [tcl::mathfunc::max {*}[lmap span [dict get $column_x $column] {lindex $span 1}]]
  set left [tcl::mathfunc::min {*}[lmap span [dict get $column_x [expr {$column + 1}]] {lindex $span 0}]]
  lappend gaps [um [expr {$left - $right}]]
}
set widened [expr {[lindex $gaps 0] > [lindex $gaps 1] && [lindex $gaps 0] > [lindex $gaps 2]}]
verdict column_gaps [expr {[tcl::mathfunc::min {*}$gaps] >= 60.0 && $widened}] "[lmap gap $gaps {format %.1f $gap}] um (60 at least, 1 to 2 widest)"

set lower_top [tcl::mathfunc::max {*}[lmap span [dict get $row_y lower] {lindex $span 1}]]
set upper_bottom [tcl::mathfunc::min {*}[lmap span [dict get $row_y upper] {lindex $span 0}]]
verdict channel [expr {[um [expr {$upper_bottom - $lower_top}]] >= 300.0}] "[format %.1f [um [expr {$upper_bottom - $lower_top}]]] um between the rows"

# KEEP-OUTS
# No cell within 10 um of a macro.
set halo [expr {round(9.99 * $dbu)}]
set intruders 0
set macros [lmap {name column row orient} $plan {[$block findInst $name/u_sram] getBBox}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    if {[$box xMax] > [$macro xMin] - $halo && [$box xMin] < [$macro xMax] + $halo
        && [$box yMax] > [$macro yMin] - $halo && [$box yMin] < [$macro yMax] + $halo} {
      incr intruders
    }
  }
}
verdict keep_outs [expr {$intruders == 0}] "$intruders cells within 10 um of a macro"

# PIN SIDES
set sides {
  west  {clk_ch rst_ch_n adc_*}
  east  {dec_*}
  south {clk_sys clk_axi rst_sys_n s_axi_* irq}
  north {scan_clk test_* scan_*}
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set at [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$at ne $side || $layer eq "met5"} {
    lappend misplaced "$name ($at, $layer)"
  }
}
verdict pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] ports off their edge [lrange $misplaced 0 4]"

# SCAN CHAINS
# Each scan input is traced back through buffers to the previous flop's
# output or to a scan_in port, and each scan_out back to its last flop.
proc driver_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {[$inst findITerm SCD] ne "NULL"} {
      return [list flop $inst]
    }
    set inputs [lmap pin [$inst getITerms] {if {![$pin isInputSignal]} continue; set pin}]
    if {[llength $inputs] != 1} {
      return {}
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}
proc domain_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set name [[$driver getInst] getName]
    if {[regexp {^(u_occ_ch|u_occ_sys|u_test_mux_axi)[./]u_clock_mux} $name -> controller]} {
      return [dict get {u_occ_ch clk_ch u_occ_sys clk_sys u_test_mux_axi clk_axi} $controller]
    }
    set inputs [lmap pin [[$driver getInst] getITerms] {if {![$pin isInputSignal]} continue; set pin}]
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set scan_flops 0
set unscanned_controller 1
foreach inst [$block getInsts] {
  set name [$inst getName]
  set is_scan [expr {[$inst findITerm SCD] ne "NULL"}]
  if {[regexp {^(u_occ_ch|u_occ_sys|u_test_mux_axi)[./]} $name] && $is_scan} {
    set unscanned_controller 0
  }
  incr scan_flops $is_scan
}
verdict controller_flops $unscanned_controller "controller flops left out of the chains"

set chained 0
set domains {}
set chain_problems {}
for {set index 0} {$index < 8} {incr index} {
  set step [driver_of [[$block findBTerm "scan_out\[$index\]"] getNet]]
  set length 0
  set chain_domains {}
  if {[lindex $step 0] eq "flop" && [regexp {u_\w+\.stage\[0\]\$} [[lindex $step 1] getName]]} {
    lappend chain_problems "chain $index ends on a synchronizer's first stage"
  }
  while {[lindex $step 0] eq "flop"} {
    set inst [lindex $step 1]
    incr length
    lappend chain_domains [domain_of $inst]
    set step [driver_of [[$inst findITerm SCD] getNet]]
    if {$length > $scan_flops} break
  }
  set chain_domains [lsort -unique $chain_domains]
  if {$step ne [list port "scan_in\[$index\]"] || [llength $chain_domains] != 1} {
    lappend chain_problems "chain $index: reaches [lindex $step 1], domains $chain_domains"
  }
  lappend domains [lindex $chain_domains 0]
  incr chained $length
  puts "      chain $index: $length flops on [lindex $chain_domains 0]"
}
set expected {clk_axi clk_ch clk_ch clk_ch clk_ch clk_ch clk_ch clk_sys}
verdict chains [expr {![llength $chain_problems] && [lsort $domains] eq $expected && $chained == $scan_flops}] \
  "$chained of $scan_flops scan flops in 8 chains [lrange $chain_problems 0 2]"

# ROUTING LAYERS
set layers_ok [expr {$::env(MIN_ROUTING_LAYER) eq "met1" && $::env(MAX_ROUTING_LAYER) eq "met4"}]
set high_signals 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] eq "met5"} {
      incr high_signals
    }
  }
}
set met5_pins 0
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr met5_pins [expr {[[$box getTechLayer] getName] eq "met5"}]
      }
    }
  }
}
verdict routing_layers [expr {$layers_ok && $high_signals == 0 && $met5_pins > 0}] \
  "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), $high_signals signal shapes on met5, $met5_pins met5 supply pins"

if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures checks failed"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
