# MODE
# The tester holds test_mode high for the whole session.
set_case_analysis 1 [get_ports test_mode]
# Capture: scan_en low selects the functional input of every scan flop.
set_case_analysis 0 [get_ports scan_en]

# The controllers return their muxes to the functional clock before they pass
# the launch and capture pulses through the gate, so the pulses see the
# functional tree.
set_case_analysis 0 [get_pins {u_occ_ch.clock_select*/Q}]
# As u_occ_ch, for the clk_sys tree.
set_case_analysis 0 [get_pins {u_occ_sys.clock_select*/Q}]
# clk_axi has no pulse generator: its registers capture on scan_clk, and the
# mux stays on scan_clk for as long as test_mode is high.
set_case_analysis 1 [get_pins {u_test_mux_axi.clock_select*/Q}]

source /opt/signoff/sdc.tcl

# CLK_CH: ADC AND DECISION PORTS
set adc_inputs [get_ports {adc_sample[*] adc_gate adc_frame}]
set dec_outputs [get_ports {dec_bit dec_gate dec_frame}]
set outside [at_mean_arrival clk_ch]
set_input_delay  {*}$outside -max 4.4 $adc_inputs
set_input_delay  {*}$outside -min 0.4 $adc_inputs
set_output_delay {*}$outside -max 5.0 $dec_outputs
set_output_delay {*}$outside -min 0.0 $dec_outputs

# AXI4-LITE AND INTERRUPT
# The AXI registers run on scan_clk here and have no budget: the tester holds
# the inputs and does not strobe the outputs around the capture pulses. They
# are bounded at half a scan_clk period, as the scan ports are.
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
                           s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
                            s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]
set_max_delay 20.0 -ignore_clock_latency -from $axi_inputs
# Held inputs: no hold relation to any clock.
set_false_path -hold -from $axi_inputs
# As the inputs, for the outputs.
set_max_delay 20.0 -ignore_clock_latency -to $axi_outputs
# Unstrobed outputs: no hold relation to any clock.
set_false_path -hold -to $axi_outputs

# CLK_CH TO CLK_SYS AND SCAN_CLK
# Only one domain pulses in a pattern, so no path between clk_ch, clk_sys and
# scan_clk is launched and captured at speed. The functional crossings keep
# their functional bound of one clk_ch period.
set_max_delay 12.195 -ignore_clock_latency -from [get_clocks clk_ch] -to [get_clocks {clk_sys scan_clk}]
# Unrelated pulses: no hold relation exists across the crossing.
set_false_path -hold -from [get_clocks clk_ch] -to [get_clocks {clk_sys scan_clk}]
# As clk_ch to clk_sys and scan_clk, in the other direction.
set_max_delay 12.195 -ignore_clock_latency -from [get_clocks {clk_sys scan_clk}] -to [get_clocks clk_ch]
# Unrelated pulses: no hold relation exists across the crossing.
set_false_path -hold -from [get_clocks {clk_sys scan_clk}] -to [get_clocks clk_ch]

# CLK_SYS AND SCAN_CLK
# Functionally these are the synchronous clk_sys to clk_axi paths. The AXI
# registers move to scan_clk here, and only one of the two clocks pulses in a
# pattern, so the paths keep the clk_sys period as a bound.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_sys] -to [get_clocks scan_clk]
# Unrelated pulses: no hold relation between them.
set_false_path -hold -from [get_clocks clk_sys] -to [get_clocks scan_clk]
# As clk_sys to scan_clk, in the other direction.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_sys]
# Unrelated pulses: no hold relation between them.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_sys]

# RESETS
# With test_mode high the reset synchronizers pass the ports straight to every
# register. The tester holds them inactive around the pulses. The bound is one
# clk_ch period, as in functional mode.
set_max_delay 12.195 -ignore_clock_latency -from [get_ports rst_ch_n]
# Asynchronous input: no hold relation to any clock.
set_false_path -hold -from [get_ports rst_ch_n]
# As rst_ch_n, for the clk_sys and clk_axi registers.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports rst_sys_n]
# Asynchronous input: no hold relation to any clock.
set_false_path -hold -from [get_ports rst_sys_n]

# TEST PORTS
# Static during a pattern. Picks whether u_occ_ch pulses, bounded at one
# clk_ch period.
set_max_delay 12.195 -ignore_clock_latency -from [get_ports test_capture_ch]
# Static input: no hold relation to any clock.
set_false_path -hold -from [get_ports test_capture_ch]
# As test_capture_ch, for u_occ_sys.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports test_capture_sys]
# Static input: no hold relation to any clock.
set_false_path -hold -from [get_ports test_capture_sys]

# SCAN PORTS
# The tester holds the chain inputs while the capture pulses run.
set_case_analysis 0 [get_ports {scan_in[*]}]
# The chain outputs are strobed only while shifting. Here they follow
# registers that take capture pulses, bounded at half a scan_clk period.
set_max_delay 20.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# Unstrobed outputs: no hold relation to any clock.
set_false_path -hold -to [get_ports {scan_out[*]}]
