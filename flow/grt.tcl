source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_stage 5_cts.odb
set_propagated_clock [all_clocks]

# ROUTING RESOURCES
# Signals stay on met1 to met4, and met5 carries power only. The lower
# layers lose most to pin access and rails beside the SRAMs.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

set_thread_count $::env(NUM_CORES)
route_globally -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/6_grt_congestion.rpt

# REPORTS
estimate_parasitics -global_routing
set report $::env(REPORTS_DIR)/6_grt_timing.rpt
report_tns > $report
report_wns >> $report
report_checks -path_delay max -group_path_count 1 -format end -corner slow >> $report
report_checks -path_delay min -group_path_count 1 -format end -corner fast >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

save_stage 6_grt.odb

# GAP BETWEEN COLUMNS 1 AND 2
# Nets routed through each global-routing cell of the gap, from the routing
# guides, against the tracks of that cell: vertical layers (met2, met4) and
# horizontal layers (met1, met3) apart. Rows of cells are merged in bands of
# about 35 um, and each band shows its fullest cell.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west [[[$block findInst u_corr_table_0/u_sram] getBBox] xMax]
set east [[[$block findInst u_error_acc_0/u_sram] getBBox] xMin]
set south [[[$block findInst u_corr_table_0/u_sram] getBBox] yMin]
set north [[[$block findInst u_corr_table_1/u_sram] getBBox] yMax]

set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set cell_width [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set cell_height [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set direction {met1 H met2 V met3 H met4 V}
set vertical_tracks [expr {$cell_width / double($dbu) / 0.46 + $cell_width / double($dbu) / 0.92}]
set horizontal_tracks [expr {$cell_height / double($dbu) / 0.34 + $cell_height / double($dbu) / 0.68}]

set guides 0
set usage [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set seen [dict create]
  foreach guide [$net getGuides] {
    incr guides
    set box [$guide getBox]
    if {[$box xMax] <= $west || [$box xMin] >= $east || [$box yMax] <= $south || [$box yMin] >= $north} continue
    set layer [[$guide getLayer] getName]
    if {![dict exists $direction $layer]} continue
    set x1 [expr {max([$box xMin], $west)}]
    set x2 [expr {min([$box xMax], $east)}]
    set y1 [expr {max([$box yMin], $south)}]
    set y2 [expr {min([$box yMax], $north)}]
    for {set ix [expr {$x1 / $cell_width}]} {$ix * $cell_width < $x2} {incr ix} {
      for {set iy [expr {$y1 / $cell_height}]} {$iy * $cell_height < $y2} {incr iy} {
        dict set seen "$ix $iy [dict get $direction $layer]" 1
      }
    }
  }
  foreach key [dict keys $seen] {
    dict incr usage $key
  }
}
if {$guides == 0} {
  error "GAP no routing guides in the database"
}

set band_cells [expr {max(1, round(35.0 * $dbu / $cell_height))}]
set columns [lsort -integer -unique [lmap key [dict keys $usage] {lindex $key 0}]]
set gap_report [open $::env(REPORTS_DIR)/6_grt_gap.rpt w]
puts $gap_report "Gap between u_corr_table and u_error_acc: [llength $columns] routing cells across,\
  [format %.1f [expr {$cell_width / double($dbu)}]] um each, [format %.0f $vertical_tracks] vertical and\
  [format %.0f $horizontal_tracks] horizontal tracks per cell (before straps and obstructions)."
puts $gap_report "Usage in % of those tracks, vertical/horizontal, north at the top."
set peak_vertical 0.0
set peak_horizontal 0.0
for {set top [expr {$north / $cell_height}]} {$top * $cell_height > $south} {incr top -$band_cells} {
  set line [format "%7.1f um " [expr {$top * $cell_height / double($dbu)}]]
  foreach ix $columns {
    set vertical 0
    set horizontal 0
    for {set iy $top} {$iy > $top - $band_cells} {incr iy -1} {
      if {[dict exists $usage "$ix $iy V"]} { set vertical [expr {max($vertical, [dict get $usage "$ix $iy V"])}] }
      if {[dict exists $usage "$ix $iy H"]} { set horizontal [expr {max($horizontal, [dict get $usage "$ix $iy H"])}] }
    }
    set vertical [expr {100.0 * $vertical / $vertical_tracks}]
    set horizontal [expr {100.0 * $horizontal / $horizontal_tracks}]
    set peak_vertical [expr {max($peak_vertical, $vertical)}]
    set peak_horizontal [expr {max($peak_horizontal, $horizontal)}]
    append line [format " %3.0f/%-3.0f" $vertical $horizontal]
  }
  puts $gap_report $line
}
puts $gap_report "peak: [format %.0f $peak_vertical]% vertical, [format %.0f $peak_horizontal]% horizontal"
close $gap_report
puts "GAP peak usage [format %.0f $peak_vertical]% vertical, [format %.0f $peak_horizontal]% horizontal"
