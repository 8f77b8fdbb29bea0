// AXI4-Lite slave that carries out one host access at a time on the register targets.
module axi_slave (
  input  logic        clk,
  input  logic        rst_n,

  // AXI4-LITE
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // CURRENT ACCESS
  output logic        access_write,
  output logic [9:0]  access_word,   // address bits 11:2
  output logic [31:0] access_wdata,

  // SYSTEM REGISTERS
  output logic        system_request,
  input  logic [31:0] system_rdata,
  input  logic        system_error,

  // CHANNEL REGISTERS
  input  logic        channel_ready,
  output logic        channel_request,
  input  logic        channel_done,
  input  logic        channel_error,
  input  logic [31:0] channel_rdata,

  // CAPTURE BUFFER
  input  logic        capture_busy,
  output logic        capture_read_toggle,
  input  logic        capture_read_ack,
  input  logic [31:0] capture_read_data,

  // HISTOGRAM
  output logic        histogram_read_toggle,
  input  logic        histogram_read_ack,
  input  logic [31:0] histogram_read_data,

  // SYSTEM MEMORY TEST
  input  logic        memory_test,
  input  logic [1:0]  memory_macro,
  output logic        test_toggle,
  input  logic        test_ack,
  input  logic [31:0] test_read_data
);

  // ADDRESS AND DATA CHANNELS
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        b_take;
  logic        r_take;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;
  logic [13:0] aw_address;    // address bits 15:2
  logic [13:0] ar_address;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take  = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;
  assign b_take  = s_axi_bvalid & s_axi_bready;
  assign r_take  = s_axi_rvalid & s_axi_rready;

  assign aw_held_next = (aw_held & ~b_take) | aw_take;
  assign w_held_next  = (w_held & ~b_take) | w_take;
  assign ar_held_next = (ar_held & ~r_take) | ar_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_held       <= 1'b0;
      w_held        <= 1'b0;
      ar_held       <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      aw_held       <= aw_held_next;
      w_held        <= w_held_next;
      ar_held       <= ar_held_next;
      s_axi_awready <= ~aw_held_next;
      s_axi_wready  <= ~w_held_next;
      s_axi_arready <= ~ar_held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_address <= s_axi_awaddr[15:2];
    end
    if (w_take) begin
      access_wdata <= s_axi_wdata;
    end
    if (ar_take) begin
      ar_address <= s_axi_araddr[15:2];
    end
  end

  // ACCESS START
  // A complete write goes ahead of a read that waits beside it.
  logic        active;
  logic        first;
  logic        start_write;
  logic        start_read;
  logic [13:0] start_address;
  logic        target_system;
  logic        target_channel;
  logic        target_capture;
  logic        target_histogram;
  logic        target_test;       // MEMORY_RW_DATA and MEMORY_R_DATA

  assign start_write   = ~active & aw_held & w_held & ~s_axi_bvalid;
  assign start_read    = ~active & ar_held & ~s_axi_rvalid & ~start_write;
  assign start_address = start_write ? aw_address : ar_address;

  always_ff @(posedge clk) begin
    if (start_write | start_read) begin
      access_write     <= start_write;
      access_word      <= start_address[9:0];
      target_system    <= (start_address[13:6] == 8'h00) & (start_address[13:1] != 13'h0004);
      target_test      <= start_address[13:1] == 13'h0004;
      target_channel   <= (start_address[13:10] == 4'h0)
                        & ((start_address[9:6] == 4'h1) | (start_address[9:6] == 4'h2) | start_address[9]);
      target_capture   <= start_address[13:10] == 4'h1;
      target_histogram <= start_address[13:8] == 6'h08;
    end
  end

  // TARGET REQUESTS
  // A write of MEMORY_R_DATA is a write to a read-only register, whatever ENABLE and MACRO hold.
  logic immediate_error;
  logic test_ignored;
  logic capture_wait;
  logic histogram_wait;
  logic test_wait;

  assign test_ignored = target_test & access_write & access_word[0];

  assign immediate_error = ~(target_system | target_channel | target_capture | target_histogram | target_test)
                         | (target_system & system_error)
                         | (target_channel & ~channel_ready)
                         | (target_capture & (access_write | capture_busy | memory_test))
                         | (target_histogram & (access_write | memory_test))
                         | (target_test & ~test_ignored & (~memory_test | (memory_macro == 2'd3)));

  assign system_request  = active & first & target_system;
  assign channel_request = active & first & target_channel & channel_ready;
  assign capture_wait    = active & first & target_capture & ~immediate_error;
  assign histogram_wait  = active & first & target_histogram & ~immediate_error;
  assign test_wait       = active & first & target_test & ~test_ignored & ~immediate_error;

  // Requests to clk_sys are toggles, so each is seen once whichever clk_sys
  // edge samples it first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_read_toggle   <= 1'b0;
      histogram_read_toggle <= 1'b0;
      test_toggle           <= 1'b0;
    end else begin
      if (capture_wait) begin
        capture_read_toggle <= ~capture_read_toggle;
      end
      if (histogram_wait) begin
        histogram_read_toggle <= ~histogram_read_toggle;
      end
      if (test_wait) begin
        test_toggle <= ~test_toggle;
      end
    end
  end

  // ACCESS FINISH
  logic        finish;
  logic        finish_error;
  logic [31:0] finish_data;

  always_comb begin
    if (first) begin
      finish       = active & (immediate_error | target_system | test_ignored);
      finish_error = immediate_error;
    end else begin
      finish       = active & ((target_channel & channel_done)
                             | (target_capture & (capture_read_toggle == capture_read_ack))
                             | (target_histogram & (histogram_read_toggle == histogram_read_ack))
                             | (target_test & (test_toggle == test_ack)));
      finish_error = target_channel & channel_error;
    end
  end

  always_comb begin
    if (target_system) begin
      finish_data = system_rdata;
    end else if (target_channel) begin
      finish_data = channel_rdata;
    end else if (target_capture) begin
      finish_data = capture_read_data;
    end else if (target_test) begin
      finish_data = test_read_data;
    end else begin
      finish_data = histogram_read_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active        <= 1'b0;
      first         <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_bresp   <= 2'b00;
      s_axi_rvalid  <= 1'b0;
      s_axi_rresp   <= 2'b00;
      s_axi_rdata   <= 32'h0;
    end else begin
      first <= start_write | start_read;
      if (start_write | start_read) begin
        active <= 1'b1;
      end else if (finish) begin
        active <= 1'b0;
      end

      if (finish & access_write) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp  <= {finish_error, 1'b0};
      end else if (b_take) begin
        s_axi_bvalid <= 1'b0;
      end

      if (finish & ~access_write) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp  <= {finish_error, 1'b0};
        s_axi_rdata  <= finish_error ? 32'h0 : finish_data;
      end else if (r_take) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

endmodule
