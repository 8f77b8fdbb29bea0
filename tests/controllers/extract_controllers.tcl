set corner $::env(TIMED_CORNER)
set out $::env(TIMED_OUT)
file mkdir $out

# LIBRARIES, LAYOUT AND PARASITICS
define_corners $corner
foreach lib $::env(TIMED_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(TIMED_DATABASE)

# Names in the flat layout hold slashes, so the extraction writes another
# divider. The file says which one.
set spef $::env(TIMED_SPEF)
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
sta::set_path_divider $divider
read_spef -corner $corner $spef
sta::set_path_divider /

# Port drivers and loads only. No mode is loaded, so every arc of the clock
# muxes gets a delay.
read_sdc $::env(TIMED_CONSTRAINTS)/clocks.sdc
read_sdc $::env(TIMED_CONSTRAINTS)/environment.sdc
write_sdf -corner $corner -divider / -digits 4 -no_timestamp $out/eq_detector.sdf

# CELLS TO SIMULATE
# The controllers' own cells, every gate and buffer between them and the
# ports, one path of buffers from each controller to a flop of its tree, and
# the gates and buffers that bring that flop its scan enable.
set block [ord::get_db_block]
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}
set kept [dict create]
set ports [dict create]

proc is_buffer {inst} {
  set cell [lindex [get_lib_cells [[$inst getMaster] getName]] 0]
  expr {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}
}

# Walks back from an input to the ports, through gates and buffers.
proc add_fanin {iterm} {
  global kept ports registers
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  foreach bterm [$net getBTerms] {
    dict set ports [$bterm getName] [$net getName]
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[dict exists $kept $name]} {
      continue
    }
    if {[dict exists $registers $name]} {
      error "CONTROLLERS $name is a register outside the controllers in their fan-in"
    }
    dict set kept $name 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        add_fanin $input
      }
    }
  }
}

set probes {}
foreach {controller role} {u_occ_ch ch u_occ_sys sys u_test_mux_axi axi} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[string first $controller. [$inst getName]] == 0} {
      lappend cells $inst
      dict set kept [$inst getName] 1
    }
  }
  if {![llength $cells]} {
    error "CONTROLLERS no cells of $controller in the layout"
  }
  foreach inst $cells {
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        add_fanin $input
      }
    }
  }

  # The deepest flop behind buffers and inverters only, so that its pulses
  # have passed the most stages.
  set mux [$block findInst $controller.u_clock_mux.u_mux]
  set gate [$block findInst $controller.u_clock_gate.u_gate]
  if {$mux eq "NULL" || $gate eq "NULL"} {
    error "CONTROLLERS $controller has no u_clock_mux.u_mux or u_clock_gate.u_gate"
  }
  foreach iterm [$mux getITerms] {
    if {[$iterm isOutputSignal]} {
      set frontier [list $iterm]
    }
  }
  set parent [dict create]
  set leaf ""
  set leaf_depth -1
  set depth 0
  while {[llength $frontier]} {
    set next {}
    foreach output $frontier {
      set net [$output getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        set name [$inst getName]
        set pin $name/[[$load getMTerm] getName]
        if {[dict exists $clock_pins $pin] && ![[$inst getMaster] isBlock]} {
          if {$depth > $leaf_depth || ($depth == $leaf_depth && [string compare $name [[$leaf getInst] getName]] < 0)} {
            set leaf $load
            set leaf_depth $depth
            dict set parent $name [$output getInst]
          }
        } elseif {[is_buffer $inst] && ![dict exists $parent $name]} {
          dict set parent $name [$output getInst]
          foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
              lappend next $iterm
            }
          }
        }
      }
    }
    set frontier $next
    incr depth
  }
  if {$leaf eq ""} {
    error "CONTROLLERS no flop reached from $controller through buffers"
  }
  set inst [$leaf getInst]
  set leaf_name [$inst getName]
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL"} {
    error "CONTROLLERS $leaf_name behind $controller is no scan flop"
  }
  add_fanin $enable
  while {$inst ne $mux} {
    dict set kept [$inst getName] 1
    set inst [dict get $parent [$inst getName]]
  }
  puts "CONTROLLERS $controller leaf $leaf_name/[[$leaf getMTerm] getName] behind $leaf_depth buffers"

  # Slews at the gate's clock pin and the leaf's, for the pulse width limits
  set leaf_pin [sta::find_pin $leaf_name/[[$leaf getMTerm] getName]]
  set gate_pin [sta::find_pin [$gate getName]/CLK]
  lappend probes "probe $role mux [$mux getName]"
  lappend probes "probe $role gate [$gate getName] [get_property $gate_pin slew_max]"
  lappend probes "probe $role leaf $leaf_name [[$leaf getMTerm] getName] [get_property $leaf_pin slew_max]"
  lappend probes "probe $role enable $leaf_name SCE"
}

# DESCRIPTION
# One line a port, cell and pin connection. Names in the flat layout hold no
# spaces.
set file [open $out/cells.txt w]
foreach name [lsort [dict keys $ports]] {
  puts $file "port $name [dict get $ports $name]"
}
foreach name [lsort [dict keys $kept]] {
  set inst [$block findInst $name]
  puts $file "cell $name [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set direction [expr {[$iterm isOutputSignal] ? "output" : "input"}]
    puts $file "pin $name [[$iterm getMTerm] getName] $direction [expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
}
puts $file [join $probes "\n"]
close $file
puts "CONTROLLERS [dict size $kept] cells, ports [lsort [dict keys $ports]]"
