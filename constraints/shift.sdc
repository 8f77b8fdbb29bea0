# MODE
# The tester holds test_mode high for the whole session. scan_en is left
# free, so that its paths to the scan flops are timed to scan_clk (scan.sdc).
set_case_analysis 1 [get_ports test_mode]

# All three clock muxes pass scan_clk in shift. Their select flops moved while
# the gates were closed, after test_mode and scan_en were synchronized.
set_case_analysis 1 [get_pins {u_occ_ch.clock_select*/Q}]
# As u_occ_ch, for the clk_sys tree.
set_case_analysis 1 [get_pins {u_occ_sys.clock_select*/Q}]
# As u_occ_ch, for the clk_axi tree.
set_case_analysis 1 [get_pins {u_test_mux_axi.clock_select*/Q}]

source /opt/signoff/sdc.tcl

# FUNCTIONAL PORTS
# No budget applies while the chains shift: the tester holds the functional
# inputs and does not strobe the functional outputs. Paths that still run
# through them are bounded at half a scan_clk period, as the scan ports are.
set functional_inputs [get_ports {adc_sample[*] adc_gate adc_frame s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid
                                  s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*]
                                  s_axi_arprot[*] s_axi_arvalid s_axi_rready}]
set functional_outputs [get_ports {dec_bit dec_gate dec_frame s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
                                   s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]
set_max_delay 20.0 -ignore_clock_latency -from $functional_inputs
# Held inputs: no hold relation to scan_clk.
set_false_path -hold -from $functional_inputs
# As the inputs: the outputs are bounded, not budgeted, in shift.
set_max_delay 20.0 -ignore_clock_latency -to $functional_outputs
# Unstrobed outputs: no hold relation to scan_clk.
set_false_path -hold -to $functional_outputs

# RESETS
# With test_mode high the reset synchronizers pass the ports straight to every
# register. The tester holds them inactive while shifting. The bound is one
# clk_ch period, as in functional mode.
set_max_delay 12.195 -ignore_clock_latency -from [get_ports rst_ch_n]
# Asynchronous input: no hold relation to any clock.
set_false_path -hold -from [get_ports rst_ch_n]
# As rst_ch_n, for the clk_sys and clk_axi registers.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports rst_sys_n]
# Asynchronous input: no hold relation to any clock.
set_false_path -hold -from [get_ports rst_sys_n]

# SCAN ENABLE AT THE CONTROLLERS
# u_occ_ch and u_occ_sys synchronize scan_en on their raw clocks. The bound
# is the port's 20 ns input delay plus one period of that clock.
set_max_delay 32.195 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_ch]
# Asynchronous to the raw clock: no hold relation.
set_false_path -hold -from [get_ports scan_en] -to [get_clocks clk_ch]
# As clk_ch, for u_occ_sys.
set_max_delay 32.5 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_sys]
# Asynchronous to the raw clock: no hold relation.
set_false_path -hold -from [get_ports scan_en] -to [get_clocks clk_sys]

# TEST PORTS
# Static during a pattern. Reaches only the u_occ_ch pulse logic on the raw
# clk_ch, bounded at one clk_ch period.
set_max_delay 12.195 -ignore_clock_latency -from [get_ports test_capture_ch]
# Static input: no hold relation to any clock.
set_false_path -hold -from [get_ports test_capture_ch]
# As test_capture_ch, for u_occ_sys.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports test_capture_sys]
# Static input: no hold relation to any clock.
set_false_path -hold -from [get_ports test_capture_sys]
