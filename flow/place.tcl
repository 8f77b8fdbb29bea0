source $::env(FLOW_DIR)/load.tcl
load_stage 3_pdn.odb

# STEP REGISTER FANOUT
# Synthesis buffered each eq_step bit as a chain: on the wire-bound working
# build the failing path to g_coef[15] passed 12 buffers in series below
# the register after the wire repeaters, about 3.9 ns at ss. The chains are
# removed before placement, so that repair builds the trees from the placed
# lanes.
proc buffers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sky130_fd_sc_hd__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
      lappend found {*}[buffers_below [[$inst findITerm X] getNet]]
    }
  }
  return $found
}
set step_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_host_interface.u_channel_registers/eq_step*} [$inst getName]]} {
    lappend step_buffers {*}[buffers_below [[$inst findITerm Q] getNet]]
  }
}
puts "PLACE [llength $step_buffers] synthesis buffers below eq_step"
# remove_buffers with no instances removes every buffer, so the list is
# checked first.
if {[llength $step_buffers] == 0} {
  error "PLACE no buffers found below eq_step"
}
remove_buffers {*}$step_buffers

# GLOBAL PLACEMENT
# Routability mode inflates cells beside the macros too far, so the density
# target alone spreads them. Timing-driven mode weighs nets by the slow-corner
# slack and costs about half an hour here.
set_thread_count $::env(NUM_CORES)
set timing_driven [expr {$::env(PLACE_TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement {*}$timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# The fences have placed the units. Repair buffers join no group, so the
# fences are removed before repair and legalization.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# SRAM READ PORTS
# Each RW read register sits beside its dout0 pin, and each dout1 pin drives
# one buffer beside it, whose input net repair must leave alone: the pins
# can drive 27.6 fF at most. Both go 12 um outside the macro edge, just
# beyond the halo, and the legalizer takes them to the nearest free site.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc beside_pin {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set macro [[$iterm getInst] getBBox]
  set shape [$iterm getBBox]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]
  if {abs([$shape yMax] - [$macro yMax]) < abs([$shape yMin] - [$macro yMin])} {
    set y [expr {[$macro yMax] / double($dbu) + 12.0}]
  } else {
    set y [expr {[$macro yMin] / double($dbu) - 15.0}]
  }
  list $x $y
}
proc move_to {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}
set read_registers 0
foreach iterm [lsort [lmap pin [get_pins -quiet */u_sram/dout0*] {sta::sta_to_db_pin $pin}]] {
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  lassign [beside_pin $iterm] x y
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {$inst eq [$iterm getInst] || ![$load isInputSignal]} continue
    move_to $inst $x $y
    if {[[$inst getMaster] isSequential]} {
      incr read_registers
    }
  }
}
set dout1_buffers {}
foreach pin [get_pins -quiet */u_sram/dout1*] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  lassign [beside_pin $iterm] x y
  set name [string map {/ _ [ _ ] {}} [get_full_name $pin]]_buffer
  insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__buf_4 -location [list $x $y] -buffer_name $name
  lappend dout1_buffers $name
}
puts "PLACE $read_registers RW read registers beside their pins, [llength $dout1_buffers] dout1 buffers"
if {[llength $dout1_buffers] == 0} {
  error "PLACE no dout1 pins found"
}

# SCAN CHAINS
source $::env(FLOW_DIR)/scan_stitch.tcl

# ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
set dout1_nets {}
foreach name $dout1_buffers {
  foreach inst [$block getInsts] {
    if {[string match ${name}* [$inst getName]]} {
      lappend dout1_nets [[$inst findITerm A] getNet]
      set_dont_touch [get_cells [$inst getName]]
    }
  }
}
set_dont_touch [get_nets [lmap net $dout1_nets {$net getName}]]
repair_design -slew_margin 20 -cap_margin 20
save_stage 4_1_repaired.odb

# LEGALIZATION
# A tie cell beside some cells breaks npc.2 unless it keeps a site free.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -max_passes 5
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/4_place_timing.rpt
report_tns > $report
report_wns >> $report
report_checks -path_delay max -group_path_count 1 -format end -corner slow >> $report
report_checks -path_delay max -corner slow -fields {slew cap fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_design_area

check_power_grid -net VDD
check_power_grid -net VSS
save_stage 4_place.odb
