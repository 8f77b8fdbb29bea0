# MODE
# The SoC holds both test inputs low in functional operation.
set_case_analysis 0 [get_ports test_mode]
# The SoC may leave scan_en at either value. Every scan enable is gated by
# its domain's clock select, so 0 gives the same timing.
set_case_analysis 0 [get_ports scan_en]

# Each clock mux takes its functional input while its select flop, reset to 0,
# stays low. The select is a flop output, so the port constants above do not
# reach it.
set_case_analysis 0 [get_pins {u_occ_ch.clock_select*/Q}]
# As u_occ_ch, for the clk_sys tree.
set_case_analysis 0 [get_pins {u_occ_sys.clock_select*/Q}]
# As u_occ_ch, for the clk_axi tree.
set_case_analysis 0 [get_pins {u_test_mux_axi.clock_select*/Q}]

source /opt/signoff/sdc.tcl

# CLK_CH: ADC AND DECISION PORTS
set adc_inputs [get_ports {adc_sample[*] adc_gate adc_frame}]
set dec_outputs [get_ports {dec_bit dec_gate dec_frame}]
set outside [at_mean_arrival clk_ch]
set_input_delay  {*}$outside -max 4.4 $adc_inputs
set_input_delay  {*}$outside -min 0.4 $adc_inputs
set_output_delay {*}$outside -max 5.0 $dec_outputs
set_output_delay {*}$outside -min 0.0 $dec_outputs

# CLK_AXI: AXI4-LITE AND INTERRUPT
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
                           s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
                            s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]
set outside [at_mean_arrival clk_axi]
set_input_delay  {*}$outside -max 12.5 $axi_inputs
set_input_delay  {*}$outside -min 0.0  $axi_inputs
set_output_delay {*}$outside -max 12.5 $axi_outputs
set_output_delay {*}$outside -min 0.0  $axi_outputs

# CLK_CH TO CLK_SYS AND CLK_AXI
# Every such path ends in the capture FIFO, the register bridge or a plain
# synchronizer. One clk_ch period keeps the bits of a Gray pointer or toggle
# within one receiving cycle; held data is read three cycles later.
set_max_delay 12.195 -ignore_clock_latency -from [get_clocks clk_ch] -to [get_clocks {clk_sys clk_axi}]
# Unrelated clocks: no hold relation exists across the crossing.
set_false_path -hold -from [get_clocks clk_ch] -to [get_clocks {clk_sys clk_axi}]

# CLK_SYS AND CLK_AXI TO CLK_CH
# The FIFO read pointer, the bridge request and the reset flush return through
# synchronizers, bounded as in the other direction.
set_max_delay 12.195 -ignore_clock_latency -from [get_clocks {clk_sys clk_axi}] -to [get_clocks clk_ch]
# Unrelated clocks: no hold relation exists across the crossing.
set_false_path -hold -from [get_clocks {clk_sys clk_axi}] -to [get_clocks clk_ch]

# RESETS
# rst_ch_n is asserted at any time and released through u_reset_ch. The bound
# holds the port to the controller and synchronizer flops within one period.
set_max_delay 12.195 -ignore_clock_latency -from [get_ports rst_ch_n]
# Asynchronous input: no hold relation to any clock.
set_false_path -hold -from [get_ports rst_ch_n]
# rst_sys_n feeds u_occ_sys, u_test_mux_axi and two synchronizers, as rst_ch_n.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports rst_sys_n]
# Asynchronous input: no hold relation to any clock.
set_false_path -hold -from [get_ports rst_sys_n]

# TEST PORTS
# test_capture_ch is static during a pattern and unused in functional mode. It
# reaches only the u_occ_ch pulse logic, bounded at one clk_ch period.
set_max_delay 12.195 -ignore_clock_latency -from [get_ports test_capture_ch]
# Static input: no hold relation to any clock.
set_false_path -hold -from [get_ports test_capture_ch]
# As test_capture_ch, for u_occ_sys.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports test_capture_sys]
# Static input: no hold relation to any clock.
set_false_path -hold -from [get_ports test_capture_sys]

# SCAN PORTS
# The SoC holds the chain inputs low outside test.
set_case_analysis 0 [get_ports {scan_in[*]}]
# The chain outputs follow functional registers here and nothing reads them.
# They are bounded at half a scan_clk period, as in shift.
set_max_delay 20.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# Unread outputs: no hold relation to any clock.
set_false_path -hold -to [get_ports {scan_out[*]}]
