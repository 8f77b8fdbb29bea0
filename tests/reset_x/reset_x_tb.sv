`timescale 1ns / 1ps

// Four-state start of the whole block: every register and memory unknown, then both resets.
module reset_x_tb;

  // CLOCKS
  localparam real CH_HALF = 6.097;
  localparam real SYS_HALF = 6.25;
  localparam real RUN_AFTER_RESET = 12000.0;  // init sweep, pipeline and one frame of capture words
  localparam int  FRAME_LENGTH = 1932;

  logic clk_ch = 1'b0;
  logic clk_sys = 1'b0;
  logic clk_axi = 1'b0;

  initial begin
    #3.3;
    forever begin
      #(CH_HALF) clk_ch = ~clk_ch;
    end
  end

  always #(SYS_HALF) clk_sys = ~clk_sys;

  always @(posedge clk_sys) begin
    clk_axi <= ~clk_axi;
  end

  // PORTS
  logic        rst_ch_n = 1'b1;
  logic        rst_sys_n = 1'b1;
  logic [7:0]  adc_sample = 8'h00;
  logic        adc_gate = 1'b1;
  logic        adc_frame = 1'b0;
  logic        dec_bit;
  logic        dec_gate;
  logic        dec_frame;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        irq;
  logic [7:0]  scan_out;

  eq_detector dut (
    .clk_ch           (clk_ch),
    .rst_ch_n         (rst_ch_n),
    .adc_sample       (adc_sample),
    .adc_gate         (adc_gate),
    .adc_frame        (adc_frame),
    .dec_bit          (dec_bit),
    .dec_gate         (dec_gate),
    .dec_frame        (dec_frame),
    .clk_sys          (clk_sys),
    .clk_axi          (clk_axi),
    .rst_sys_n        (rst_sys_n),
    .s_axi_awaddr     (16'h0000),
    .s_axi_awprot     (3'b000),
    .s_axi_awvalid    (1'b0),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (32'h0000_0000),
    .s_axi_wstrb      (4'b1111),
    .s_axi_wvalid     (1'b0),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (1'b1),
    .s_axi_araddr     (16'h0000),
    .s_axi_arprot     (3'b000),
    .s_axi_arvalid    (1'b0),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (1'b1),
    .irq              (irq),
    .scan_clk         (1'b0),
    .test_mode        (1'b0),
    .test_capture_ch  (1'b0),
    .test_capture_sys (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'h00),
    .scan_out         (scan_out)
  );

  // SAMPLES
  // A 15-bit LFSR picks the NRZ bits, and no run is shorter than two bits, so
  // the detector sees data of the kind it expects.
  logic [14:0] lfsr = 15'h1ACE;
  logic        nrz = 1'b0;
  int          run_length = 0;
  int          sample_count = 0;

  always @(posedge clk_ch) begin
    lfsr <= {lfsr[13:0], lfsr[14] ^ lfsr[13]};
    if (run_length >= 2 && lfsr[0] != nrz) begin
      nrz <= lfsr[0];
      run_length <= 1;
    end else begin
      run_length <= run_length + 1;
    end
    adc_sample <= nrz ? 8'sd60 : -8'sd60;
    adc_frame <= (sample_count % FRAME_LENGTH) == 0;
    sample_count <= sample_count + 1;
  end

  // CHECKS
  logic checking = 1'b0;
  int   samples = 0;
  int   unknowns = 0;

  task automatic check(input string name, input logic [63:0] value);
    samples++;
    if ((^value) === 1'bx) begin
      unknowns++;
      $display("ERROR at %0.3f ns: %0s is unknown", $realtime, name);
    end
  endtask

  // A read-write port's address and write control must be known whenever it is
  // enabled. An unknown read address only returns data that nothing may use yet.
  task automatic check_port(input string name, input logic enable, input logic write, input logic [8:0] address);
    check({name, " enable"}, enable);
    if (enable === 1'b1) begin
      check({name, " write"}, write);
      check({name, " address"}, address);
    end
  endtask

  task automatic check_read_port(input string name, input logic enable);
    check({name, " enable"}, enable);
  endtask

  wire clk_ch_tree_probe = dut.clk_ch_tree;
  wire clk_sys_tree_probe = dut.clk_sys_tree;
  wire clk_axi_tree_probe = dut.clk_axi_tree;

  always @(clk_ch_tree_probe or clk_sys_tree_probe or clk_axi_tree_probe) begin
    if (checking) begin
      check("clk_ch_tree", clk_ch_tree_probe);
      check("clk_sys_tree", clk_sys_tree_probe);
      check("clk_axi_tree", clk_axi_tree_probe);
    end
  end

  always @(negedge clk_ch) begin
    if (checking) begin
      check("dec_bit", dec_bit);
      check("dec_gate", dec_gate);
      check("dec_frame", dec_frame);
      check("rst_ch_sync_n", dut.rst_ch_sync_n);
      check("u_occ_ch.clock_select", dut.u_occ_ch.clock_select);
      check("u_occ_ch.gate_enable", dut.u_occ_ch.gate_enable);
      check("u_occ_ch.pulse_start", dut.u_occ_ch.pulse_start);
      check("u_occ_ch.pulse_hold", dut.u_occ_ch.pulse_hold);
      check("scan_enable_ch", dut.scan_enable_ch);
      check("init_done", dut.init_done);
      check("active_table", dut.active_table);
      check("sweep_busy", dut.sweep_busy);
      check("copy_busy", dut.copy_busy);
      check("swap_pending", dut.swap_pending);
      check("channel_memory_test", dut.channel_memory_test);
      check("frame_count", dut.frame_count);
      check("skipped_frames", dut.skipped_frames);
      check("frame_start", dut.frame_start);
      check("sample_odd", dut.sample_odd);
      check("trimmed_gate", dut.trimmed_gate);
      check("trimmed_frame", dut.trimmed_frame);
      check("eq_gate", dut.eq_gate);
      check("eq_frame", dut.eq_frame);
      check("decision_gate", dut.decision_gate);
      check("decision_frame", dut.decision_frame);
      check("dec_gate_next", dut.dec_gate_next);
      check("dec_frame_next", dut.dec_frame_next);
      check("eq_adapt_enable", dut.eq_adapt_enable);
      check("level_adapt_enable", dut.level_adapt_enable);
      check("table_adapt_enable", dut.table_adapt_enable);
      check("correction_enable", dut.correction_enable);
      check("swap_request", dut.swap_request);
      check("eq_step", dut.eq_step);
      check("level_step", dut.level_step);
      check("table_step", dut.table_step);
      check("trim_offset", dut.trim_offset);
      check("trim_gain", dut.trim_gain);
      check("linear_write", dut.linear_write);
      check("quad_write", dut.quad_write);
      check("level_write", dut.level_write);
      check("table_request", dut.table_request);
      check("table_done", dut.table_done);
      check("table_error", dut.table_error);
      if (dut.table_request === 1'b1) begin
        check("table_write", dut.table_write);
        check("table_row", dut.table_row);
      end
      check_read_port("u_corr_table_0 R", dut.loop_table_read_0);
      check_read_port("u_corr_table_1 R", dut.loop_table_read_1);
      check_port("u_corr_table_0 RW", dut.corr_rw_enable_0, dut.corr_rw_write, dut.corr_rw_address);
      check_port("u_corr_table_1 RW", dut.corr_rw_enable_1, dut.corr_rw_write, dut.corr_rw_address);
      check_read_port("u_error_acc_0 R", dut.acc_r_enable_0);
      check_read_port("u_error_acc_1 R", dut.acc_r_enable_1);
      check_port("u_error_acc_0 RW", dut.acc_rw_enable_0, dut.acc_rw_write_0, dut.acc_rw_address_0);
      check_port("u_error_acc_1 RW", dut.acc_rw_enable_1, dut.acc_rw_write_1, dut.acc_rw_address_1);
    end
  end

  always @(negedge clk_sys) begin
    if (checking) begin
      check("rst_sys_sync_n", dut.rst_sys_sync_n);
      check("u_occ_sys.clock_select", dut.u_occ_sys.clock_select);
      check("u_occ_sys.gate_enable", dut.u_occ_sys.gate_enable);
      check("u_occ_sys.pulse_start", dut.u_occ_sys.pulse_start);
      check("u_occ_sys.pulse_hold", dut.u_occ_sys.pulse_hold);
      check("scan_enable_sys", dut.scan_enable_sys);
      check_port("u_capture_0 RW", dut.capture_rw_enable_0, dut.capture_rw_write_0, dut.capture_rw_address);
      check_port("u_capture_1 RW", dut.capture_rw_enable_1, dut.capture_rw_write_1, dut.capture_rw_address);
      check_read_port("u_capture_0 R", dut.capture_r_enable_0);
      check_read_port("u_capture_1 R", dut.capture_r_enable_1);
      check_port("u_histogram RW", dut.histogram_rw_enable, dut.histogram_rw_write, {1'b0, dut.histogram_rw_address});
      check_read_port("u_histogram R", dut.histogram_r_enable);
    end
  end

  always @(negedge clk_axi) begin
    if (checking) begin
      check("rst_axi_sync_n", dut.rst_axi_sync_n);
      check("u_test_mux_axi.clock_select", dut.u_test_mux_axi.clock_select);
      check("u_test_mux_axi.gate_enable", dut.u_test_mux_axi.gate_enable);
      check("scan_enable_axi", dut.scan_enable_axi);
      check("system_memory_test", dut.u_host_interface.system_memory_test);
      check("s_axi_awready", s_axi_awready);
      check("s_axi_wready", s_axi_wready);
      check("s_axi_bresp", s_axi_bresp);
      check("s_axi_bvalid", s_axi_bvalid);
      check("s_axi_arready", s_axi_arready);
      check("s_axi_rdata", s_axi_rdata);
      check("s_axi_rresp", s_axi_rresp);
      check("s_axi_rvalid", s_axi_rvalid);
      check("irq", irq);
      check("scan_out", scan_out);
    end
  end

  // SEQUENCE
  // Both resets fall together at an odd phase of every clock and stay low for
  // their minimum lengths (+rst_ch_ns, +rst_sys_ns), so checks start as soon as
  // the asynchronous assertion has acted.
  real rst_ch_ns = 37.5;
  real rst_sys_ns = 75.0;

  initial begin
    if (!$value$plusargs("rst_ch_ns=%f", rst_ch_ns)) begin
      rst_ch_ns = 37.5;
    end
    if (!$value$plusargs("rst_sys_ns=%f", rst_sys_ns)) begin
      rst_sys_ns = 75.0;
    end

    #107.3;
    rst_ch_n = 1'b0;
    rst_sys_n = 1'b0;
    #0.5;
    checking = 1'b1;
    fork
      begin
        #(rst_ch_ns - 0.5);
        rst_ch_n = 1'b1;
      end
      begin
        #(rst_sys_ns - 0.5);
        rst_sys_n = 1'b1;
      end
    join
    #(RUN_AFTER_RESET);

    $display("resets of %0.1f ns (rst_ch_n) and %0.1f ns (rst_sys_n), %0d samples, %0d unknown",
             rst_ch_ns, rst_sys_ns, samples, unknowns);
    if (dut.init_done !== 1'b1) begin
      $display("ERROR: init_done is not set at the end");
      unknowns++;
    end
    if (unknowns == 0 && samples > 0) begin
      $display("RESET_X PASS");
    end else begin
      $display("RESET_X FAIL");
    end
    $finish;
  end

endmodule
