yosys -import

# CELL MODELS
set liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set module "\\channel_registers\$eq_detector.u_host_interface.u_channel_registers"

# RELEASE
# The released module with the error flag's set pin held inactive, which is
# what the ECO does to the layout.
set released [open $::env(ECO_DIR)/channel_registers_released.v w]
set file [open $::env(RELEASE_NETLIST)]
set text [read $file]
close $file
set start [string first "module $module " $text]
set end [string first "endmodule" $text $start]
set body [string range $text $start [expr {$end + 9}]]
if {![regsub {(sdfstp_\d|dfstp_\d) (\\error\$_DFFE_PN1P_ +\([^;]*\.SET_B\()rst_n\)} $body {\1 \2 1'b1)} body]} {
  error "EQUIVALENCE no error flop with its set pin in the released module"
}
puts $released $body
close $released

read_liberty -ignore_miss_func $liberty
read_verilog $::env(ECO_DIR)/channel_registers_released.v
hierarchy -top $module
yosys rename $module released
flatten
yosys rename -hide w:_*
design -stash released

# PATCHED
read_liberty -ignore_miss_func $liberty
read_verilog $::env(ECO_NETLIST)
hierarchy -top $module
yosys rename $module patched
flatten
yosys rename -hide w:_*
design -stash patched

# PROOF
design -copy-from released -as released released
design -copy-from patched -as patched patched
equiv_make released patched equivalence
hierarchy -top equivalence
async2sync
equiv_simple -seq 4
equiv_induct -seq 4
equiv_status -assert
