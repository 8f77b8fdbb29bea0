include = ["signoff/eq_detector.limits.toml", "signoff/crossings.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/eq_detector/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/eq_detector/base/6_final.odb"
gds = "build/flow/results/sky130hd/eq_detector/base/6_final.gds"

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
