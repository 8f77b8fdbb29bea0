source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/fixed_routing.tcl

# The round is routed in a session of its own for each attempt (ECO_ROUTE
# set), from the edited database, since a router that has stopped leaves a
# broken state in its session.
set edited $::env(RESULTS_DIR)/8_eco_edit.odb
set locked_list $::env(RESULTS_DIR)/8_eco_locked.txt
set routing [info exists ::env(ECO_ROUTE)]
open_edit $edited $::env(ECO_START)
set block [ord::get_db_block]

# DETAILED ROUTING
# The router reads a routed database with violations that sign-off does not
# find, and on the first build it ripped up nine wide clock trunks to mend
# them and left them open. Every net that keeps its wires is therefore FIXED
# while the round routes, so that only the nets without wires are routed
# (flow/fixed_routing.tcl, edit sessions).
if {$routing} {
  edit_routing_session ECO $edited $locked_list 8_eco 8_eco.odb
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
edit_routing_attempts ECO $::env(ECO_SCRIPT) $edited $locked_list $locked
