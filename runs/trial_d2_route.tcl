# Trial D2 (run with the flow of commit fd0bc92, whose flow/route_sessions.tcl
# holds the procs that this script takes from it): one detailed routing session for every net, nothing held, with the
# wide trunks' long met1 and met2 guides moved up to met3 and met4 (as in the
# clock session of design D), then antenna rounds in the same session.
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/antenna.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/fixed_routing.tcl
set ::clock_tree_built 1
set_thread_count $::env(NUM_CORES)
set ::env(ROUTE_SESSION) none
# the procs of route_sessions.tcl, without its session dispatch
set text [read [open $::env(FLOW_DIR)/route_sessions.tcl]]
set procs [string range $text [string first "proc kit_extraction" $text] [expr {[string first "if {\$session eq \"clock\"}" $text] - 1}]]
eval $procs
set text2 [string range $text [string first "# Metal length of a net" $text] [expr {[string first "if {\$session eq \"clock_report\"}" $text] - 1}]]
eval $text2
load_stage 7_route_grt.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set trunks [clock_trunks]
clock_guides $trunks $::env(RESULTS_DIR)/7_route_clock.guide
set names [dict create]
foreach net $trunks { dict set names [$net getName] 1 }
# the other nets' guides from the stage's guide file
set in [open $::env(RESULTS_DIR)/7_route.guide]
set out [open $::env(RESULTS_DIR)/7_route_others.guide w]
set skip 0
while {[gets $in line] >= 0} {
  if {$line ne "(" && $line ne ")" && [llength $line] == 1} { set skip [dict exists $names $line] }
  if {!$skip} { puts $out $line }
}
close $in; close $out
# read_guides replaces the guides in the database, so the trunks' guides
# and the others' are read from one file
exec cat $::env(RESULTS_DIR)/7_route_clock.guide >> $::env(RESULTS_DIR)/7_route_others.guide
foreach net [$block getNets] { $net clearGuides }
read_guides $::env(RESULTS_DIR)/7_route_others.guide
foreach net $trunks { puts "D2 trunk guides [$net getName] [lsort -unique [lmap g [$net getGuides] {[$g getLayer] getName}]]" }
set n 0; foreach net [$block getNets] { incr n [llength [$net getGuides]] }
puts "D2 guides now $n"
set drc_report $::env(REPORTS_DIR)/7_route_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
antenna_rounds ROUTE $drc_report
puts "D2 violations [drt::detailed_route_num_drvs] routed [design_is_routed]"
global_connect
save_stage 7_route.odb
set spef $::env(RESULTS_DIR)/7_route_slow.spef
kit_extraction slow max $spef
sta::set_path_divider |
read_spef -corner slow $spef
sta::set_path_divider /
set ohms [spef_resistance $spef]
foreach net $trunks {
  set name [$net getName]
  puts "D2 trunk $name [expr {[dict exists $ohms $name] ? [format %.0f [dict get $ohms $name]] : "-"}] ohms edge [format %.3f [worst_slew [lmap i [$net getITerms] {get_pins [$i getName]}]]] [layer_lengths $net]"
}
puts "D2 setup [format %.3f [sta::worst_slack -max]] hold [format %.3f [sta::worst_slack -min]]"
