# Insertion delay and skew of each clock domain in every mode, from the clock
# pin through its controller to the registers and macros behind it. Skew is
# held to its limit in every mode, insertion in the modes that run the
# functional clocks (in shift, scan_clk's insertion is reported only).
#   make -C flow tcl SCRIPT=../scripts/clock_tree_report.tcl STAGE_DB=5_cts.odb
# Exits with 1 when a domain is over a limit or a mode finds no registers.

source $::env(FLOW_DIR)/load.tcl
set stage_db [expr {[info exists ::env(STAGE_DB)] ? $::env(STAGE_DB) : "5_cts.odb"}]
read_db $::env(RESULTS_DIR)/$stage_db
source $::env(PLATFORM_DIR)/setRC.tcl

set insertion_limit 3.5
set skew_limit 0.6

set constraints $::env(REPO_DIR)/constraints
set modes [dict create \
  func    [list clocks environment func] \
  shift   [list clocks environment shift scan] \
  capture [list clocks environment capture]]

# DOMAINS
# Each register clock pin is traced back through the tree's buffers and
# inverters to the mux of its controller.
set block [ord::get_db_block]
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

set failed 0
set report [open $::env(REPORTS_DIR)/clock_tree.rpt w]
set header [format "%-8s %-15s %-9s %-6s %6s %9s %9s %7s %s" mode domain clock corner sinks min_ns insert_ns skew_ns verdict]
puts $header
puts $report $header
# Every mode sets the same case analysis pins, so each one's constants replace
# the last mode's when the modes are read in turn.
dict for {mode files} $modes {
  foreach file $files {
    read_sdc $constraints/$file.sdc
  }
  set_propagated_clock [all_clocks]
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  sta::find_timing_cmd 1

  dict for {controller pins} $sinks {
    foreach corner {slow fast} {
      set earliest ""
      set latest ""
      set clock "-"
      foreach pin_name $pins {
        set early [lindex [clock_arrival $pin_name $corner min] 0]
        lassign [clock_arrival $pin_name $corner max] late clock
        if {$early eq "" || $late eq ""} continue
        if {$earliest eq "" || $early < $earliest} { set earliest $early }
        if {$latest eq "" || $late > $latest} { set latest $late }
      }
      if {$latest eq ""} {
        set line [format "%-8s %-15s %-9s %-6s %6d %9s %9s %7s %s" $mode $controller - $corner [llength $pins] - - - "FAIL no clock"]
        set failed 1
      } else {
        set skew [expr {$latest - $earliest}]
        set inserted_ok [expr {$mode eq "shift" || $latest <= $insertion_limit}]
        set verdict [expr {$inserted_ok && $skew <= $skew_limit ? "ok" : "FAIL"}]
        if {$verdict ne "ok"} {
          set failed 1
        }
        set line [format "%-8s %-15s %-9s %-6s %6d %9.3f %9.3f %7.3f %s" $mode $controller \
          $clock $corner [llength $pins] $earliest $latest $skew $verdict]
      }
      puts $line
      puts $report $line
    }
  }
}
close $report

if {$failed} {
  puts "CLOCK TREE FAIL: insertion over $insertion_limit ns or skew over $skew_limit ns"
  exit 1
}
puts "CLOCK TREE PASS"
