// Capture of 512 FIFO words into the two capture macros, and host reads of the samples.
module capture_buffer (
  input  logic        clk,
  input  logic        rst_n,

  // FIFO WORDS
  input  logic        word_valid,
  input  logic [50:0] word,

  // HOST CONTROL AND READS FROM CLK_AXI
  input  logic        start_toggle,
  input  logic        read_toggle,
  input  logic [9:0]  read_sample,
  output logic        read_ack,
  output logic [31:0] read_data,
  output logic        busy,
  output logic        done,

  // CAPTURE MACROS
  output logic        rw_enable,
  output logic [8:0]  rw_address,
  output logic [31:0] wdata_0,
  output logic [31:0] wdata_1,
  output logic        r_enable_0,
  output logic        r_enable_1,
  output logic [8:0]  r_address,
  input  logic [31:0] r_rdata_0,
  input  logic [31:0] r_rdata_1
);

  // CAPTURE CONTROL
  logic       start_seen;
  logic       start_event;
  logic       armed;
  logic       running;
  logic [8:0] row;
  logic       store;

  assign start_event = start_toggle ^ start_seen;
  assign store       = word_valid & (running | (armed & word[50])) & ~start_event;
  assign busy        = armed | running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
      armed      <= 1'b0;
      running    <= 1'b0;
      done       <= 1'b0;
      row        <= 9'd0;
    end else begin
      start_seen <= start_toggle;
      if (start_event) begin
        armed   <= 1'b1;
        running <= 1'b0;
        done    <= 1'b0;
        row     <= 9'd0;
      end else if (store) begin
        armed   <= 1'b0;
        running <= row != 9'd511;
        done    <= row == 9'd511;
        row     <= row + 9'd1;
      end
    end
  end

  // WRITE PORTS
  assign rw_enable  = store;
  assign rw_address = row;
  assign wdata_0    = {{5{word[20]}}, word[20:10], {6{word[9]}}, word[9:0]};
  assign wdata_1    = {{5{word[41]}}, word[41:31], {6{word[30]}}, word[30:21]};

  // HOST READS
  // The request toggle comes from clk_axi, whose edges are every other
  // clk_sys edge. The read is issued in the cycle the toggle differs from
  // read_seen and answered by turning read_ack two edges later.
  logic read_seen;
  logic read_pending;
  logic read_in_flight;

  assign read_pending = read_toggle ^ read_seen;
  assign r_enable_0   = read_pending & ~read_sample[0];
  assign r_enable_1   = read_pending & read_sample[0];
  assign r_address    = read_sample[9:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_seen      <= 1'b0;
      read_in_flight <= 1'b0;
      read_ack       <= 1'b0;
    end else begin
      read_seen      <= read_toggle;
      read_in_flight <= read_pending;
      if (read_in_flight) begin
        read_ack <= read_seen;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_in_flight) begin
      read_data <= read_sample[0] ? r_rdata_1 : r_rdata_0;
    end
  end

endmodule
