// Two-cycle search for the state with the smallest path metric.
module best_state (
  input  logic          clk,
  input  logic [119:0]  path_metrics,        // PM_s(j) from edge j+c+13
  output logic [2:0]    best_label           // a(j-2), a(j-1), a(j) from edge j+c+15
);

  // Low three label bits of each state, a(j) in bit 0.
  localparam logic [29:0] LABELS = {3'b111, 3'b110, 3'b100, 3'b001, 3'b000, 3'b111, 3'b110, 3'b011, 3'b001, 3'b000};

  // Modulo compare of two candidates, the one from the lower states first. The later one
  // wins only when it is strictly smaller, so a tie goes to the lower state number.
  function automatic logic later_wins(input logic [11:0] earlier, input logic [11:0] later);
    logic [11:0] gap;
    gap = earlier - later;
    return !gap[11] && (gap != 12'd0);
  endfunction

  // FIRST CYCLE: PAIRS (0,1), (2,3), (4,5), (6,7), (8,9)
  logic [11:0] pair_metric [5];
  logic [2:0]  pair_label [5];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 5; p++) begin
      if (later_wins(path_metrics[24*p +: 12], path_metrics[24*p+12 +: 12])) begin
        pair_metric[p] <= path_metrics[24*p+12 +: 12];
        pair_label[p]  <= LABELS[6*p+3 +: 3];
      end else begin
        pair_metric[p] <= path_metrics[24*p +: 12];
        pair_label[p]  <= LABELS[6*p +: 3];
      end
    end
  end

  // SECOND CYCLE: TREE OF THE FIVE WINNERS
  // The tree ((0,1),(2,3)),4 over the pair winners is resolved from all ten compares made at
  // once, which keeps a single compare in the cycle.
  logic [4:0] beats [5];                     // beats[i][j]: winner j wins against earlier winner i
  logic       upper_1;                       // winner 1 wins the first round
  logic       upper_3;
  logic       upper_23;                      // the winner of 2 and 3 wins the second round
  logic       upper_4;                       // winner 4 wins the last round
  logic [2:0] winner_label;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      for (int j = 0; j < 5; j++) begin
        beats[i][j] = (j > i) && later_wins(pair_metric[i], pair_metric[j]);
      end
    end
    upper_1  = beats[0][1];
    upper_3  = beats[2][3];
    case ({upper_1, upper_3})
      2'b00:   upper_23 = beats[0][2];
      2'b01:   upper_23 = beats[0][3];
      2'b10:   upper_23 = beats[1][2];
      default: upper_23 = beats[1][3];
    endcase
    case ({upper_23, upper_3, upper_1})
      3'b000, 3'b010: upper_4 = beats[0][4];
      3'b001, 3'b011: upper_4 = beats[1][4];
      3'b100, 3'b101: upper_4 = beats[2][4];
      default:        upper_4 = beats[3][4];
    endcase
    if (upper_4) begin
      winner_label = pair_label[4];
    end else if (upper_23) begin
      winner_label = upper_3 ? pair_label[3] : pair_label[2];
    end else begin
      winner_label = upper_1 ? pair_label[1] : pair_label[0];
    end
  end

  always_ff @(posedge clk) begin
    best_label <= winner_label;
  end

endmodule
