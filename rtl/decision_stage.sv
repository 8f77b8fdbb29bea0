// Delay lines and the decision record of each sample.
module decision_stage (
  input  logic        clk,
  input  logic        rst_n,

  // SAMPLE m ON ITS WAY
  input  logic        eq_gate,               // cycle T-2
  input  logic        eq_frame,
  input  logic [8:0]  loop_index,            // cycle T+1
  input  logic [9:0]  loop_sample,           // cycle T+2
  input  logic [9:0]  corrected_sample,      // cycle T+2
  input  logic [7:0]  metric_diff,           // cycle T+5
  input  logic        detector_bit,          // a(m) in cycle T+39

  // OUTPUT PORT
  output logic        dec_gate,              // sample m in cycle T+37, with bit m-2
  output logic        dec_frame,

  // RECORD OF SAMPLE m, FROM EDGE Dm = T+40
  output logic        decision_gate,
  output logic        decision_frame,
  output logic [8:0]  decision_index,
  output logic [9:0]  decision_sample,
  output logic [10:0] decision_error,
  output logic [7:0]  decision_metric_diff,
  output logic [3:0]  decision_branch,
  output logic        decision_branch_valid,
  output logic [9:0]  decision_corrected
);

  // GATE AND FRAME
  logic [41:0] gate_line;
  logic [41:0] frame_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_line  <= 42'd0;
      frame_line <= 42'd0;
    end else begin
      gate_line  <= {gate_line[40:0], eq_gate};
      frame_line <= {frame_line[40:0], eq_frame};
    end
  end

  assign dec_gate       = gate_line[38];
  assign dec_frame      = frame_line[38];
  assign decision_gate  = gate_line[41];
  assign decision_frame = frame_line[41];

  // INDEX, SAMPLE, METRIC DIFFERENCE
  logic [8:0]  index_line [39];
  logic [9:0]  sample_line [38];
  logic [9:0]  corrected_line [38];
  logic [7:0]  difference_line [35];

  always_ff @(posedge clk) begin
    index_line[0]      <= loop_index;
    sample_line[0]     <= loop_sample;
    corrected_line[0]  <= corrected_sample;
    difference_line[0] <= metric_diff;
    for (int i = 1; i < 39; i++) begin
      index_line[i] <= index_line[i-1];
    end
    for (int i = 1; i < 38; i++) begin
      sample_line[i]    <= sample_line[i-1];
      corrected_line[i] <= corrected_line[i-1];
    end
    for (int i = 1; i < 35; i++) begin
      difference_line[i] <= difference_line[i-1];
    end
  end

  assign decision_index       = index_line[38];
  assign decision_sample      = sample_line[37];
  assign decision_corrected   = corrected_line[37];
  assign decision_metric_diff = difference_line[34];

  // DETECTOR BITS a(m-4) TO a(m)
  logic [3:0] bit_history;                     // a(m-1) in bit 0
  logic [4:0] pattern;

  always_ff @(posedge clk) begin
    bit_history <= {bit_history[2:0], detector_bit};
  end

  assign pattern = {bit_history[3], bit_history[2], bit_history[1], bit_history[0], detector_bit};

  // ERROR AND BRANCH
  // The ideal sample is 32 times the weighted count of ones, less 128.
  logic [3:0]  weight;
  logic [10:0] ideal;
  logic [3:0]  branch;
  logic        branch_valid;

  assign weight = {3'd0, pattern[4]} + {3'd0, pattern[0]}
                + {2'd0, pattern[3], 1'b0} + {2'd0, pattern[2], 1'b0} + {2'd0, pattern[1], 1'b0};
  assign ideal  = {2'd0, weight, 5'd0} - 11'd128;

  // A pattern that breaks d=1 can reach here when the survivors have not merged. It has no
  // branch, and no level is adapted from it.
  always_comb begin
    branch_valid = 1'b1;
    case (pattern)
      5'b00000: branch = 4'd0;
      5'b00001: branch = 4'd1;
      5'b00011: branch = 4'd2;
      5'b00110: branch = 4'd3;
      5'b00111: branch = 4'd4;
      5'b01100: branch = 4'd5;
      5'b01110: branch = 4'd6;
      5'b01111: branch = 4'd7;
      5'b10000: branch = 4'd8;
      5'b10001: branch = 4'd9;
      5'b10011: branch = 4'd10;
      5'b11000: branch = 4'd11;
      5'b11001: branch = 4'd12;
      5'b11100: branch = 4'd13;
      5'b11110: branch = 4'd14;
      5'b11111: branch = 4'd15;
      default: begin
        branch       = 4'd0;
        branch_valid = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    decision_error        <= {corrected_line[36][9], corrected_line[36]} - ideal;
    decision_branch       <= branch;
    decision_branch_valid <= branch_valid;
  end

endmodule
