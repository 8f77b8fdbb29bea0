source $::env(FLOW_DIR)/load.tcl
source [file dirname [info script]]/wire_type.tcl

# The round is routed in a session of its own for each attempt (ECO_ROUTE
# set), from the edited database, since a router that has stopped leaves a
# broken state in its session.
set edited $::env(RESULTS_DIR)/8_eco_edit.odb
set locked_list $::env(RESULTS_DIR)/8_eco_locked.txt
set routing [info exists ::env(ECO_ROUTE)]
if {$routing} {
  read_db $edited
} else {
  read_db $::env(ECO_START)
}
read_constraints
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# Nets whose pins had no access point in the last attempt lose their wires
if {$routing} {
  foreach name $::env(ECO_STRIP) {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      puts "ECO $name loses its wires"
    }
  }
}

# ROUTING RESOURCES
# As in the routing stage, for the incremental routes.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# DETAILED ROUTING
# The router reads a routed database with violations that sign-off does not
# find, and on the first build it ripped up nine wide clock trunks to mend
# them and left them open. Every net that keeps its wires is therefore FIXED
# while the round routes, so that only the nets without wires are routed.
# The router keeps that state for the rest of its session, so antenna diodes
# are placed at the end of a session, and the nets whose wires they displace
# are routed in the next.
if {$routing} {
  set kept {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      set_wire_type $net FIXED
      lappend kept $net
    }
  }
  puts "ECO [llength $kept] nets keep their wires"

  set drc_report $::env(REPORTS_DIR)/8_eco_drc.rpt
  detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
  foreach net $kept {
    set_wire_type $net ROUTED
  }

  set antenna_nets [check_antennas]
  puts "ECO antenna check: $antenna_nets nets"
  if {$antenna_nets > 0} {
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1
    check_placement -verbose
    write_db $edited
    set unrouted {}
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
        lappend unrouted [$net getName]
      }
    }
    puts "ECO diodes placed, [llength $unrouted] nets to route in the next attempt: $unrouted"
    exit
  }

  set file [open $locked_list]
  foreach name [split [string trim [read $file]] "\n"] {
    [$block findInst $name] setPlacementStatus PLACED
  }
  close $file
  global_connect

  set violations [drt::detailed_route_num_drvs]
  puts "ECO $violations routing violations"
  set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/8_eco_antennas.rpt]
  puts "ECO $antenna_nets nets break the antenna rules"
  if {![design_is_routed]} {
    error "ECO unrouted nets remain"
  }
  if {$violations > 0} {
    error "ECO the round left $violations routing violations"
  }
  save_stage 8_eco.odb
  exit
}

# ERROR FLAG
# The patched RTL only takes the set away from the error flag. Its next
# state is unchanged, which eco/flow/equivalence.tcl proves on the two
# synthesized modules, so the routed cone in front of D stays as it is and
# the flop alone becomes a plain scan flop of the same drive. It keeps its
# instance name, so that the scan chain definition and the clock tree's
# sinks stay those of the release.
set flop_name {u_host_interface.u_channel_registers/error$_DFFE_PN1P_}
set flop [$block findInst $flop_name]
if {$flop eq "NULL" || [[$flop getMaster] getName] ne "sky130_fd_sc_hd__sdfstp_4"} {
  error "ECO $flop_name is not the released sdfstp_4"
}
set location [$flop getLocation]
set outline [$flop getBBox]
set dbu [$block getDbUnitsPerMicron]
set outline [lmap value [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]] {expr {$value / double($dbu)}}]
set orient [$flop getOrient]
set connections {}
set changed_nets {}
foreach iterm [$flop getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  set pin [[$iterm getMTerm] getName]
  lappend connections $pin $net
  if {![$net isSpecial]} {
    lappend changed_nets $net
  }
}
puts "ECO $flop_name at $location $orient, signal nets: [lmap net $changed_nets {$net getName}]"

global_route -start_incremental

odb::dbInst_destroy $flop
set flop [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__sdfxtp_4] $flop_name]
foreach {pin net} $connections {
  if {$pin eq "SET_B"} {
    puts "ECO set pin left off [$net getName]"
    continue
  }
  [$flop findITerm $pin] connect $net
}
$flop setOrient $orient
$flop setLocation {*}$location
$flop setPlacementStatus PLACED
global_connect

set locked {}
foreach inst [$block getInsts] {
  if {$inst ne $flop && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
puts "ECO [$flop getName] now [[$flop getMaster] getName] at [$flop getLocation]"

# Every net of the flop, the reset net that lost its pin too, loses its
# wires, since the new cell's pins lie elsewhere. So do the nets on li1 or
# met1 over the old cell. On a build with the kept nets fixed, two of them
# shorted the new cell's met1, and the router did not see it.
foreach net [nets_over $outline {li1 met1} 0.3] {
  if {$net ni $changed_nets} {
    lappend changed_nets $net
  }
}
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO [llength $changed_nets] nets to route: [lmap net $changed_nets {$net getName}]"
global_route -end_incremental

# TIMING AT THE FLOP
# Global-route estimates for the new flop's paths only. The released
# database's extracted timing stands for the rest.
estimate_parasitics -global_routing
report_checks -path_delay max -to [get_pins $flop_name/D] -corner slow -format end
report_checks -path_delay min -to [get_pins $flop_name/D] -corner fast -format end
report_checks -path_delay max -from [get_pins $flop_name/CLK] -corner slow -format end
report_checks -path_delay min -from [get_pins $flop_name/CLK] -corner fast -format end

# ROUTING ATTEMPTS
# A pin of a net that was not touched can be left without an access point
# (DRT-1231), which stops the router. That pin's net then loses its wires
# too, and a new session routes the round again. An attempt that placed
# antenna diodes is followed by one that routes the nets they displaced.
set file [open $locked_list w]
puts $file [join [lmap inst $locked {$inst getName}] "\n"]
close $file
write_db $edited
set strip {}
for {set attempt 1} {1} {incr attempt} {
  set log $::env(LOG_DIR)/8_eco_route$attempt.log
  puts "ECO routing attempt $attempt, log $log"
  set failed [catch {
    exec env ECO_ROUTE=$attempt ECO_STRIP=$strip openroad -no_init -threads $::env(NUM_CORES) -exit \
      $::env(ECO_SCRIPT) |& tee $log >@ stdout
  }]
  set file [open $log]
  set text [read $file]
  close $file
  set diodes [string match "*ECO diodes placed*" $text]
  if {!$failed && !$diodes} break
  if {$attempt == 6} {
    error "ECO no result after $attempt routing attempts (see $log)"
  }
  if {!$failed} {
    set strip {}
    continue
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {$pins eq {}} {
    error "ECO routing attempt $attempt failed (see $log)"
  }
  foreach {line pin} $pins {
    set inst [$block findInst [file dirname $pin]]
    set net [[$inst findITerm [file tail $pin]] getNet]
    puts "ECO $pin has no access point, [$net getName] is routed again"
    lappend strip [$net getName]
  }
}
file delete $edited
