source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
# The touch-up stage's database; the channel reset ECO gives its own
# (FINAL_START).
load_stage [expr {[info exists ::env(FINAL_START)] ? $::env(FINAL_START) : "8_touchup.odb"}]
set_propagated_clock [all_clocks]

# DECAP AND FILL
# Fill cells carry only supply rails, so they go in after routing, in every
# gap that routing and the ECO round have left.
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose

# METAL FILL
# Off unless USE_FILL is 1: the foundry fills the chip, and sign-off judges
# density only when asked to.
if {[info exists ::env(USE_FILL)] && $::env(USE_FILL)} {
  density_fill -rules $::env(PLATFORM_DIR)/fill.json
}

# A net that shares its name with an instance makes the Verilog netlist
# unreadable. Such nets get a suffix, as the tree stage names them now.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "FINAL $renamed nets renamed"

global_connect
save_stage 6_final.odb

# DEF AND NETLIST
set def $::env(RESULTS_DIR)/6_final.def
write_def $def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(RESULTS_DIR)/6_final.v

# GDS
# The technology file lists its LEFs relative to the DEF's folder, as the
# stock flow writes it. Read from anywhere else, KLayout drops the signal vias
# with a warning only.
set lyt $::env(RESULTS_DIR)/6_final.lyt
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $::env(PLATFORM_DIR)/$::env(PLATFORM).lyt --output $lyt \
  --lef-files $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
  --reference-dir $::env(RESULTS_DIR)

# The platform's layer map has no entry for DEF fill, which then lands on
# made-up layers. The kit's fill layers are datatype 28 of the metal masks.
set file [open $lyt]
set tech [read $file]
close $file
set fill_layers {'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28';}
if {[regsub {<layer-map>layer_map\('} $tech "<layer-map>layer_map($fill_layers'" tech] != 1} {
  error "GDS no layer map in $lyt"
}
set file [open $lyt w]
puts -nonewline $file $tech
close $file

set gds_files [concat [glob $::env(PLATFORM_DIR)/gds/*.gds] $::env(ADDITIONAL_GDS)]
set stream_log $::env(LOG_DIR)/6_final_gds.log
exec klayout -zz -rd design_name=$::env(DESIGN_NAME) -rd in_def=$def \
  -rd in_files=$gds_files -rd seal_file= -rd layer_map= \
  -rd out_file=$::env(RESULTS_DIR)/6_final.gds -rd tech_file=$lyt \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $stream_log

set file [open $stream_log]
set messages [read $file]
close $file
foreach line [split $messages "\n"] {
  if {[regexp -nocase {error|not found|could not|cannot} $line]} {
    error "GDS $line (see $stream_log)"
  }
}
puts "GDS $::env(RESULTS_DIR)/6_final.gds"
