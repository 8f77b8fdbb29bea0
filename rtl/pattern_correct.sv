// Look-ahead slicer, table index and pattern correction of the equalized sample.
module pattern_correct (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  eq_sample,           // y(m+2) in cycle T
  input  logic [2:0]  best_label,          // a(m-8), a(m-7), a(m-6) in cycle T

  // TABLE READ
  input  logic        active_table,
  input  logic        correction_enable,
  input  logic        init_done,
  output logic [8:0]  table_address,
  output logic        table_read_0,
  output logic        table_read_1,
  input  logic [31:0] table_rdata_0,
  input  logic [31:0] table_rdata_1,

  // MEMORY TEST READS OF THE R PORTS
  input  logic        memory_test,
  input  logic [8:0]  test_row,
  input  logic        test_read_0,
  input  logic        test_read_1,
  output logic [31:0] table_word,          // corr_word, or the test read's word

  // TO BRANCH METRICS AND DECISION STAGE
  output logic [8:0]  loop_index,          // idx(m) in cycle T+1
  output logic [9:0]  loop_sample,         // y(m) in cycle T+2
  output logic [9:0]  corrected_sample     // z(m) in cycle T+2
);

  // LOOK-AHEAD SLICER
  logic       slice;
  logic [5:0] slice_history;               // sl(m-1) in bit 0
  logic [2:0] label_history;

  assign slice = !eq_sample[9] && (eq_sample[8:0] != 9'd0);

  always_ff @(posedge clk) begin
    slice_history <= {slice_history[4:0], slice};
    label_history <= best_label;
  end

  // STAGE 1: INDEX AND TABLE ADDRESS
  logic [8:0] index;

  assign index = {slice, slice_history[0], slice_history[1], slice_history[2], slice_history[3],
                  slice_history[4], best_label[0], best_label[1], best_label[2]};

  // In memory test the host's reads take the R ports from the loop.
  assign table_address = memory_test ? test_row : index;
  assign table_read_0  = memory_test ? test_read_0 : init_done && !active_table;
  assign table_read_1  = memory_test ? test_read_1 : init_done && active_table;

  // The index is rebuilt from the slicer and label histories one cycle later, so the
  // address nets carry no extra load.
  assign loop_index = {slice_history[0], slice_history[1], slice_history[2], slice_history[3], slice_history[4],
                       slice_history[5], label_history[0], label_history[1], label_history[2]};

  // STAGE 2: TABLE SELECT AND READ REGISTER
  // The select follows the R port that was read, so that test reads share this register
  // and nothing else sits between the dout1 buffers and it.
  logic       use_table_0;
  logic       use_table_1;
  logic       correction_read;   // correction on in the read cycle T
  logic       correction_used;
  logic [9:0] correction;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      use_table_0     <= 1'b0;
      use_table_1     <= 1'b0;
      correction_read <= 1'b0;
      correction_used <= 1'b0;
    end else begin
      use_table_0     <= table_read_0;
      use_table_1     <= table_read_1;
      correction_read <= correction_enable && init_done && !memory_test;
      correction_used <= correction_read;
    end
  end

  always_ff @(posedge clk) begin
    table_word <= (table_rdata_0 & {32{use_table_0}}) | (table_rdata_1 & {32{use_table_1}});
  end

  // The zero comes after the register, so an unknown word of an unread port never
  // reaches the metrics.
  assign correction = table_word[15:6] & {10{correction_used}};

  // SAMPLE DELAY
  // Reset, with that of correction_used and the branch metrics, keeps unknown values out of
  // the path metrics in a four-state simulation.
  logic [9:0] sample_delay [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        sample_delay[i] <= 10'd0;
      end
    end else begin
      sample_delay[0] <= eq_sample;
      for (int i = 1; i < 4; i++) begin
        sample_delay[i] <= sample_delay[i-1];
      end
    end
  end

  assign loop_sample = sample_delay[3];

  // STAGE 3: CORRECTION
  logic [10:0] difference;

  assign difference = {loop_sample[9], loop_sample} - {correction[9], correction};

  always_comb begin
    if (difference[10] != difference[9]) begin
      corrected_sample = difference[10] ? 10'h200 : 10'h1ff;
    end else begin
      corrected_sample = difference[9:0];
    end
  end

endmodule
