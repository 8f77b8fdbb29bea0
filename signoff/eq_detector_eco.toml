include = ["signoff/eq_detector.limits.toml", "signoff/crossings.toml", "signoff/power_sources.toml"]
design = "build/eco/source/design.json"
patience = 4

# The RTL and bench are the patched copies (eco/eco.mk, eco-source), and the
# netlist is the patched RTL's own synthesis.
[files]
synth = "build/eco/results/sky130hd/eq_detector/channel_reset/1_2_yosys.v"
odb = "build/eco/results/sky130hd/eq_detector/channel_reset/6_final.odb"
gds = "build/eco/results/sky130hd/eq_detector/channel_reset/6_final.gds"

# The layout was made with run-time copies of the macros' LEF that add the
# antenna gate area of their inputs (flow/Makefile, views).
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[mode]]
name = "func"
sdc = ["constraints/clocks.sdc", "constraints/environment.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clocks.sdc", "constraints/environment.sdc", "constraints/shift.sdc", "constraints/scan.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/clocks.sdc", "constraints/environment.sdc", "constraints/capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after floorplan and placement"

[[timing.macro_pin]]
name = ["*/u_sram/addr0", "*/u_sram/addr1", "*/u_sram/wmask0"]
reason = "the macros characterize address and mask slew to 0.04 ns only, which no sky130_fd_sc_hd cell drives; the constraints hold these pins to the design's 0.5 ns limit"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so the low response bit is always 0"

# RELEASE 1.1
[frozen]
start = "build/flow/results/sky130hd/eq_detector/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist", "logic", "base_layers"]
layers = ["met5", "via4"]
except = [
  "u_host_interface.u_channel_registers/error$_DFFE_PN1P_",   # sdfstp_4 becomes sdfxtp_4 in place
  "FILLER_252_2597", "FILLER_252_2591", "FILLER_252_2603",     # fill beside the narrower flop
  "eco_diode_4",                                               # antenna diode on a rerouted net
  "FILLER_266_2570", "FILLER_266_2578", "FILLER_266_2582",     # fill around that diode
]
reason = "The channel reset ECO takes the asynchronous set off the error flag of channel_registers. The flop stays in place under its name, as a plain scan flop of the same drive with the same D, scan and clock nets, and the reset net loses its pin. The final stage fills the gaps beside the narrower flop again (fill takes the name of its row and site). The router draws the wires of the flop's nets and of the nets over it on met1 to met4; antenna diodes that an ECO session places take the name eco_diode_N, and on this layout one went in (eco_diode_4, in row 266), with the fill around it placed again. met5 carries only the grid."

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 1

[[goal]]
figure = "cells_moved"
max = 0
