source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
set design $::env(DESIGN_NAME)
set views $::env(VIEWS_OUT)
file mkdir $views
read_db $::env(RESULTS_DIR)/6_final.odb

# Each session writes one view: the layout, one corner or one mode. A
# corner's timing view needs that corner alone in the session, since with
# several the fast one takes the slow clock-to-output times.
set modes [dict create \
  func    {clocks environment func} \
  shift   {clocks environment shift scan} \
  capture {clocks environment capture}]
set view $::env(VIEW)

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
  file copy -force $::env(RESULTS_DIR)/6_final.gds $views/$design.gds
  file copy -force $::env(RESULTS_DIR)/6_final.v $views/$design.v
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  exit
}

# CONSTRAINTS BY MODE
# The port budgets refer to registers picked by their clock arrival, which
# the corners' parasitics decide.
if {[dict exists $modes $view]} {
  foreach corner $::env(CORNERS) {
    read_parasitics $corner $views/${design}_$corner.spef
  }
  read_mode [dict get $modes $view]
  write_sdc -no_timestamp $views/${design}_$view.sdc
  exit
}

# CORNER
if {$view ne $::env(CORNERS)} {
  error "VIEWS $view is no mode and not the one corner loaded ($::env(CORNERS))"
}
set corner $view

# Parasitics come from the kit's rules: maximum RC at the slow corner and
# minimum at the fast one. The rules hold no via resistance, so the cuts get
# the kit's figures, in ohms a cut.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rules [dict get {slow max fast min} $corner]
set rules $rules_dir/rules.openrcx.sky130A.$rules.calibre
if {![file exists $rules]} {
  puts "VIEWS $rules is missing: the platform's rules stand in"
  set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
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
read_parasitics $corner $spef

# The model must not count the SDC's driver on the ports, the clock ports
# included, into its arcs, so it reads a run-time copy of the functional
# mode without set_driving_cell.
set model_sdc $::env(RESULTS_DIR)/views_${corner}_model.sdc
set out [open $model_sdc w]
foreach name [dict get $modes func] {
  set in [open $::env(CONSTRAINTS_DIR)/$name.sdc]
  foreach line [split [read $in] "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      puts $out $line
    }
  }
  close $in
}
close $out
read_sdc $model_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
report_worst_slack -max
report_worst_slack -min
