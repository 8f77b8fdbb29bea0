related_clocks = [["clk_axi", "clk_sys"]]

# CAPTURE FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_host_interface.u_capture_fifo.write_gray", "u_host_interface.u_capture_fifo.write_binary[3]",
        "u_host_interface.u_capture_fifo.read_gray", "u_host_interface.u_capture_fifo.read_binary[3]"]
stages = 3
reason = "Gray-coded FIFO pointers, of which one bit changes at a push or a pop. The top Gray bit equals the top binary bit, and synthesis keeps it as write_binary[3] and read_binary[3]. Three stages let the two-stage flush from the other side's reset arrive before a pointer that the reset has cleared."

[[crossing]]
scheme = "reset"
from = ["u_host_interface.u_capture_fifo.write_running", "u_host_interface.u_capture_fifo.read_running",
        "u_host_interface.u_register_bridge.host_running"]
stages = 2
reason = "These flags are cleared by their own side's reset and set at the first clock edge after its release. A plain two-stage synchronizer carries each one to the other side of the FIFO or the bridge, which then clears its pointer or toggles synchronously."

[[crossing]]
scheme = "qualified"
from = ["u_host_interface.u_capture_fifo.storage"]
to = ["u_host_interface.u_capture_fifo.word"]
reason = "FIFO words. A word is loaded into the clk_sys register only at a pop, after the synchronized write pointer has passed its slot, and the write side cannot overwrite the slot until the synchronized read pointer has moved on."

# REGISTER BRIDGE
[[crossing]]
scheme = "synchroniser"
from = ["u_host_interface.u_register_bridge.request_toggle", "u_host_interface.u_register_bridge.ack_toggle"]
stages = 3
reason = "Request and acknowledge toggles, each changing once per access. They take three stages so that the two-stage flush and ready paths arrive first after either reset."

[[crossing]]
scheme = "synchroniser"
from = ["u_host_interface.u_register_bridge.channel_ready"]
stages = 2
reason = "Level that rises when the init sweep has ended and falls with rst_ch_n. On clk_axi it is read as CHANNEL_STATUS.READY and ends any access that the channel side has lost to a reset."

[[crossing]]
scheme = "qualified"
from = ["u_host_interface.u_axi_slave.access_write", "u_host_interface.u_axi_slave.access_word",
        "u_host_interface.u_axi_slave.access_wdata"]
to = ["u_host_interface.u_register_bridge.channel_write", "u_host_interface.u_register_bridge.channel_word",
      "u_host_interface.u_register_bridge.channel_wdata"]
reason = "Access held by the AXI slave. The channel side loads it when the synchronized request toggle differs from the last one seen, and the slave starts no other access before the acknowledge toggle or the loss of channel_ready has come back. Write data is held from the W handshake until the write response has been taken, and channel_wdata loads only for a write, so it never samples the next write's data while a read crosses."

[[crossing]]
scheme = "qualified"
from = ["u_host_interface.u_channel_registers.rdata", "u_host_interface.u_channel_registers.error"]
to = ["u_host_interface.u_axi_slave.s_axi_rdata", "u_host_interface.u_axi_slave.s_axi_rresp",
      "u_host_interface.u_axi_slave.s_axi_bresp"]
reason = "Answer held by the channel registers. rdata and error are loaded one cycle before the acknowledge toggle turns and change only at the next request, and the AXI slave takes them when the synchronized acknowledge matches its request. When channel_ready has been lost the slave answers SLVERR with zero data and ignores both. With the channel reset ECO neither has a reset, so rst_ch_n does not change them while the slave takes them. In release 1.1 rst_ch_n sets error asynchronously."

# RESETS IN FUNCTIONAL MODE
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_ch_n", "rst_sys_n"]
to = ["u_occ_ch.clock_select", "u_occ_ch.gate_enable", "u_occ_ch.pulse_start", "u_occ_ch.pulse_hold",
      "u_occ_sys.clock_select", "u_occ_sys.gate_enable", "u_occ_sys.pulse_start", "u_occ_sys.pulse_hold",
      "u_test_mux_axi.clock_select", "u_test_mux_axi.gate_enable"]
reason = "The controllers' sequencer flip-flops run on the raw clock and take the raw reset so that the clock trees run while the domains are in reset. With test_mode low each flip-flop's next state equals its reset value, so neither edge of the reset changes one."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_ch_n", "rst_sys_n"]
stages = 2
reason = "Asserted asynchronously and released through the two-stage chains of u_reset_ch, u_reset_sys and u_reset_axi. The raw resets also clear the controllers' test_mode and scan_en synchronizers, whose inputs are low in functional mode."

# TEST MODES
[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_ch_n", "rst_sys_n"]
reason = "With test_mode high the reset synchronizers pass the ports straight to every asynchronous clear, as ATPG requires. The tester holds both resets high throughout test mode."

[[crossing]]
scheme = "static"
modes = ["shift"]
from = ["adc_*", "s_axi_*", "test_capture_*"]
reason = "Shift leaves scan_en free, so the search takes it as 0 and follows the functional paths on scan_clk. The tester holds the functional inputs and the capture selects steady while the chains shift, and with scan_en high no flop loads them."

[[crossing]]
scheme = "static"
modes = ["capture"]
from = ["s_axi_*"]
reason = "The AXI registers capture on scan_clk in this mode, and the tester holds the AXI inputs steady through each capture pattern."

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["u_host_interface.u_axi_slave.*", "u_host_interface.u_register_file.*",
        "u_host_interface.u_capture_buffer.*", "u_host_interface.u_metric_histogram.*",
        "u_host_interface.u_system_memory_test.*", "u_capture_0.*", "u_capture_1.*", "u_histogram.*"]
to = ["u_host_interface.u_axi_slave.*", "u_host_interface.u_register_file.*",
      "u_host_interface.u_capture_buffer.*", "u_host_interface.u_metric_histogram.*",
      "u_host_interface.u_system_memory_test.*", "u_capture_0.*", "u_capture_1.*", "u_histogram.*"]
reason = "Functional clk_axi to clk_sys paths, timed synchronously in functional mode. In capture the clk_axi registers move to scan_clk, and only one of scan_clk and clk_sys pulses in a pattern, so the launching register holds its scanned value while the other domain captures."

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "The slave ignores AXI protection attributes and treats every access alike."

[[allow]]
what = "unread_input"
names = ["s_axi_wstrb"]
reason = "Every write is a full word, so the byte strobes are ignored."

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[1]", "s_axi_awaddr[0]", "s_axi_araddr[1]", "s_axi_araddr[0]"]
reason = "Registers and buffer rows are whole words, so address bits 1:0 are ignored."
