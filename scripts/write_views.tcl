set design $::env(DESIGN_NAME)
set views $::env(VIEWS_OUT)
set work $::env(VIEWS_WORK)
file mkdir $views $work
set view $::env(VIEW)
set database $::env(RESULTS_DIR)/6_final.odb

# Each session writes one kind of view: the layout, the parasitics of one
# corner, the constraints of one mode, or the model of one mode at one corner.
# A timing view needs its corner alone in the session, since with several the
# fast one takes the slow clock-to-output times.
set modes [dict create \
  func    {clocks environment func} \
  shift   {clocks environment shift scan} \
  capture {clocks environment capture}]
set flow_corners {ss slow ff fast}

proc read_parasitics {corner spef} {
  # Names in the flat layout hold slashes, so the file's divider is another
  # character, and the reader takes that one.
  sta::set_path_divider |
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

proc read_mode {files} {
  foreach name $files {
    read_sdc $::env(CONSTRAINTS_DIR)/$name.sdc
  }
  set_propagated_clock [all_clocks]
}

# LAYOUT
if {$view eq "layout"} {
  read_db $database
  file copy -force $::env(RESULTS_DIR)/6_final.gds $views/$design.gds
  file copy -force $::env(RESULTS_DIR)/6_final.v $views/$design.v
  write_abstract_lef -bloat_occupied_layers $work/$design.abstract.lef

  # The abstract gives no antenna data, so the top's antenna check would not
  # see the gates behind the pins. Each pin gets the gate or diffusion area of
  # the cell pins on its net, from the cells' LEF.
  set antenna [dict create]
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    set file [open $lef]
    foreach line [split [read $file] "\n"] {
      regexp {^\s*MACRO\s+(\S+)} $line -> macro
      regexp {^\s*PIN\s+(\S+)} $line -> pin
      if {[regexp {^\s*(ANTENNAGATEAREA|ANTENNADIFFAREA)\s+([0-9.]+)} $line -> kind area]} {
        dict set antenna $macro/$pin $kind $area
      }
    }
    close $file
  }
  set block [ord::get_db_block]
  set pin_antenna [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set kind [expr {[$bterm getIoType] eq "INPUT" ? "ANTENNAGATEAREA" : "ANTENNADIFFAREA"}]
    set total 0.0
    foreach iterm [[$bterm getNet] getITerms] {
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      if {[dict exists $antenna $key $kind]} {
        set total [expr {$total + [dict get $antenna $key $kind]}]
      }
    }
    if {$total > 0.0} {
      dict set pin_antenna [$bterm getName] "$kind [format %.4f $total] ;"
    }
  }

  # The supply straps on met5 are the block's supply pins. The abstract
  # repeats their ends as squares inside the straps, and those are dropped.
  set file [open $work/$design.abstract.lef]
  set lines [split [read $file] "\n"]
  close $file
  set rects [dict create]
  set pin ""
  foreach line $lines {
    regexp {^\s*PIN\s+(\S+)} $line -> pin
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    }
    if {[regexp {^\s*RECT\s+([-0-9. ]+);} $line -> box] && $pin ne ""} {
      dict lappend rects $pin $box
    }
  }
  proc inside {box others} {
    lassign $box x0 y0 x1 y1
    foreach other $others {
      lassign $other u0 v0 u1 v1
      if {$other ne $box && $u0 <= $x0 && $v0 <= $y0 && $x1 <= $u1 && $y1 <= $v1} {
        return 1
      }
    }
    return 0
  }

  # Obstructions stay on li1 to met4, the layers that the block routes. met5
  # holds only the supply pins, so the top reaches them over the whole block.
  set out {}
  set pin ""
  set obstruction 0
  set keep 1
  foreach line $lines {
    regexp {^\s*PIN\s+(\S+)} $line -> pin
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstruction 1
    } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
      set obstruction 0
      set keep 1
    } elseif {$obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set keep [expr {$layer in {li1 met1 met2 met3 met4}}]
    }
    if {$obstruction && !$keep} {
      continue
    }
    if {$pin ne "" && [regexp {^\s*RECT\s+([-0-9. ]+);} $line -> box] && [inside $box [dict get $rects $pin]]} {
      continue
    }
    lappend out $line
    if {$pin ne "" && [regexp {^\s*USE SIGNAL} $line] && [dict exists $pin_antenna $pin]} {
      lappend out "    [dict get $pin_antenna $pin]"
    }
  }

  # A pin without a shape on the outline, a supply without met5, or a
  # routing layer without obstruction stops the hand-off.
  set text [join $out "\n"]
  regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set start [string first "PIN $name\n" $text]
    set end [string first "END $name\n" $text $start]
    if {$start < 0 || $end < 0} {
      error "VIEWS $design.lef has no pin $name"
    }
    set body [string range $text $start $end]
    set type [$bterm getSigType]
    if {$type in {POWER GROUND}} {
      if {[string first "USE $type ;" $body] < 0 || ![regexp {LAYER met5 ;\s+RECT} $body]} {
        error "VIEWS supply pin $name is not a $type pin on met5"
      }
      continue
    }
    set on_edge 0
    foreach {all x0 y0 x1 y1} [regexp -all -inline {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $body] {
      if {$x0 == 0 || $y0 == 0 || $x1 == $width || $y1 == $height} {
        set on_edge 1
      }
    }
    if {!$on_edge} {
      error "VIEWS pin $name has no shape on the block's outline"
    }
  }
  set start [string first "\n  OBS\n" $text]
  foreach layer {met1 met2 met3 met4} {
    if {$start < 0 || [string first "LAYER $layer ;" $text $start] < 0} {
      error "VIEWS $design.lef has no obstruction on $layer"
    }
  }
  set file [open $views/$design.lef w]
  puts -nonewline $file $text
  close $file
  puts "VIEWS $views/$design.lef: [llength [dict keys $rects]] pins, [dict size $pin_antenna] with antenna areas"

  # SCAN CHAINS
  # The chain file is written at placement. Every flop that it names must be
  # in the final database, or the file belongs to another netlist. The flow
  # writes no SCANCHAINS section into the DEF, so this file is the only
  # definition of the chains.
  set names [dict create]
  foreach inst [$block getInsts] {
    dict set names [string map {\\ ""} [$inst getName]] 1
  }
  set file [open $::env(RESULTS_DIR)/scan_chains.json]
  set chains [read $file]
  close $file
  set flops [regexp -all -line -inline {^\s*"([^"]+)"\s*(?:[],]|$)} $chains]
  set missing 0
  foreach {line name} $flops {
    if {![dict exists $names $name]} {
      incr missing
    }
  }
  if {$missing || ![llength $flops]} {
    error "VIEWS $missing of [expr {[llength $flops] / 2}] flops of scan_chains.json are not in 6_final.odb"
  }
  file copy -force $::env(RESULTS_DIR)/scan_chains.json $views/${design}_scan_chains.json
  puts "VIEWS $views/${design}_scan_chains.json: [expr {[llength $flops] / 2}] flops"
  exit
}

# PARASITICS
# The kit's rules: maximum RC at ss, nominal at tt and minimum at ff. The
# rules hold no via resistance, so the cuts get the kit's figures, in ohms a
# cut.
if {$view eq "spef"} {
  set corner $::env(CORNER)
  read_db $database
  set rules [dict get {ss max tt nom ff min} $corner]
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  if {![file exists $rules]} {
    error "VIEWS no extraction rules $rules"
  }
  set tech [ord::get_db_tech]
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules

  # Names in the flat layout hold slashes. The file says so by its divider,
  # or readers would look for hierarchy there.
  set spef $views/${design}_$corner.spef
  write_spef $spef
  exec sed -i {0,/^\*DIVIDER \//s//*DIVIDER |/} $spef
  puts "VIEWS $spef from [file tail $rules]"
  exit
}

# CONSTRAINTS BY MODE
# The port budgets refer to registers picked by their clock arrival, which
# the corners' parasitics decide, so both corners are loaded.
if {$view eq "sdc"} {
  set mode $::env(MODE)
  set ::env(CORNERS) "slow fast"
  source $::env(FLOW_DIR)/load.tcl
  set ::clock_tree_built 1
  read_db $database
  dict for {corner flow_corner} $flow_corners {
    read_parasitics $flow_corner $views/${design}_$corner.spef
  }
  read_mode [dict get $modes $mode]
  write_sdc -no_timestamp $views/${design}_$mode.sdc
  puts "VIEWS $views/${design}_$mode.sdc"
  exit
}

# MODEL OF ONE MODE AT ONE CORNER
# Two sessions, each with the corner alone: VIEW=slews measures the input
# transition that the mode's port drivers give at each input port, and
# VIEW=model writes the model with those transitions in place of the drivers.
set ::env(CORNERS) [dict get $flow_corners $::env(CORNER)]
source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
set mode $::env(MODE)
set corner $::env(CORNER)
read_db $database
read_parasitics $::env(CORNERS) $views/${design}_$corner.spef
set slews_sdc $work/${mode}_${corner}_port_slews.sdc

# The model's arcs are scalar: each is taken at the slews that the session
# has at the ports, and the top's driver then adds only its delay. The
# slews session reads the whole mode, drivers included, and writes the
# transition at every signal input port, clock ports among them, for
# rise and fall, early and late.
if {$view eq "slews"} {
  file delete $slews_sdc
  read_mode [dict get $modes $mode]
  set block [ord::get_db_block]
  set lines {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "VIEWS no block pin for input port $name"
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach min_max {min max} {
      foreach rise_fall {rise fall} {
        set slew [get_property $port slew_${min_max}_$rise_fall]
        if {![string is double -strict $slew] || $slew <= 0.0} {
          error "VIEWS input port $name has no $min_max $rise_fall slew ($slew)"
        }
        lappend lines "set_input_transition -$rise_fall -$min_max $slew \[get_ports {$name}\]"
      }
    }
  }
  set out [open $slews_sdc w]
  puts $out "# Written by write_views.tcl (slews session): the input transitions that"
  puts $out "# the $mode mode's port drivers give at the $corner corner."
  puts $out [join $lines "\n"]
  close $out
  puts "VIEWS $slews_sdc: [expr {[llength $lines] / 4}] input ports"
  exit
}

# The model takes the SDC's port drivers into its arcs, and the top adds its
# own drivers again. It therefore reads a run-time copy of the mode without
# set_driving_cell, on the clock ports and the data ports alike, and the
# slews session's input transitions in their place. The copy also leaves out
# the output loads and the derates, which write_timing_model sets aside while
# it times the block: with them read, the clock-to-output arcs came out with
# the 20 fF output load counted twice in some sessions and not in others
# (0.059 ns fall and 0.075 ns rise on dec_bit at ss, run 28f2108's layout),
# as a statement that times nothing, set before the session read its files,
# moved the result from one to the other.
if {![file exists $slews_sdc]} {
  error "VIEWS no port slews $slews_sdc"
}
set model_sdc $work/${mode}_${corner}_model.sdc
set out [open $model_sdc w]
foreach name [dict get $modes $mode] {
  set in [open $::env(CONSTRAINTS_DIR)/$name.sdc]
  foreach line [split [read $in] "\n"] {
    if {![regexp {^\s*(set_driving_cell|set_load|set_timing_derate)\s} $line]} {
      puts $out $line
    }
  }
  close $in
}
set in [open $slews_sdc]
puts $out [read $in]
close $in
close $out
read_sdc $model_sdc
set_propagated_clock [all_clocks]
set lib $views/${design}_${mode}_$corner.lib
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $lib
puts "VIEWS $lib"
