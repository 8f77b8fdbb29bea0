// Host side of the block: AXI4-Lite slave, registers, bridge, capture FIFO and the clk_sys units.
module host_interface #(
  parameter int LINEAR_TAPS = 15
) (
  // CLOCKS AND RESETS
  input  logic                      clk_ch,
  input  logic                      rst_ch_n,
  input  logic                      clk_sys,
  input  logic                      rst_sys_n,
  input  logic                      clk_axi,
  input  logic                      rst_axi_n,

  // AXI4-LITE
  input  logic [15:0]               s_axi_awaddr,
  input  logic [2:0]                s_axi_awprot,
  input  logic                      s_axi_awvalid,
  output logic                      s_axi_awready,
  input  logic [31:0]               s_axi_wdata,
  input  logic [3:0]                s_axi_wstrb,
  input  logic                      s_axi_wvalid,
  output logic                      s_axi_wready,
  output logic [1:0]                s_axi_bresp,
  output logic                      s_axi_bvalid,
  input  logic                      s_axi_bready,
  input  logic [15:0]               s_axi_araddr,
  input  logic [2:0]                s_axi_arprot,
  input  logic                      s_axi_arvalid,
  output logic                      s_axi_arready,
  output logic [31:0]               s_axi_rdata,
  output logic [1:0]                s_axi_rresp,
  output logic                      s_axi_rvalid,
  input  logic                      s_axi_rready,
  output logic                      irq,

  // CHANNEL CONTROL
  output logic                      eq_adapt_enable,
  output logic                      level_adapt_enable,
  output logic                      table_adapt_enable,
  output logic                      correction_enable,
  output logic                      swap_request,
  output logic [7:0]                trim_offset,
  output logic [7:0]                trim_gain,
  output logic [2:0]                eq_step,
  output logic [2:0]                level_step,
  output logic [2:0]                table_step,
  output logic                      linear_write,
  output logic                      quad_write,
  output logic                      level_write,
  output logic [4:0]                coef_index,
  output logic [9:0]                coef_wdata,
  input  logic [LINEAR_TAPS*10-1:0] linear_coef,
  input  logic [6*8-1:0]            quad_coef,
  input  logic [16*10-1:0]          branch_levels,
  output logic                      table_request,
  output logic                      table_write,
  output logic                      table_test,
  output logic                      table_r_port,
  output logic [1:0]                table_macro,
  output logic [8:0]                table_row,
  output logic [31:0]               table_wdata,
  input  logic                      table_done,
  input  logic                      table_error,
  input  logic [31:0]               table_rdata,
  output logic                      channel_memory_test,
  output logic                      channel_memory_test_end,

  // CHANNEL STATUS
  input  logic                      init_done,
  input  logic                      active_table,
  input  logic                      sweep_busy,
  input  logic                      copy_busy,
  input  logic                      table_busy,
  input  logic                      swap_pending,
  input  logic [31:0]               frame_count,
  input  logic [15:0]               skipped_frames,

  // DECISION STAGE
  input  logic                      frame_start,
  input  logic                      sample_odd,
  input  logic [9:0]                decision_sample,
  input  logic [10:0]               decision_error,
  input  logic [7:0]                decision_metric_diff,

  // CAPTURE MACROS
  output logic                      capture_rw_enable_0,
  output logic                      capture_rw_enable_1,
  output logic                      capture_rw_write_0,
  output logic                      capture_rw_write_1,
  output logic [8:0]                capture_rw_address,
  output logic [31:0]               capture_wdata_0,
  output logic [31:0]               capture_wdata_1,
  input  logic [31:0]               capture_rw_rdata_0,
  input  logic [31:0]               capture_rw_rdata_1,
  output logic                      capture_r_enable_0,
  output logic                      capture_r_enable_1,
  output logic [8:0]                capture_r_address,
  input  logic [31:0]               capture_r_rdata_0,
  input  logic [31:0]               capture_r_rdata_1,

  // HISTOGRAM MACRO
  output logic                      histogram_rw_enable,
  output logic                      histogram_rw_write,
  output logic [7:0]                histogram_rw_address,
  output logic [31:0]               histogram_wdata,
  input  logic [31:0]               histogram_rw_rdata,
  output logic                      histogram_r_enable,
  output logic [7:0]                histogram_r_address,
  input  logic [31:0]               histogram_r_rdata
);

  // AXI SLAVE
  logic        access_write;
  logic [9:0]  access_word;
  logic [31:0] access_wdata;
  logic        system_request;
  logic [31:0] system_rdata;
  logic        system_error;
  logic        channel_ready;
  logic        channel_request;
  logic        channel_done;
  logic        channel_error;
  logic [31:0] channel_rdata;
  logic        capture_busy;
  logic        capture_done;
  logic        capture_read_toggle;
  logic        capture_read_ack;
  logic [31:0] capture_read_data;
  logic        histogram_read_toggle;
  logic        histogram_read_ack;
  logic [31:0] histogram_read_data;
  logic        system_memory_test;
  logic [1:0]  system_memory_macro;
  logic [8:0]  system_memory_row;
  logic        test_toggle;
  logic        test_ack;
  logic [31:0] test_read_data;

  axi_slave u_axi_slave (
    .clk                   (clk_axi),
    .rst_n                 (rst_axi_n),
    .s_axi_awaddr          (s_axi_awaddr),
    .s_axi_awvalid         (s_axi_awvalid),
    .s_axi_awready         (s_axi_awready),
    .s_axi_wdata           (s_axi_wdata),
    .s_axi_wvalid          (s_axi_wvalid),
    .s_axi_wready          (s_axi_wready),
    .s_axi_bresp           (s_axi_bresp),
    .s_axi_bvalid          (s_axi_bvalid),
    .s_axi_bready          (s_axi_bready),
    .s_axi_araddr          (s_axi_araddr),
    .s_axi_arvalid         (s_axi_arvalid),
    .s_axi_arready         (s_axi_arready),
    .s_axi_rdata           (s_axi_rdata),
    .s_axi_rresp           (s_axi_rresp),
    .s_axi_rvalid          (s_axi_rvalid),
    .s_axi_rready          (s_axi_rready),
    .access_write          (access_write),
    .access_word           (access_word),
    .access_wdata          (access_wdata),
    .system_request        (system_request),
    .system_rdata          (system_rdata),
    .system_error          (system_error),
    .channel_ready         (channel_ready),
    .channel_request       (channel_request),
    .channel_done          (channel_done),
    .channel_error         (channel_error),
    .channel_rdata         (channel_rdata),
    .capture_busy          (capture_busy),
    .capture_read_toggle   (capture_read_toggle),
    .capture_read_ack      (capture_read_ack),
    .capture_read_data     (capture_read_data),
    .histogram_read_toggle (histogram_read_toggle),
    .histogram_read_ack    (histogram_read_ack),
    .histogram_read_data   (histogram_read_data),
    .memory_test           (system_memory_test),
    .memory_macro          (system_memory_macro),
    .test_toggle           (test_toggle),
    .test_ack              (test_ack),
    .test_read_data        (test_read_data)
  );

  // SYSTEM REGISTERS
  logic capture_start_toggle;
  logic histogram_arm_toggle;
  logic histogram_release_toggle;
  logic histogram_armed;
  logic histogram_frozen;

  register_file u_register_file (
    .clk                      (clk_axi),
    .rst_n                    (rst_axi_n),
    .request                  (system_request),
    .write                    (access_write),
    .word                     (access_word[5:0]),
    .wdata                    (access_wdata),
    .rdata                    (system_rdata),
    .error                    (system_error),
    .channel_ready            (channel_ready),
    .capture_busy             (capture_busy),
    .capture_done             (capture_done),
    .histogram_armed          (histogram_armed),
    .histogram_frozen         (histogram_frozen),
    .capture_start_toggle     (capture_start_toggle),
    .histogram_arm_toggle     (histogram_arm_toggle),
    .histogram_release_toggle (histogram_release_toggle),
    .memory_test              (system_memory_test),
    .memory_macro             (system_memory_macro),
    .memory_row               (system_memory_row),
    .irq                      (irq)
  );

  // REGISTER BRIDGE
  logic        bridge_request;
  logic        bridge_write;
  logic [9:0]  bridge_word;
  logic [31:0] bridge_wdata;
  logic        bridge_done;
  logic        bridge_error;
  logic [31:0] bridge_rdata;

  register_bridge u_register_bridge (
    .clk_axi         (clk_axi),
    .rst_axi_n       (rst_axi_n),
    .host_request    (channel_request),
    .host_write      (access_write),
    .host_word       (access_word),
    .host_wdata      (access_wdata),
    .host_done       (channel_done),
    .host_error      (channel_error),
    .host_rdata      (channel_rdata),
    .host_ready      (channel_ready),
    .clk_ch          (clk_ch),
    .rst_ch_n        (rst_ch_n),
    .init_done       (init_done),
    .channel_request (bridge_request),
    .channel_write   (bridge_write),
    .channel_word    (bridge_word),
    .channel_wdata   (bridge_wdata),
    .channel_done    (bridge_done),
    .channel_error   (bridge_error),
    .channel_rdata   (bridge_rdata)
  );

  // CHANNEL REGISTERS
  channel_registers #(
    .LINEAR_TAPS (LINEAR_TAPS)
  ) u_channel_registers (
    .clk                (clk_ch),
    .rst_n              (rst_ch_n),
    .request            (bridge_request),
    .write              (bridge_write),
    .word               (bridge_word),
    .wdata              (bridge_wdata),
    .done               (bridge_done),
    .error              (bridge_error),
    .rdata              (bridge_rdata),
    .eq_adapt_enable    (eq_adapt_enable),
    .level_adapt_enable (level_adapt_enable),
    .table_adapt_enable (table_adapt_enable),
    .correction_enable  (correction_enable),
    .swap_request       (swap_request),
    .trim_offset        (trim_offset),
    .trim_gain          (trim_gain),
    .eq_step            (eq_step),
    .level_step         (level_step),
    .table_step         (table_step),
    .linear_write       (linear_write),
    .quad_write         (quad_write),
    .level_write        (level_write),
    .coef_index         (coef_index),
    .coef_wdata         (coef_wdata),
    .linear_coef        (linear_coef),
    .quad_coef          (quad_coef),
    .branch_levels      (branch_levels),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_test         (table_test),
    .table_r_port       (table_r_port),
    .table_macro        (table_macro),
    .table_row          (table_row),
    .table_wdata        (table_wdata),
    .table_done         (table_done),
    .table_error        (table_error),
    .table_rdata        (table_rdata),
    .memory_test        (channel_memory_test),
    .memory_test_end    (channel_memory_test_end),
    .init_done          (init_done),
    .active_table       (active_table),
    .sweep_busy         (sweep_busy),
    .copy_busy          (copy_busy),
    .table_busy         (table_busy),
    .swap_pending       (swap_pending),
    .frame_count        (frame_count),
    .skipped_frames     (skipped_frames)
  );

  // CAPTURE FIFO
  logic        word_valid;
  logic [50:0] word;

  capture_fifo u_capture_fifo (
    .clk_ch               (clk_ch),
    .rst_ch_n             (rst_ch_n),
    .frame_start          (frame_start),
    .sample_odd           (sample_odd),
    .decision_sample      (decision_sample),
    .decision_error       (decision_error),
    .decision_metric_diff (decision_metric_diff),
    .clk_sys              (clk_sys),
    .rst_sys_n            (rst_sys_n),
    .word_valid           (word_valid),
    .word                 (word)
  );

  // CAPTURE BUFFER
  logic        capture_store;
  logic [8:0]  capture_row;
  logic [31:0] capture_word_0;
  logic [31:0] capture_word_1;
  logic        capture_read_0;
  logic        capture_read_1;
  logic [8:0]  capture_read_row;

  capture_buffer u_capture_buffer (
    .clk          (clk_sys),
    .rst_n        (rst_sys_n),
    .word_valid   (word_valid),
    .word         (word),
    .start_toggle (capture_start_toggle),
    .read_toggle  (capture_read_toggle),
    .read_sample  (access_word),
    .read_ack     (capture_read_ack),
    .read_data    (capture_read_data),
    .busy         (capture_busy),
    .done         (capture_done),
    .rw_enable    (capture_store),
    .rw_address   (capture_row),
    .wdata_0      (capture_word_0),
    .wdata_1      (capture_word_1),
    .r_enable_0   (capture_read_0),
    .r_enable_1   (capture_read_1),
    .r_address    (capture_read_row),
    .r_rdata_0    (capture_r_rdata_0),
    .r_rdata_1    (capture_r_rdata_1)
  );

  // METRIC HISTOGRAM
  logic        histogram_read;
  logic [7:0]  histogram_read_bin;
  logic        histogram_write;
  logic [7:0]  histogram_write_bin;
  logic [31:0] histogram_count;

  metric_histogram u_metric_histogram (
    .clk              (clk_sys),
    .rst_n            (rst_sys_n),
    .word_valid       (word_valid),
    .word_frame_start (word[50]),
    .word_metric      (word[49:42]),
    .memory_test      (system_memory_test),
    .arm_toggle       (histogram_arm_toggle),
    .release_toggle   (histogram_release_toggle),
    .read_toggle      (histogram_read_toggle),
    .read_bin         (access_word[7:0]),
    .read_ack         (histogram_read_ack),
    .read_data        (histogram_read_data),
    .armed            (histogram_armed),
    .frozen           (histogram_frozen),
    .r_enable         (histogram_read),
    .r_address        (histogram_read_bin),
    .r_rdata          (histogram_r_rdata),
    .rw_enable        (histogram_write),
    .rw_address       (histogram_write_bin),
    .wdata            (histogram_count)
  );

  // SYSTEM MEMORY TEST
  system_memory_test u_system_memory_test (
    .clk                      (clk_sys),
    .rst_n                    (rst_sys_n),
    .memory_test              (system_memory_test),
    .macro                    (system_memory_macro),
    .row                      (system_memory_row),
    .write                    (access_write),
    .r_port                   (access_word[0]),
    .wdata                    (access_wdata),
    .request_toggle           (test_toggle),
    .ack                      (test_ack),
    .read_data                (test_read_data),
    .capture_rw_enable        (capture_store),
    .capture_rw_address       (capture_row),
    .capture_wdata_0          (capture_word_0),
    .capture_wdata_1          (capture_word_1),
    .capture_r_enable_0       (capture_read_0),
    .capture_r_enable_1       (capture_read_1),
    .capture_r_address        (capture_read_row),
    .histogram_rw_enable      (histogram_write),
    .histogram_rw_address     (histogram_write_bin),
    .histogram_wdata          (histogram_count),
    .histogram_r_enable       (histogram_read),
    .histogram_r_address      (histogram_read_bin),
    .capture_rw_enable_0      (capture_rw_enable_0),
    .capture_rw_enable_1      (capture_rw_enable_1),
    .capture_rw_write_0       (capture_rw_write_0),
    .capture_rw_write_1       (capture_rw_write_1),
    .capture_rw_address_out   (capture_rw_address),
    .capture_rw_wdata_0       (capture_wdata_0),
    .capture_rw_wdata_1       (capture_wdata_1),
    .capture_rw_rdata_0       (capture_rw_rdata_0),
    .capture_rw_rdata_1       (capture_rw_rdata_1),
    .capture_r_enable_out_0   (capture_r_enable_0),
    .capture_r_enable_out_1   (capture_r_enable_1),
    .capture_r_address_out    (capture_r_address),
    .capture_r_rdata_0        (capture_r_rdata_0),
    .capture_r_rdata_1        (capture_r_rdata_1),
    .histogram_rw_enable_out  (histogram_rw_enable),
    .histogram_rw_write       (histogram_rw_write),
    .histogram_rw_address_out (histogram_rw_address),
    .histogram_rw_wdata       (histogram_wdata),
    .histogram_rw_rdata       (histogram_rw_rdata),
    .histogram_r_enable_out   (histogram_r_enable),
    .histogram_r_address_out  (histogram_r_address),
    .histogram_r_rdata        (histogram_r_rdata)
  );

endmodule
