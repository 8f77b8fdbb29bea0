// Adaptive Volterra equalizer, pattern correction and 10-state Viterbi detector.
module eq_detector #(
  parameter int LINEAR_TAPS = 11
) (
  // WEST: CHANNEL
  input  logic        clk_ch,
  input  logic        rst_ch_n,
  input  logic [7:0]  adc_sample,
  input  logic        adc_gate,
  input  logic        adc_frame,

  // EAST: DECISIONS
  output logic        dec_bit,
  output logic        dec_gate,
  output logic        dec_frame,

  // SOUTH: SYSTEM AND AXI4-LITE
  input  logic        clk_sys,
  input  logic        clk_axi,
  input  logic        rst_sys_n,
  input  logic [15:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  // NORTH: TEST
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        test_capture_ch,
  input  logic        test_capture_sys,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // CLOCKS
  logic clk_ch_tree;
  logic clk_sys_tree;
  logic clk_axi_tree;

  // The flow connects every scan flop to its domain's enable when it stitches the
  // chains. Until then nothing loads these nets, so synthesis must keep them.
  (* keep *) logic scan_enable_ch;
  (* keep *) logic scan_enable_sys;
  (* keep *) logic scan_enable_axi;

  clock_controller u_occ_ch (
    .clk_func     (clk_ch),
    .scan_clk     (scan_clk),
    .rst_n        (rst_ch_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .test_capture (test_capture_ch),
    .clk_out      (clk_ch_tree),
    .scan_enable  (scan_enable_ch)
  );

  clock_controller u_occ_sys (
    .clk_func     (clk_sys),
    .scan_clk     (scan_clk),
    .rst_n        (rst_sys_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .test_capture (test_capture_sys),
    .clk_out      (clk_sys_tree),
    .scan_enable  (scan_enable_sys)
  );

  test_clock_mux u_test_mux_axi (
    .clk_func    (clk_axi),
    .scan_clk    (scan_clk),
    .rst_n       (rst_sys_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .clk_out     (clk_axi_tree),
    .scan_enable (scan_enable_axi)
  );

  // RESETS
  logic rst_ch_sync_n;
  logic rst_sys_sync_n;
  logic rst_axi_sync_n;

  reset_synchronizer u_reset_ch (
    .clk       (clk_ch_tree),
    .rst_in_n  (rst_ch_n),
    .test_mode (test_mode),
    .rst_out_n (rst_ch_sync_n)
  );

  reset_synchronizer u_reset_sys (
    .clk       (clk_sys_tree),
    .rst_in_n  (rst_sys_n),
    .test_mode (test_mode),
    .rst_out_n (rst_sys_sync_n)
  );

  reset_synchronizer u_reset_axi (
    .clk       (clk_axi_tree),
    .rst_in_n  (rst_sys_n),
    .test_mode (test_mode),
    .rst_out_n (rst_axi_sync_n)
  );

  // CHANNEL CONTROL
  logic        eq_adapt_enable;
  logic        level_adapt_enable;
  logic        table_adapt_enable;
  logic        correction_enable;
  logic        swap_request;
  logic [7:0]  trim_offset;
  logic [7:0]  trim_gain;
  logic [2:0]  eq_step;
  logic [2:0]  level_step;
  logic [2:0]  table_step;
  logic        linear_write;
  logic        quad_write;
  logic        level_write;
  logic [4:0]  coef_index;
  logic [9:0]  coef_wdata;
  logic        table_request;
  logic        table_write;
  logic        table_test;
  logic        table_r_port;
  logic [1:0]  table_macro;
  logic [8:0]  table_row;
  logic [31:0] table_wdata;
  logic        table_done;
  logic        table_error;
  logic [31:0] table_rdata;
  logic        channel_memory_test;
  logic        channel_memory_test_end;

  // CHANNEL STATUS
  logic        init_done;
  logic        active_table;
  logic        sweep_busy;
  logic        copy_busy;
  logic        table_busy;
  logic        swap_pending;
  logic [31:0] frame_count;
  logic [15:0] skipped_frames;
  logic        frame_start;
  logic        sample_odd;

  // EQUALIZER
  logic [7:0]                  trimmed_sample;
  logic                        trimmed_gate;
  logic                        trimmed_frame;
  logic [LINEAR_TAPS*10-1:0]   linear_coef;
  logic [6*8-1:0]              quad_coef;
  logic [9:0]                  eq_sample;
  logic                        eq_gate;
  logic                        eq_frame;

  input_trim u_input_trim (
    .clk          (clk_ch_tree),
    .rst_n        (rst_ch_sync_n),
    .adc_sample   (adc_sample),
    .adc_gate     (adc_gate),
    .adc_frame    (adc_frame),
    .offset       (trim_offset),
    .gain         (trim_gain),
    .sample       (trimmed_sample),
    .sample_gate  (trimmed_gate),
    .sample_frame (trimmed_frame)
  );

  volterra_eq #(
    .LINEAR_TAPS (LINEAR_TAPS)
  ) u_volterra_eq (
    .clk          (clk_ch_tree),
    .rst_n        (rst_ch_sync_n),
    .sample       (trimmed_sample),
    .sample_gate  (trimmed_gate),
    .sample_frame (trimmed_frame),
    .linear_coef  (linear_coef),
    .quad_coef    (quad_coef),
    .eq_sample    (eq_sample),
    .eq_gate      (eq_gate),
    .eq_frame     (eq_frame)
  );

  // DECISION STAGE RECORD
  logic        decision_gate;
  logic        decision_frame;
  logic [8:0]  decision_index;
  logic [10:0] decision_error;
  logic [9:0]  decision_sample;
  logic [7:0]  decision_metric_diff;

  eq_adapt #(
    .LINEAR_TAPS (LINEAR_TAPS)
  ) u_eq_adapt (
    .clk            (clk_ch_tree),
    .rst_n          (rst_ch_sync_n),
    .sample         (trimmed_sample),
    .adapt_enable   (eq_adapt_enable),
    .step           (eq_step),
    .decision_gate  (decision_gate),
    .decision_error (decision_error),
    .linear_write   (linear_write),
    .quad_write     (quad_write),
    .coef_index     (coef_index),
    .coef_wdata     (coef_wdata),
    .linear_coef    (linear_coef),
    .quad_coef      (quad_coef)
  );

  // DETECTOR LOOP
  logic [16*10-1:0] branch_levels;
  logic [8:0]       loop_table_address;
  logic             loop_table_read_0;
  logic             loop_table_read_1;
  logic [31:0]      corr_r_rdata_0;
  logic [31:0]      corr_r_rdata_1;
  logic             test_table_read_0;
  logic             test_table_read_1;
  logic [31:0]      table_word;
  logic             dec_bit_next;
  logic             dec_gate_next;
  logic             dec_frame_next;

  detector_loop u_detector_loop (
    .clk                  (clk_ch_tree),
    .rst_n                (rst_ch_sync_n),
    .eq_sample            (eq_sample),
    .eq_gate              (eq_gate),
    .eq_frame             (eq_frame),
    .correction_enable    (correction_enable),
    .init_done            (init_done),
    .level_adapt_enable   (level_adapt_enable),
    .level_step           (level_step),
    .level_write          (level_write),
    .level_index          (coef_index[3:0]),
    .level_wdata          (coef_wdata),
    .branch_levels        (branch_levels),
    .active_table         (active_table),
    .table_address        (loop_table_address),
    .table_read_0         (loop_table_read_0),
    .table_read_1         (loop_table_read_1),
    .table_rdata_0        (corr_r_rdata_0),
    .table_rdata_1        (corr_r_rdata_1),
    .memory_test          (channel_memory_test),
    .test_row             (table_row),
    .test_read_0          (test_table_read_0),
    .test_read_1          (test_table_read_1),
    .table_word           (table_word),
    .dec_bit              (dec_bit_next),
    .dec_gate             (dec_gate_next),
    .dec_frame            (dec_frame_next),
    .decision_gate        (decision_gate),
    .decision_frame       (decision_frame),
    .decision_index       (decision_index),
    .decision_error       (decision_error),
    .decision_sample      (decision_sample),
    .decision_metric_diff (decision_metric_diff)
  );

  // OUTPUT PORT REGISTERS
  always_ff @(posedge clk_ch_tree or negedge rst_ch_sync_n) begin
    if (!rst_ch_sync_n) begin
      dec_bit   <= 1'b0;
      dec_gate  <= 1'b0;
      dec_frame <= 1'b0;
    end else begin
      dec_bit   <= dec_bit_next;
      dec_gate  <= dec_gate_next;
      dec_frame <= dec_frame_next;
    end
  end

  // TABLE ADAPTATION
  logic        corr_rw_enable_0;
  logic        corr_rw_enable_1;
  logic        corr_rw_write;
  logic [8:0]  corr_rw_address;
  logic [31:0] corr_rw_wdata;
  logic [31:0] corr_rw_rdata_0;
  logic [31:0] corr_rw_rdata_1;
  logic        acc_r_enable_0;
  logic        acc_r_enable_1;
  logic [8:0]  acc_r_address_0;
  logic [8:0]  acc_r_address_1;
  logic [31:0] acc_r_rdata_0;
  logic [31:0] acc_r_rdata_1;
  logic        acc_rw_enable_0;
  logic        acc_rw_enable_1;
  logic [8:0]  acc_rw_address_0;
  logic [8:0]  acc_rw_address_1;
  logic        acc_rw_write_0;
  logic        acc_rw_write_1;
  logic [31:0] acc_rw_wdata_0;
  logic [31:0] acc_rw_wdata_1;
  logic [31:0] acc_rw_rdata_0;
  logic [31:0] acc_rw_rdata_1;

  table_adapt u_table_adapt (
    .clk               (clk_ch_tree),
    .rst_n             (rst_ch_sync_n),
    .adapt_enable      (table_adapt_enable),
    .table_step        (table_step),
    .swap_request      (swap_request),
    .swap_pending      (swap_pending),
    .decision_gate     (decision_gate),
    .decision_frame    (decision_frame),
    .decision_index    (decision_index),
    .decision_error    (decision_error),
    .frame_start       (frame_start),
    .sample_odd        (sample_odd),
    .init_done         (init_done),
    .active_table      (active_table),
    .sweep_busy        (sweep_busy),
    .copy_busy         (copy_busy),
    .table_busy        (table_busy),
    .frame_count       (frame_count),
    .skipped_frames    (skipped_frames),
    .memory_test       (channel_memory_test),
    .memory_test_end   (channel_memory_test_end),
    .host_request      (table_request),
    .host_write        (table_write),
    .host_test         (table_test),
    .host_r_port       (table_r_port),
    .host_macro        (table_macro),
    .host_row          (table_row),
    .host_wdata        (table_wdata),
    .host_done         (table_done),
    .host_error        (table_error),
    .host_rdata        (table_rdata),
    .test_table_read_0 (test_table_read_0),
    .test_table_read_1 (test_table_read_1),
    .table_word        (table_word),
    .corr_rw_enable_0  (corr_rw_enable_0),
    .corr_rw_enable_1  (corr_rw_enable_1),
    .corr_rw_write     (corr_rw_write),
    .corr_rw_address   (corr_rw_address),
    .corr_rw_wdata     (corr_rw_wdata),
    .corr_rw_rdata_0   (corr_rw_rdata_0),
    .corr_rw_rdata_1   (corr_rw_rdata_1),
    .acc_r_enable_0    (acc_r_enable_0),
    .acc_r_enable_1    (acc_r_enable_1),
    .acc_r_address_0   (acc_r_address_0),
    .acc_r_address_1   (acc_r_address_1),
    .acc_r_rdata_0     (acc_r_rdata_0),
    .acc_r_rdata_1     (acc_r_rdata_1),
    .acc_rw_enable_0   (acc_rw_enable_0),
    .acc_rw_enable_1   (acc_rw_enable_1),
    .acc_rw_address_0  (acc_rw_address_0),
    .acc_rw_address_1  (acc_rw_address_1),
    .acc_rw_write_0    (acc_rw_write_0),
    .acc_rw_write_1    (acc_rw_write_1),
    .acc_rw_wdata_0    (acc_rw_wdata_0),
    .acc_rw_wdata_1    (acc_rw_wdata_1),
    .acc_rw_rdata_0    (acc_rw_rdata_0),
    .acc_rw_rdata_1    (acc_rw_rdata_1)
  );

  // CORRECTION TABLES
  sram_512x32 u_corr_table_0 (
    .clk        (clk_ch_tree),
    .rw_enable  (corr_rw_enable_0),
    .rw_write   (corr_rw_write),
    .rw_address (corr_rw_address),
    .rw_wdata   (corr_rw_wdata),
    .rw_rdata   (corr_rw_rdata_0),
    .r_enable   (loop_table_read_0),
    .r_address  (loop_table_address),
    .r_rdata    (corr_r_rdata_0)
  );

  sram_512x32 u_corr_table_1 (
    .clk        (clk_ch_tree),
    .rw_enable  (corr_rw_enable_1),
    .rw_write   (corr_rw_write),
    .rw_address (corr_rw_address),
    .rw_wdata   (corr_rw_wdata),
    .rw_rdata   (corr_rw_rdata_1),
    .r_enable   (loop_table_read_1),
    .r_address  (loop_table_address),
    .r_rdata    (corr_r_rdata_1)
  );

  // ERROR ACCUMULATORS
  // Outside memory test an accumulator only writes on RW and reads on R.
  sram_512x32 u_error_acc_0 (
    .clk        (clk_ch_tree),
    .rw_enable  (acc_rw_enable_0),
    .rw_write   (acc_rw_write_0),
    .rw_address (acc_rw_address_0),
    .rw_wdata   (acc_rw_wdata_0),
    .rw_rdata   (acc_rw_rdata_0),
    .r_enable   (acc_r_enable_0),
    .r_address  (acc_r_address_0),
    .r_rdata    (acc_r_rdata_0)
  );

  sram_512x32 u_error_acc_1 (
    .clk        (clk_ch_tree),
    .rw_enable  (acc_rw_enable_1),
    .rw_write   (acc_rw_write_1),
    .rw_address (acc_rw_address_1),
    .rw_wdata   (acc_rw_wdata_1),
    .rw_rdata   (acc_rw_rdata_1),
    .r_enable   (acc_r_enable_1),
    .r_address  (acc_r_address_1),
    .r_rdata    (acc_r_rdata_1)
  );

  // HOST INTERFACE, CAPTURE AND HISTOGRAM
  logic        capture_rw_enable_0;
  logic        capture_rw_enable_1;
  logic        capture_rw_write_0;
  logic        capture_rw_write_1;
  logic [8:0]  capture_rw_address;
  logic [31:0] capture_wdata_0;
  logic [31:0] capture_wdata_1;
  logic        capture_r_enable_0;
  logic        capture_r_enable_1;
  logic [8:0]  capture_r_address;
  logic [31:0] capture_r_rdata_0;
  logic [31:0] capture_r_rdata_1;
  logic [31:0] capture_rw_rdata_0;
  logic [31:0] capture_rw_rdata_1;
  logic        histogram_rw_enable;
  logic        histogram_rw_write;
  logic [7:0]  histogram_rw_address;
  logic [31:0] histogram_wdata;
  logic [31:0] histogram_rw_rdata;
  logic        histogram_r_enable;
  logic [7:0]  histogram_r_address;
  logic [31:0] histogram_r_rdata;

  host_interface #(
    .LINEAR_TAPS (LINEAR_TAPS)
  ) u_host_interface (
    .clk_ch                  (clk_ch_tree),
    .rst_ch_n                (rst_ch_sync_n),
    .clk_sys                 (clk_sys_tree),
    .rst_sys_n               (rst_sys_sync_n),
    .clk_axi                 (clk_axi_tree),
    .rst_axi_n               (rst_axi_sync_n),
    .s_axi_awaddr            (s_axi_awaddr),
    .s_axi_awprot            (s_axi_awprot),
    .s_axi_awvalid           (s_axi_awvalid),
    .s_axi_awready           (s_axi_awready),
    .s_axi_wdata             (s_axi_wdata),
    .s_axi_wstrb             (s_axi_wstrb),
    .s_axi_wvalid            (s_axi_wvalid),
    .s_axi_wready            (s_axi_wready),
    .s_axi_bresp             (s_axi_bresp),
    .s_axi_bvalid            (s_axi_bvalid),
    .s_axi_bready            (s_axi_bready),
    .s_axi_araddr            (s_axi_araddr),
    .s_axi_arprot            (s_axi_arprot),
    .s_axi_arvalid           (s_axi_arvalid),
    .s_axi_arready           (s_axi_arready),
    .s_axi_rdata             (s_axi_rdata),
    .s_axi_rresp             (s_axi_rresp),
    .s_axi_rvalid            (s_axi_rvalid),
    .s_axi_rready            (s_axi_rready),
    .irq                     (irq),
    .eq_adapt_enable         (eq_adapt_enable),
    .level_adapt_enable      (level_adapt_enable),
    .table_adapt_enable      (table_adapt_enable),
    .correction_enable       (correction_enable),
    .swap_request            (swap_request),
    .trim_offset             (trim_offset),
    .trim_gain               (trim_gain),
    .eq_step                 (eq_step),
    .level_step              (level_step),
    .table_step              (table_step),
    .linear_write            (linear_write),
    .quad_write              (quad_write),
    .level_write             (level_write),
    .coef_index              (coef_index),
    .coef_wdata              (coef_wdata),
    .linear_coef             (linear_coef),
    .quad_coef               (quad_coef),
    .branch_levels           (branch_levels),
    .table_request           (table_request),
    .table_write             (table_write),
    .table_test              (table_test),
    .table_r_port            (table_r_port),
    .table_macro             (table_macro),
    .table_row               (table_row),
    .table_wdata             (table_wdata),
    .table_done              (table_done),
    .table_error             (table_error),
    .table_rdata             (table_rdata),
    .channel_memory_test     (channel_memory_test),
    .channel_memory_test_end (channel_memory_test_end),
    .init_done               (init_done),
    .active_table            (active_table),
    .sweep_busy              (sweep_busy),
    .copy_busy               (copy_busy),
    .table_busy              (table_busy),
    .swap_pending            (swap_pending),
    .frame_count             (frame_count),
    .skipped_frames          (skipped_frames),
    .frame_start             (frame_start),
    .sample_odd              (sample_odd),
    .decision_sample         (decision_sample),
    .decision_error          (decision_error),
    .decision_metric_diff    (decision_metric_diff),
    .capture_rw_enable_0     (capture_rw_enable_0),
    .capture_rw_enable_1     (capture_rw_enable_1),
    .capture_rw_write_0      (capture_rw_write_0),
    .capture_rw_write_1      (capture_rw_write_1),
    .capture_rw_address      (capture_rw_address),
    .capture_wdata_0         (capture_wdata_0),
    .capture_wdata_1         (capture_wdata_1),
    .capture_rw_rdata_0      (capture_rw_rdata_0),
    .capture_rw_rdata_1      (capture_rw_rdata_1),
    .capture_r_enable_0      (capture_r_enable_0),
    .capture_r_enable_1      (capture_r_enable_1),
    .capture_r_address       (capture_r_address),
    .capture_r_rdata_0       (capture_r_rdata_0),
    .capture_r_rdata_1       (capture_r_rdata_1),
    .histogram_rw_enable     (histogram_rw_enable),
    .histogram_rw_write      (histogram_rw_write),
    .histogram_rw_address    (histogram_rw_address),
    .histogram_wdata         (histogram_wdata),
    .histogram_rw_rdata      (histogram_rw_rdata),
    .histogram_r_enable      (histogram_r_enable),
    .histogram_r_address     (histogram_r_address),
    .histogram_r_rdata       (histogram_r_rdata)
  );

  // CAPTURE BUFFER
  sram_512x32 u_capture_0 (
    .clk        (clk_sys_tree),
    .rw_enable  (capture_rw_enable_0),
    .rw_write   (capture_rw_write_0),
    .rw_address (capture_rw_address),
    .rw_wdata   (capture_wdata_0),
    .rw_rdata   (capture_rw_rdata_0),
    .r_enable   (capture_r_enable_0),
    .r_address  (capture_r_address),
    .r_rdata    (capture_r_rdata_0)
  );

  sram_512x32 u_capture_1 (
    .clk        (clk_sys_tree),
    .rw_enable  (capture_rw_enable_1),
    .rw_write   (capture_rw_write_1),
    .rw_address (capture_rw_address),
    .rw_wdata   (capture_wdata_1),
    .rw_rdata   (capture_rw_rdata_1),
    .r_enable   (capture_r_enable_1),
    .r_address  (capture_r_address),
    .r_rdata    (capture_r_rdata_1)
  );

  // METRIC HISTOGRAM
  sram_256x32 u_histogram (
    .clk        (clk_sys_tree),
    .rw_enable  (histogram_rw_enable),
    .rw_write   (histogram_rw_write),
    .rw_address (histogram_rw_address),
    .rw_wdata   (histogram_wdata),
    .rw_rdata   (histogram_rw_rdata),
    .r_enable   (histogram_r_enable),
    .r_address  (histogram_r_address),
    .r_rdata    (histogram_r_rdata)
  );

  // SCAN
  // Chains are stitched after placement and drive scan_out then.
  assign scan_out = 8'h00;

endmodule
