# SLEW ON CONSTANT NETS
# Synthesis keeps the module boundaries, so a constant that one module
# drives (a tie cell behind a buffer) reaches logic in another module that
# it could not simplify. Timing then finds those nets constant,
# and repair_design leaves them alone, while sign-off still measures their
# edges: on the wire-bound working build 67 of the 106 slew misses at ss
# were such pins (the system memory test's write-data gates behind the
# metric histogram's tied count bits, and two survivor buffers behind a
# tied state bit), and on its global routes after timing repair 65 pins
# that repair_design had left, all on such nets, were cleared by sizing 22
# drivers here. Here the driver of each constant net whose slowest edge
# exceeds the limit less the margin is sized up within its family until it
# meets it; a net that the largest size cannot drive is reported.
proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc repair_constant_nets {label limit margin} {
  set target [expr {$limit * (1.0 - $margin / 100.0)}]
  set sized 0
  set left {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq {}} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]
        || ![regexp {^(sky130_fd_sc_hd__[a-z0-9]+_)([0-9]+)$} $master -> family size]
        || [string match sky130_fd_sc_hd__conb_* $master]} continue
    set pin [get_pins [$driver getName]]
    if {[sta::pin_sim_logic_value $pin] ni {0 1}} continue
    set pins [lmap iterm [$net getITerms] {get_pins [$iterm getName]}]
    if {[worst_slew $pins] <= $target} continue
    set sizes [lsort -integer [lmap cell [get_lib_cells */${family}*] {
      set name [get_name $cell]
      if {![regexp "^${family}(\[0-9\]+)\$" $name -> n] || $n <= $size} continue
      set n
    }]]
    set met 0
    foreach n [lsort -unique -integer $sizes] {
      replace_cell [get_cells [$inst getName]] ${family}$n
      if {[worst_slew $pins] <= $target} {
        set met 1
        break
      }
    }
    incr sized
    if {!$met} {
      lappend left [$net getName]
    }
  }
  puts "$label constant nets: $sized drivers sized up, [llength $left] still over [format %.3f $target] ns: $left"
  return [llength $left]
}

# SECOND MODE
# read_sdc adds to the constraints in force, and nothing lifts one mode's
# exceptions when another mode is read: after shift and then the flow's
# files, every port path kept shift's 20 ns bound and lost its hold check.
# A stage that times a second mode therefore clears the timer before each
# read. Clearing drops the parasitics too, so the caller loads them again.
# The flow's constraints as read back are written out and must equal those
# that the stage began with.
proc clear_timer {} {
  sta::clear_sta
  # The sign-off SDC helper keeps a record of the ports whose input delays
  # have a reference pin, and refuses to set one again for a clock it has
  # not seen there. The cleared timer holds no delay and new clock objects.
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }

  # The resizer keeps its list of driver vertices until one of its own
  # commands edits the netlist, and the cleared timer has deleted them, so
  # repair_design stopped with ORD-2018 after a hold repair that inserted
  # nothing. remove_buffers drops the list, and given a macro, which is no
  # buffer, it removes nothing. With no cell named it would remove every
  # buffer, so the name is matched first.
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set name [$inst getName]
      if {[llength [get_cells -quiet $name]] != 1} {
        error "clear_timer: no cell found by the macro's name $name"
      }
      remove_buffers $name
      return
    }
  }
  error "clear_timer: no macro to give remove_buffers"
}

proc save_flow_constraints {name} {
  write_sdc -no_timestamp $::env(RESULTS_DIR)/${name}_flow.sdc
}

proc read_mode {files} {
  clear_timer
  foreach sdc $files {
    read_sdc $::env(CONSTRAINTS_DIR)/$sdc.sdc
  }
  set_propagated_clock [all_clocks]
}

proc read_flow_mode {name} {
  clear_timer
  read_constraints
  set_propagated_clock [all_clocks]
  check_flow_constraints $name
}

proc check_flow_constraints {name} {
  set again $::env(RESULTS_DIR)/${name}_flow_again.sdc
  write_sdc -no_timestamp $again
  set file [open $::env(RESULTS_DIR)/${name}_flow.sdc]
  set before [read $file]
  close $file
  set file [open $again]
  set after [read $file]
  close $file
  if {$before ne $after} {
    error "$name: the flow's constraints read back differ from those the stage began with ($again)"
  }
}
