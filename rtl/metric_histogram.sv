// Per-frame histogram of metric differences, counted by read-modify-write in u_histogram.
module metric_histogram (
  input  logic        clk,
  input  logic        rst_n,

  // FIFO WORDS
  input  logic        word_valid,
  input  logic        word_frame_start,
  input  logic [7:0]  word_metric,
  input  logic        memory_test,         // ENABLE from clk_axi, timed

  // HOST CONTROL AND READS FROM CLK_AXI
  input  logic        arm_toggle,
  input  logic        release_toggle,
  input  logic        read_toggle,
  input  logic [7:0]  read_bin,
  output logic        read_ack,
  output logic [31:0] read_data,
  output logic        armed,
  output logic        frozen,

  // HISTOGRAM MACRO
  output logic        r_enable,
  output logic [7:0]  r_address,
  input  logic [31:0] r_rdata,
  output logic        rw_enable,
  output logic [7:0]  rw_address,
  output logic [31:0] wdata
);

  // A frame holds at most 966 words, so a count never needs more than 16 bits
  // and the upper half of every bin is written as 0.
  localparam int COUNT_BITS = 16;

  // FREEZE CONTROL
  // In memory test the words are dropped, and counting restarts at a frame start
  // afterwards, as after a release.
  logic arm_seen;
  logic release_seen;
  logic arm_event;
  logic release_event;
  logic waiting;
  logic word_taken;
  logic freeze;
  logic count_entry;

  assign arm_event     = arm_toggle ^ arm_seen;
  assign release_event = release_toggle ^ release_seen;
  assign word_taken    = word_valid & ~memory_test;
  assign freeze        = word_taken & word_frame_start & armed & ~frozen & ~waiting;
  assign count_entry   = word_taken & ~frozen & (waiting ? word_frame_start : ~freeze);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_seen     <= 1'b0;
      release_seen <= 1'b0;
      armed        <= 1'b0;
      frozen       <= 1'b0;
      waiting      <= 1'b1;
    end else begin
      arm_seen     <= arm_toggle;
      release_seen <= release_toggle;
      armed        <= (armed | arm_event) & ~freeze;
      if (freeze) begin
        frozen <= 1'b1;
      end else if (release_event) begin
        frozen <= 1'b0;
      end
      if ((frozen & release_event) | (memory_test & ~frozen)) begin
        waiting <= 1'b1;
      end else if (word_taken & word_frame_start) begin
        waiting <= 1'b0;
      end
    end
  end

  // ENTRY
  // Host reads take the read port only in cycles without a counted word, and
  // then run down the same pipeline so that they see every increment before them.
  logic read_seen;
  logic read_entry;

  assign read_entry = (read_toggle ^ read_seen) & ~count_entry;
  assign r_enable   = count_entry | read_entry;
  assign r_address  = count_entry ? word_metric : read_bin;

  // PIPELINE
  logic                  s1_count;
  logic                  s1_read;
  logic                  s1_frame_start;
  logic [7:0]            s1_bin;
  logic                  s2_count;
  logic                  s2_read;
  logic                  s2_frame_start;
  logic [7:0]            s2_bin;
  logic                  s2_valid;
  logic                  s2_hit_3;
  logic                  s2_hit_4;
  logic                  s2_hit_5;
  logic [COUNT_BITS-1:0] s2_memory;
  logic                  s3_write;
  logic [7:0]            s3_bin;
  logic [COUNT_BITS-1:0] s3_count;
  logic                  s4_write;
  logic [7:0]            s4_bin;
  logic [COUNT_BITS-1:0] s4_count;
  logic [COUNT_BITS-1:0] s5_count;
  logic [255:0]          bin_valid;      // bins counted in the current frame
  logic                  valid_next;
  logic [COUNT_BITS-1:0] base;

  // Stage 1 looks up the valid bit and which later stages hold the same bin.
  // Writes still in S3 to S5 are not yet readable from the macro (the one in
  // S5 is written at the edge the read address is taken), so they are forwarded.
  always_comb begin
    if (s2_count & s2_frame_start) begin
      valid_next = s2_bin == s1_bin;
    end else begin
      valid_next = bin_valid[s1_bin] | (s2_count & (s2_bin == s1_bin));
    end
  end

  always_comb begin
    if (s2_frame_start | ~s2_valid) begin
      base = '0;
    end else if (s2_hit_3) begin
      base = s3_count;
    end else if (s2_hit_4) begin
      base = s4_count;
    end else if (s2_hit_5) begin
      base = s5_count;
    end else begin
      base = s2_memory;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_seen <= 1'b0;
      read_ack  <= 1'b0;
      s1_count  <= 1'b0;
      s1_read   <= 1'b0;
      s2_count  <= 1'b0;
      s2_read   <= 1'b0;
      s3_write  <= 1'b0;
      s4_write  <= 1'b0;
      bin_valid <= '0;
    end else begin
      if (read_entry) begin
        read_seen <= read_toggle;
      end
      s1_count <= count_entry;
      s1_read  <= read_entry;
      s2_count <= s1_count;
      s2_read  <= s1_read;
      s3_write <= s2_count;
      s4_write <= s3_write;
      if (s2_count & s2_frame_start) begin
        bin_valid         <= '0;
        bin_valid[s2_bin] <= 1'b1;
      end else if (s2_count) begin
        bin_valid[s2_bin] <= 1'b1;
      end
      if (s2_read) begin
        read_ack <= ~read_ack;
      end
    end
  end

  always_ff @(posedge clk) begin
    s1_frame_start <= word_frame_start & count_entry;
    s1_bin         <= r_address;
    s2_frame_start <= s1_frame_start;
    s2_bin         <= s1_bin;
    s2_valid       <= valid_next;
    s2_hit_3       <= s2_count & (s2_bin == s1_bin);
    s2_hit_4       <= s3_write & (s3_bin == s1_bin);
    s2_hit_5       <= s4_write & (s4_bin == s1_bin);
    s2_memory      <= r_rdata[COUNT_BITS-1:0];
    s3_bin         <= s2_bin;
    s3_count       <= base + 1'b1;
    s4_bin         <= s3_bin;
    s4_count       <= s3_count;
    s5_count       <= s4_count;
    if (s2_read) begin
      read_data <= {{(32 - COUNT_BITS){1'b0}}, base};
    end
  end

  // WRITE PORT
  assign rw_enable  = s3_write;
  assign rw_address = s3_bin;
  assign wdata      = {{(32 - COUNT_BITS){1'b0}}, s3_count};

endmodule
