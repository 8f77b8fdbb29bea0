source $::env(FLOW_DIR)/load.tcl

# NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(RESULTS_DIR)/1_2_yosys.v
link_design $::env(DESIGN_NAME)
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The core holds the synthesized cells and the macros at the starting
# utilization, and the die is twice as wide as tall.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# Solve (2h - 2m)(h - 2m) = core area for the die height h, with the core
# inset by m on every side for the pins.
set margin 10.0
set die_height [expr {(6.0 * $margin + sqrt(36.0 * $margin ** 2 - 8.0 * (4.0 * $margin ** 2 - $core_target))) / 4.0}]
set row_height 2.72
set site_width 0.46
set die_height [expr {2.0 * $margin + $row_height * round(($die_height - 2.0 * $margin) / $row_height)}]
puts "OUTLINE derived die [format %.2f [expr {2.0 * $die_height}]] x [format %.2f $die_height] um"

# The outline was frozen with the RTL (specification, Outline). Later RTL
# changes keep it, as long as the utilization stays near its target.
set die_height 1581.28
set die_width [expr {2.0 * $die_height}]
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $site_width * floor(($die_width - 2.0 * $margin) / $site_width)}]
set core_top [expr {$die_height - $margin}]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

puts "OUTLINE cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2"
puts "OUTLINE core target [format %.0f $core_target] um2 at [expr {100 * $utilization}]%"
puts "OUTLINE die [format %.2f $die_width] x [format %.2f $die_height] um,\
      core [format %.2f [expr {$core_right - $core_left}]] x [format %.2f [expr {$core_top - $core_bottom}]] um,\
      utilization [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]%"

initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(PLATFORM_DIR)/make_tracks.tcl

# MACRO COLUMNS
# Columns are laid out from the east edge back, so that the west zone for the
# input trim and equalizer takes what is left.
set wide_sram sky130_sram_2kbyte_1rw1r_32x512_8
set narrow_sram sky130_sram_1kbyte_1rw1r_32x256_8
set wide_master [[ord::get_db] findMaster $wide_sram]
set narrow_master [[ord::get_db] findMaster $narrow_sram]
set wide_width [expr {[$wide_master getWidth] / double($dbu)}]
set wide_height [expr {[$wide_master getHeight] / double($dbu)}]
set narrow_width [expr {[$narrow_master getWidth] / double($dbu)}]
set narrow_height [expr {[$narrow_master getHeight] / double($dbu)}]

# The column 1 to 2 gap carries the far address, select and clock pins of
# both tables and both accumulators (32 nets) to the channel, with their
# drivers beside the pins. Other gaps carry only band-to-channel wiring.
set east_margin 40.0
set gap_34 60.0
set gap_23 60.0
set gap_12 90.0

set column_4 [expr {$core_right - $east_margin - $narrow_width}]
set column_3 [expr {$column_4 - $gap_34 - $wide_width}]
set column_2 [expr {$column_3 - $gap_23 - $wide_width}]
set column_1 [expr {$column_2 - $gap_12 - $wide_width}]
puts "OUTLINE west zone [format %.1f [expr {$column_1 - $core_left}]] um, columns at\
      [format %.1f $column_1] [format %.1f $column_2] [format %.1f $column_3] [format %.1f $column_4]"

# MACRO ROWS
# Two rows around a central channel. Macro top edges sit 0.8 um above a
# multiple of 6.9 um, where the SRAM pins route cleanly on this kit.
proc top_on_pitch {top} {
  expr {6.9 * round(($top - 0.8) / 6.9) + 0.8}
}
set channel 330.0
set band [expr {($core_top - $core_bottom - 2.0 * $wide_height - $channel) / 2.0}]
set lower_top [top_on_pitch [expr {$core_bottom + $band + $wide_height}]]
set upper_top [top_on_pitch [expr {$core_top - $band}]]
set lower_row [expr {$lower_top - $wide_height}]
set upper_row [expr {$upper_top - $wide_height}]
set histogram_row [expr {$lower_top - $narrow_height}]
puts "OUTLINE bands [format %.1f [expr {$lower_row - $core_bottom}]] and [format %.1f [expr {$core_top - $upper_top}]] um,\
      channel [format %.1f [expr {$upper_row - $lower_top}]] um"

# Column 1 and 2 read ports face the channel, as do the capture RW ports in
# column 3 and the histogram's RW port.
place_macro -macro_name u_corr_table_0/u_sram -location [list $column_1 $lower_row] -orientation R0 -exact
place_macro -macro_name u_corr_table_1/u_sram -location [list $column_1 $upper_row] -orientation MX -exact
place_macro -macro_name u_error_acc_0/u_sram  -location [list $column_2 $lower_row] -orientation R0 -exact
place_macro -macro_name u_error_acc_1/u_sram  -location [list $column_2 $upper_row] -orientation MX -exact
place_macro -macro_name u_capture_0/u_sram    -location [list $column_3 $lower_row] -orientation MX -exact
place_macro -macro_name u_capture_1/u_sram    -location [list $column_3 $upper_row] -orientation R0 -exact
place_macro -macro_name u_histogram/u_sram    -location [list $column_4 $histogram_row] -orientation MX -exact

# ROWS AND TAPS
# Rows stop 10 um short of every macro, which keeps cells off the pin faces.
# Every gap and band is far wider than the 14 um that a row needs for a tap.
set halo 10.0
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $halo -halo_width_y $halo

# CHANNEL BLOCKAGES
# The gaps between columns are routing channels. Soft blockages keep the
# global placer out of them, while repair still puts the drivers of the far
# macro pins there.
proc soft_blockage {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}
set column_1_right [expr {$column_1 + $wide_width}]
set column_2_right [expr {$column_2 + $wide_width}]
set column_3_right [expr {$column_3 + $wide_width}]
foreach {left right} [list $column_1_right $column_2 $column_2_right $column_3] {
  soft_blockage $left $lower_row $right $lower_top
  soft_blockage $left $upper_row $right $upper_top
}
soft_blockage $column_3_right $lower_row $column_4 $lower_top

# CLOCK ROOTS
# Each controller's gate and mux sit where the longest branch of its tree is
# shortest. The clk_ch registers run from the west zone's corners to the
# channel's east end under column 3, and both are about 1.45 mm away from
# the channel's middle under column 1, where u_occ_ch sits.
# Each cell goes just east of the tap nearest to the spot, in the row there.
proc place_fixed {name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y * $dbu < [$box yMin] || $y * $dbu >= [$box yMax]
        || $x * $dbu < [$box xMin] || $x * $dbu >= [$box xMax]} continue
    set nearest ""
    foreach tap [$block getInsts] {
      if {![string match *tapvpwrvgnd* [[$tap getMaster] getName]]} continue
      set tap_box [$tap getBBox]
      if {[$tap_box yMin] != [$box yMin]} continue
      if {$nearest eq "" || abs([$tap_box xMax] - $x * $dbu) < abs([[$nearest getBBox] xMax] - $x * $dbu)} {
        set nearest $tap
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation [[$nearest getBBox] xMax] [$box yMin]
    $inst setPlacementStatus FIRM
    return
  }
  error "no row under $name at $x $y"
}
set channel_middle [expr {($lower_top + $upper_row) / 2.0}]
set ch_root_x [expr {$column_1 + $wide_width / 2.0}]
set sys_root_x [expr {$column_3_right + $gap_34 / 2.0}]
set axi_root_y [expr {($core_bottom + $lower_row) / 2.0}]
# Each mux sits one row above its gate, since both would otherwise snap to
# the same tap.
set row_height 2.72
place_fixed u_occ_ch.u_clock_gate.u_gate       $ch_root_x $channel_middle
place_fixed u_occ_ch.u_clock_mux.u_mux         $ch_root_x [expr {$channel_middle + $row_height}]
place_fixed u_occ_sys.u_clock_gate.u_gate      $sys_root_x $channel_middle
place_fixed u_occ_sys.u_clock_mux.u_mux        $sys_root_x [expr {$channel_middle + $row_height}]
place_fixed u_test_mux_axi.u_clock_gate.u_gate $sys_root_x $axi_root_y
place_fixed u_test_mux_axi.u_clock_mux.u_mux   $sys_root_x [expr {$axi_root_y + $row_height}]

# PINS
# West: samples and channel clock at the channel. East: decisions. South:
# system clocks and AXI under columns 3 and 4. North: test and scan, with
# each chain's pins above its own part of the floor.
proc pin_at {name layer x y} {
  set size [expr {$layer eq "met3" ? {0.8 0.3} : {0.3 0.8}}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}
pin_at clk_ch met3 0 $channel_middle
pin_at scan_clk met2 [expr {($ch_root_x + $sys_root_x) / 2.0}] $die_height
pin_at clk_sys met2 $sys_root_x 0
pin_at clk_axi met2 [expr {$sys_root_x + 20.0}] 0

set west_low [expr {round($channel_middle - 80)}]
set west_high [expr {round($channel_middle + 80)}]
set_io_pin_constraint -region left:$west_low-$west_high -pin_names {adc_sample[*] adc_gate adc_frame rst_ch_n}
set_io_pin_constraint -region right:$west_low-$west_high -pin_names {dec_bit dec_gate dec_frame}
set_io_pin_constraint -region bottom:[expr {round($column_3)}]-[expr {round($core_right - $east_margin)}] \
  -pin_names {rst_sys_n s_axi_* irq}
set_io_pin_constraint -region top:[expr {round($ch_root_x - 100)}]-[expr {round($sys_root_x + 100)}] \
  -pin_names {test_mode test_capture_ch test_capture_sys scan_en}

# Chains 0 to 5 cover the clk_ch floor west of column 3 in equal strips,
# chain 6 the clk_sys columns and chain 7 the AXI band.
set strip [expr {($column_3 - $core_left) / 6.0}]
for {set chain 0} {$chain < 8} {incr chain} {
  if {$chain < 6} {
    set x [expr {$core_left + ($chain + 0.5) * $strip}]
  } elseif {$chain == 6} {
    set x [expr {$column_3 + $wide_width / 2.0}]
  } else {
    set x [expr {$column_4 + $narrow_width / 2.0}]
  }
  pin_at scan_in\[$chain\] met2 [expr {$x - 5.0}] $die_height
  pin_at scan_out\[$chain\] met2 [expr {$x + 5.0}] $die_height
}
place_pins -hor_layers met3 -ver_layers met2 -min_distance 2

# TIE CELLS
set tie_lib [get_name [get_property [lindex [get_lib_cells sky130_fd_sc_hd__conb_1] 0] library]]
repair_tie_fanout -separation 5 $tie_lib/sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 $tie_lib/sky130_fd_sc_hd__conb_1/HI

# CLOCK PORT BUFFERS
# The clock pins are far from their controllers, so each drives a strong
# buffer at the pin instead of the whole wire. The buffers are fixed there,
# or the placer pulls them to the controllers and the wire is back.
foreach port {clk_ch clk_sys clk_axi scan_clk} {
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {min(max([$pin xMin] / double($dbu), $core_left + 5.0), $core_right - 10.0)}]
  set y [expr {min(max([$pin yMin] / double($dbu), $core_bottom + 3.0), $core_top - 3.0)}]
  insert_buffer -net $port -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [list $x $y] \
    -buffer_name ${port}_pin_buffer
  foreach inst [$block getInsts] {
    if {[string match ${port}_pin_buffer* [$inst getName]]} {
      place_fixed [$inst getName] $x $y
    }
  }
}

# SCAN FLOPS
source $::env(FLOW_DIR)/scan_swap.tcl

# PLACEMENT REGIONS
# The equalizer fills the west zone. The global placer honours only fences,
# so the west zone is an exclusive fence with a group of its instances. A
# second fence for the clk_sys and clk_axi logic east of column 3 packed the
# metric histogram around its macro and left 27,000 global-route overflows
# there (run final2), for no gain in the clk_sys tree, so that side is free.
# The adaptation step register (eq_step) feeds the shifter of every
# coefficient lane of the equalizer's adaptation across the whole west zone,
# and nothing else but the register read-back, which has most of a cycle
# to spare. Placed with the host interface at the zone's east edge, its path
# to the far lanes missed setup by 0.03 to 0.06 ns at ss (runs 59a6632 and
# the wire-bound working build), so it joins the west fence.
set regions [list \
  west [list $core_left $core_bottom $column_1 $core_top] \
    {^((u_input_trim|u_volterra_eq|u_eq_adapt)[./]|u_host_interface\.u_channel_registers/eq_step)}]

foreach {name box pattern} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  dict set group_of $name [odb::dbGroup_create $region $name]
}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} continue
  foreach {name box pattern} $regions {
    if {[regexp $pattern [$inst getName]]} {
      [dict get $group_of $name] addInst $inst
    }
  }
}
foreach {name box pattern} $regions {
  puts "REGION $name [llength [[dict get $group_of $name] getInsts]] instances"
}

report_design_area
save_stage 2_floorplan.odb
