source $::env(FLOW_DIR)/load.tcl
load_stage 4_place.odb

# CLOCK ENTRY
# The tree builder starts at each controller's mux and buffers nothing ahead
# of it. scan_clk runs from the north pin down the column 2 to 3 gap to all
# three controllers, about 3 mm of wire, so each of its loads gets a chain of
# clkbuf_16 every 500 um along that path.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc new_inst {prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *${prefix}* [$inst getName]]} {
      return $inst
    }
  }
  error "no instance $prefix"
}

# Buffers from the driver of a pin to the pin, one every spacing um along a
# path that leaves the driver vertically.
proc clock_chain {pin spacing prefix} {
  set driver ""
  foreach iterm [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lassign [centre $driver] from_x from_y
  lassign [centre [[sta::sta_to_db_pin [get_pins $pin]] getInst]] to_x to_y
  set horizontal [expr {abs($from_x - $to_x)}]
  set length [expr {$horizontal + abs($from_y - $to_y)}]
  set stages [expr {int($length / $spacing)}]
  for {set k 1} {$k <= $stages} {incr k} {
    set distance [expr {$k * $length / ($stages + 1)}]
    if {$distance <= $horizontal} {
      set x [expr {$to_x + ($from_x > $to_x ? $distance : -$distance)}]
      set y $to_y
    } else {
      set x $from_x
      set y [expr {$to_y + ($from_y > $to_y ? 1 : -1) * ($distance - $horizontal)}]
    }
    insert_buffer -load_pins [get_pins $pin] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
      -location [list $x $y] -buffer_name ${prefix}${k}_
    set pin [[new_inst ${prefix}${k}_] getName]/A
  }
  return $stages
}

set pin_buffer [[lindex [[[$block findBTerm scan_clk] getNet] getITerms] 0] getInst]
set stages 0
set chain 0
foreach load [[[$pin_buffer findITerm X] getNet] getITerms] {
  if {[$load isInputSignal]} {
    incr stages [clock_chain [$load getName] 500.0 scan_clk_trunk${chain}_]
    incr chain
  }
}
puts "CTS scan_clk trunk of $stages buffers"

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

set_thread_count $::env(NUM_CORES)
clock_tree_synthesis \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable \
  -macro_clustering_size 1 -macro_clustering_max_diameter 50
set_propagated_clock [all_clocks]

# The clk_axi tree's root lies far from u_test_mux_axi, whose mux cannot drive
# that wire within the slew limit. A clkbuf_16 beside the mux takes it. This
# follows the tree builder, which skips a net that a clock buffer drives.
set mux [$block findInst u_test_mux_axi.u_clock_mux.u_mux]
lassign [centre $mux] x y
insert_buffer -net [[[$mux findITerm X] getNet] getName] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
  -location [list $x [expr {$y + 2.72}]] -buffer_name u_test_mux_axi_root_buffer

# MACRO CLOCK PINS
# The tree builder drives each domain's SRAM clock pins from one buffer up to
# 1 mm away, which left 0.5 to 0.8 ns of slew there on the first pass. Each
# pin gets a clkbuf_16 just outside the macro's halo, fed by a chain every
# 400 um.
foreach pin [get_pins {*/u_sram/clk0 */u_sram/clk1}] {
  set iterm [sta::sta_to_db_pin $pin]
  set macro [[$iterm getInst] getBBox]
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
  set name [string map {/ _ . _} [get_full_name $pin]]
  insert_buffer -load_pins $pin -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [list $x $y] \
    -buffer_name ${name}_buffer
  clock_chain [[new_inst ${name}_buffer] getName]/A 400.0 ${name}_chain
}

# The chains make the macro pins later than the registers that the tree
# builder balanced them against. Its delay buffers on the way to a domain's
# macros are removed, one at a time, while the macros' mean arrival at the
# slow corner stays more than 0.12 ns after the registers'.
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}
proc delay_buffers_before {pin} {
  set found {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match *clkbuf* [[$driver getMaster] getName]]} {
      return $found
    }
    if {[string match delaybuf_* [$driver getName]]} {
      lappend found [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}
foreach {clock macros} {clk_ch {u_corr_table_* u_error_acc_*} clk_sys {u_capture_* u_histogram}} {
  set macro_pins [get_pins [lmap macro $macros {string cat $macro /u_sram/clk*}]]
  set register_pins [all_registers -clock $clock -clock_pins]
  set removed 0
  while {1} {
    estimate_parasitics -placement
    set late [expr {[mean_arrival $macro_pins] - [mean_arrival $register_pins]}]
    set shared [delay_buffers_before [lindex $macro_pins 0]]
    foreach pin $macro_pins {
      set shared [lmap name $shared {expr {$name in [delay_buffers_before $pin] ? $name : [continue]}}]
    }
    if {$late <= 0.12 || [llength $shared] == 0} break
    remove_buffers [lindex $shared 0]
    incr removed
  }
  puts "CTS $clock macros [format %.2f $late] ns after the registers, $removed delay buffers removed"
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# Port budgets now count from the tree's mean arrival, so the constraints are
# read again with the tree in place.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# REPORTS
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/5_cts_timing.rpt
report_tns > $report
report_wns >> $report
report_checks -path_delay max -group_path_count 1 -format end -corner slow >> $report
report_checks -path_delay min -group_path_count 1 -format end -corner fast >> $report
report_clock_skew >> $report
report_design_area >> $report
report_design_area

save_stage 5_cts.odb
