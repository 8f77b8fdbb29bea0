set role $::env(CHECK_ROLE)
set out $::env(CHECK_OUT)

# PORT GROUPS
# One line for each bus or single port and each of setup and hold: the kind of
# the worst path, the clocks of the registers behind the port and the worst
# slack in ns. A budget path starts or ends at an input or output delay, a
# bound one is held by set_max_delay. Unclocked ends, where a constant stops
# a bounded path, have no counterpart in a model and are left out.
proc report_groups {path} {
  set groups [dict create]
  foreach port [get_ports *] {
    if {[sta::is_clock_src [sta::get_port_pin_error port $port]]} {
      continue
    }
    set name [regsub {\[[0-9]+\]$} [get_name $port] {}]
    dict lappend groups [list $name [sta::port_direction $port]] $port
  }
  set file [open $path w]
  dict for {key ports} $groups {
    lassign $key name direction
    foreach {side check} {max setup min hold} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $ports -path_delay $side -group_path_count 100000 -endpoint_path_count 8]
      } else {
        set ends [find_timing_paths -to $ports -path_delay $side -group_path_count 100000 -endpoint_path_count 8]
      }
      set worst ""
      set clocks {}
      foreach end $ends {
        if {[$end is_path_delay]} {
          set kind bound
        } elseif {[$end is_check] || [$end is_output_delay]} {
          set kind budget
        } else {
          continue
        }
        if {$direction eq "input"} {
          set clock [$end target_clk]
          set clock [expr {$clock eq "NULL" ? "" : [get_name $clock]}]
        } else {
          set clock [lindex [[$end path] tag] 3]
        }
        if {$clock eq ""} {
          continue
        }
        lappend clocks $clock
        if {$worst eq "" || [$end slack] < [lindex $worst 1]} {
          set worst [list $kind [$end slack]]
        }
      }
      if {$worst ne ""} {
        puts $file [format "%s %s %s %s %s %.4f" $name $direction $check [lindex $worst 0] \
          [join [lsort -unique $clocks] ,] [expr {[lindex $worst 1] * 1e9}]]
      }
    }
  }
  close $file
}

# FLAT BLOCK
# The routed layout with the hand-off parasitics and constraints of the mode.
# The models carry no on-chip variation, since write_timing_model sets the
# derates aside, so both sides are timed without them.
if {$role eq "flat"} {
  set corner $::env(CHECK_CORNER)
  define_corners $corner
  foreach lib $::env(CHECK_LIBS) {
    read_liberty -corner $corner $lib
  }
  read_db $::env(CHECK_DATABASE)
  set spef $::env(CHECK_SPEF)
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
  read_sdc $::env(CHECK_SDC)
  unset_timing_derate
  report_groups $out/flat.txt

  # The wrapper's constraints: the mode's port constraints, with each delay
  # given from the clock pin. A delay that counts from a register's clock pin
  # gets that pin's latency, late for -max and early for -min.
  set file [open $::env(CHECK_SDC)]
  set text [string map {"\\\n" " "} [read $file]]
  close $file
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line \
           -> command direction delay options reference ports]} {
      set side [expr {[regexp -- {-max} $options] ? "max" : "min"}]
      set vertex [lindex [[sta::find_pin $reference] vertices] 0]
      set latency [expr {[[sta::vertex_worst_arrival_path_rf $vertex rise $side] arrival] * 1e9}]
      set delay [expr {$direction eq "input" ? $delay + $latency : $delay - $latency}]
      lappend lines [format "%s %.5f %s %s" $command $delay $options $ports]
    } elseif {![regexp {get_pins|^set_timing_derate|^current_design} $line]} {
      lappend lines $line
    }
  }
  set file [open $out/wrapper.sdc w]
  puts $file [join $lines "\n"]
  close $file
  exit
}

# MODEL
# The model alone in a wrapper of one instance, under the same constraints.
if {$role eq "model"} {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  set model $::env(CHECK_MODEL)
  read_liberty $model
  set file [open $model]
  set text [read $file]
  close $file
  set ports {}
  set declarations {}
  set connections {}
  foreach {all kind name} [regexp -all -inline {\n    (pin|bus)\("([^"]+)"\)} $text] {
    if {[string first {[} $name] >= 0} {
      continue
    }
    set body [string range $text [string first "$kind\(\"$name\")" $text] end]
    regexp {direction : (\w+);} $body -> direction
    set range ""
    if {$kind eq "bus"} {
      regexp "type \\(\"$name\"\\) \{\[^\}\]*bit_from : (\[0-9\]+);\[^\}\]*bit_to : (\[0-9\]+);" $text -> from to
      set range "\[$from:$to\] "
    }
    lappend ports $name
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  }
  regexp {cell\s*\(\s*"?(\w+)"?\s*\)} $text -> cell
  set file [open $out/wrapper.v w]
  puts $file "module wrapper ([join $ports {, }]);"
  puts $file [join $declarations "\n"]
  puts $file "  $cell u_block ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $out/wrapper.v
  link_design wrapper
  read_sdc $out/wrapper.sdc
  report_groups $out/model.txt
  exit
}

# COMPARISON
# Every group must show the same kind of path and the same clocks on both
# sides, and a budget's slack must agree within the tolerance.
set tolerance $::env(CHECK_TOLERANCE)
set format {^(\S+) (input|output) (setup|hold) (budget|bound) (\S+) (-?[0-9]+\.[0-9]+)$}
set status 0
foreach side {flat model} {
  set $side [dict create]
  if {![file exists $out/$side.txt]} {
    puts "CHECK no $side report"
    set status 1
    continue
  }
  set file [open $out/$side.txt]
  foreach line [split [string trim [read $file]] "\n"] {
    if {![regexp $format $line -> name direction check kind clocks slack]} {
      puts "CHECK unparsed line in the $side report: $line"
      set status 1
      continue
    }
    dict set $side "$name $direction $check" [list $kind $clocks $slack]
  }
  close $file
  if {![dict size [set $side]]} {
    puts "CHECK the $side report is empty"
    set status 1
  }
}
set worst 0.0
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $model]]] {
  if {![dict exists $flat $key] || ![dict exists $model $key]} {
    puts [format "CHECK %-28s only in the %s" $key [expr {[dict exists $flat $key] ? "flat block" : "model"}]]
    set status 1
    continue
  }
  lassign [dict get $flat $key] kind clocks slack
  lassign [dict get $model $key] model_kind model_clocks model_slack
  set difference [expr {$model_slack - $slack}]
  set verdict ""
  if {$kind ne $model_kind || $clocks ne $model_clocks} {
    set verdict "differs"
  } elseif {$kind eq "budget" && abs($difference) > $tolerance} {
    set verdict "off by more than $tolerance ns"
  }
  if {$kind eq "budget"} {
    set worst [expr {max($worst, abs($difference))}]
  }
  puts [format "CHECK %-28s %-6s %-18s %8.3f  %-6s %-18s %8.3f  %s" $key $kind $clocks $slack $model_kind \
          $model_clocks $model_slack $verdict]
  if {$verdict ne ""} {
    set status 1
  }
}
puts [format "CHECK largest difference of a budget %.3f ns" $worst]
exit $status
