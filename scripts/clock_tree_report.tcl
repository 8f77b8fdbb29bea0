# Insertion delay and skew of each clock domain in every mode, from the clock
# pin through its controller to the registers and macros behind it, each
# held to its limit in every mode. The sinks of domains that are timed against each other are held to the skew
# limit together: all three trees in shift, clk_sys with clk_axi in func.
# Every clock pin's slew is held to the constraints' 0.5 ns limit as well.
#   make -C flow tcl SCRIPT=../scripts/clock_tree_report.tcl STAGE_DB=5_cts.odb
# Exits with 1 when a domain is over a limit or a mode finds no registers.

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/repair.tcl
set stage_db [expr {[info exists ::env(STAGE_DB)] ? $::env(STAGE_DB) : "5_cts.odb"}]
read_db $::env(RESULTS_DIR)/$stage_db
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# A routed database is extracted with the kit's rules for each corner, as in
# the routing stage. Earlier stages use the global routes or the placement.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [$tech findLayer $layer] setResistance $ohms
  }
  set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
  foreach {corner rules} {slow max fast min} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    set spef $::env(REPORTS_DIR)/clock_tree_$corner.spef
    write_spef $spef
    exec sed -i {0,/^\*DIVIDER \//s//*DIVIDER |/} $spef
  }
}
proc load_parasitics {} {
  if {$::routed} {
    sta::set_path_divider |
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(REPORTS_DIR)/clock_tree_$corner.spef
    }
    sta::set_path_divider /
  } elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

set insertion_limit 3.5
set skew_limit 0.6
set slew_limit 0.5

set constraints $::env(REPO_DIR)/constraints
set modes [dict create \
  func    [list clocks environment func] \
  shift   [list clocks environment shift scan] \
  capture [list clocks environment capture]]

# DOMAINS
# Each register clock pin is traced back through the tree's buffers and
# inverters to the mux of its controller.
proc controller_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^(u_occ_ch|u_occ_sys|u_test_mux_axi)[./]u_clock_mux} [$inst getName] -> controller]} {
      return $controller
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set sinks [dict create u_occ_ch {} u_occ_sys {} u_test_mux_axi {}]
foreach pin [all_registers -clock_pins] {
  set controller [controller_of [sta::sta_to_db_pin $pin]]
  if {$controller ne ""} {
    dict lappend sinks $controller [get_full_name $pin]
  }
}

# LATENCY
# Rising-edge clock arrival at a pin, the worst of its paths at this corner,
# with the name of the clock.
proc clock_arrival {pin_name corner side} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set worst ""
  set clock ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner path_clock]} continue
    if {$path_corner ne $corner} continue
    set time [expr {[$path arrival] * 1e9}]
    if {$worst eq "" || ($side eq "max" ? $time > $worst : $time < $worst)} {
      set worst $time
      set clock $path_clock
    }
  }
  $paths finish
  return [list $worst $clock]
}

# TREE PINS
# Every pin from the clock ports through the pin buffers, the controllers and
# the tree's buffers and inverters to the sinks.
set tree_pins {}
set nets {}
foreach port {clk_ch clk_sys clk_axi scan_clk} {
  lappend nets [[$block findBTerm $port] getNet]
}
set seen [dict create]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    lappend tree_pins [$iterm getName]
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {__(clkbuf|clkinv|buf|inv)_} [[$inst getMaster] getName]]
        && ![regexp {^(u_occ_ch|u_occ_sys|u_test_mux_axi)[./]u_clock_(gate|mux)} [$inst getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}

set failed 0
set report [open $::env(REPORTS_DIR)/clock_tree.rpt w]
# Skew is the spread of the sinks' latest arrivals at one corner. The spread
# from the earliest early arrival, which adds the derates of both sides, is
# printed beside it.
set header [format "%-8s %-15s %-9s %-6s %6s %9s %9s %7s %9s %s" mode domain clock corner sinks min_ns insert_ns skew_ns derated_ns verdict]
puts $header
puts $report $header
# read_sdc adds to the constraints in force, so each mode starts from a
# cleared timer (flow/repair.tcl), which drops the parasitics as well.
dict for {mode files} $modes {
  clear_timer
  foreach file $files {
    read_sdc $constraints/$file.sdc
  }
  set_propagated_clock [all_clocks]
  load_parasitics
  sta::find_timing_cmd 1

  set late_arrivals [dict create]
  dict for {controller pins} $sinks {
    foreach corner {slow fast} {
      set earliest ""
      set earliest_late ""
      set latest ""
      set clock "-"
      foreach pin_name $pins {
        set early [lindex [clock_arrival $pin_name $corner min] 0]
        lassign [clock_arrival $pin_name $corner max] late clock
        if {$early eq "" || $late eq ""} continue
        if {$earliest eq "" || $early < $earliest} { set earliest $early }
        if {$earliest_late eq "" || $late < $earliest_late} { set earliest_late $late }
        if {$latest eq "" || $late > $latest} { set latest $late }
        dict lappend late_arrivals "$controller $corner" $late
      }
      if {$latest eq ""} {
        set line [format "%-8s %-15s %-9s %-6s %6d %9s %9s %7s %9s %s" $mode $controller - $corner [llength $pins] - - - - "FAIL no clock"]
        set failed 1
      } else {
        set skew [expr {$latest - $earliest_late}]
        set derated_spread [expr {$latest - $earliest}]
        set verdict [expr {$latest <= $insertion_limit && $skew <= $skew_limit ? "ok" : "FAIL"}]
        if {$verdict ne "ok"} {
          set failed 1
        }
        set line [format "%-8s %-15s %-9s %-6s %6d %9.3f %9.3f %7.3f %9.3f %s" $mode $controller \
          $clock $corner [llength $pins] $earliest_late $latest $skew $derated_spread $verdict]
      }
      puts $line
      puts $report $line
    }
  }

  # Domains timed against each other: in shift scan_clk runs all three trees,
  # and in the other modes clk_sys and clk_axi paths are timed synchronously.
  # Their sinks together are held to the skew limit.
  set joint [dict get {func {u_occ_sys u_test_mux_axi} shift {u_occ_ch u_occ_sys u_test_mux_axi} capture {}} $mode]
  foreach corner [expr {[llength $joint] > 0 ? {slow fast} : {}}] {
    set arrivals {}
    foreach controller $joint {
      if {[dict exists $late_arrivals "$controller $corner"]} {
        lappend arrivals {*}[dict get $late_arrivals "$controller $corner"]
      }
    }
    if {[llength $arrivals] == 0} {
      set line [format "%-8s %-15s %-9s %-6s %6s %9s %9s %7s %9s %s" $mode joint - $corner 0 - - - - "FAIL no clock"]
      set failed 1
    } else {
      set earliest_late [tcl::mathfunc::min {*}$arrivals]
      set latest [tcl::mathfunc::max {*}$arrivals]
      set skew [expr {$latest - $earliest_late}]
      set verdict [expr {$skew <= $skew_limit ? "ok" : "FAIL"}]
      if {$verdict ne "ok"} {
        set failed 1
      }
      set line [format "%-8s %-15s %-9s %-6s %6d %9.3f %9.3f %7.3f %9s %s" $mode [join [lmap c $joint {string map {u_occ_ u_ u_test_mux_ u_} $c}] +] \
        [expr {$mode eq "shift" ? "scan_clk" : "sys+axi"}] $corner [llength $arrivals] $earliest_late $latest $skew - $verdict]
    }
    puts $line
    puts $report $line
  }

  # Arrival at each controller's mux inputs, for the trunks' share
  foreach controller {u_occ_ch u_occ_sys u_test_mux_axi} {
    set arrivals [lmap input {A0 A1} {
      set pin [get_pins -quiet $controller.u_clock_mux.u_mux/$input]
      if {[llength $pin] != 1} {
        puts "CLOCK TREE FAIL: no mux input $controller $input"
        exit 1
      }
      format %.3f [get_property $pin arrival_max_rise]
    }]
    set line [format "%-8s mux %-15s A0 %s ns, A1 %s ns at the slow corner" $mode $controller {*}$arrivals]
    puts $line
    puts $report $line
  }

  set slow_pins {}
  set worst_slew 0.0
  foreach name $tree_pins {
    set slew [get_property [get_pins $name] slew_max]
    set worst_slew [expr {max($worst_slew, $slew)}]
    if {$slew > $slew_limit} {
      lappend slow_pins "$name [format %.3f $slew]"
    }
  }
  set line [format "%-8s slew at %d tree pins: worst %.3f ns, %d over %.1f ns" $mode \
    [llength $tree_pins] $worst_slew [llength $slow_pins] $slew_limit]
  puts $line
  puts $report $line
  foreach pin [lrange $slow_pins 0 9] {
    puts $report "  $pin"
  }
  if {[llength $slow_pins] > 0} {
    set failed 1
  }
}
close $report

if {$failed} {
  puts "CLOCK TREE FAIL: insertion over $insertion_limit ns, skew over $skew_limit ns or slew over $slew_limit ns"
  exit 1
}
puts "CLOCK TREE PASS"
