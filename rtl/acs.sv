// Add-compare-select over the ten states of the d=1 PR(1,2,2,2,1) trellis.
module acs (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [127:0]  branch_metrics,      // BM_b(m) in cycle T+3
  output logic [119:0]  path_metrics,        // PM_s(m) at [12*s +: 12], from edge T+4
  output logic [9:0]    decisions,           // d(s) = a(m-4) in cycle T+3
  output logic [7:0]    metric_diff          // md(m), from edge T+5
);

  // TRELLIS
  // Candidate A of a state comes from the predecessor with a(m-4) = 0, candidate B from the
  // one with a(m-4) = 1. States 3 and 4 have only A, states 5 and 6 only B.
  localparam logic [9:0]  HAS_A    = 10'b11_1001_1111;
  localparam logic [9:0]  HAS_B    = 10'b11_1110_0111;
  localparam logic [39:0] PRED_A   = {4'd4, 4'd4, 4'd3, 4'd0, 4'd0, 4'd2, 4'd2, 4'd1, 4'd0, 4'd0};
  localparam logic [39:0] BRANCH_A = {4'd7, 4'd6, 4'd5, 4'd0, 4'd0, 4'd4, 4'd3, 4'd2, 4'd1, 4'd0};
  localparam logic [39:0] PRED_B   = {4'd9, 4'd9, 4'd8, 4'd7, 4'd7, 4'd0, 4'd0, 4'd6, 4'd5, 4'd5};
  localparam logic [39:0] BRANCH_B = {4'd15, 4'd14, 4'd13, 4'd12, 4'd11, 4'd0, 4'd0, 4'd10, 4'd9, 4'd8};

  logic [11:0] metric [10];
  logic [11:0] metric_next [10];
  logic [11:0] state_0_gap;

  always_comb begin
    for (int s = 0; s < 10; s++) begin
      path_metrics[12*s +: 12] = metric[s];
    end
  end

  // ADD, COMPARE, SELECT
  // Metrics wrap modulo 4096. B wins when A - B, read as a signed number, is above zero.
  for (genvar s = 0; s < 10; s++) begin : g_state
    localparam logic [3:0] PA = PRED_A[4*s +: 4];
    localparam logic [3:0] PB = PRED_B[4*s +: 4];
    localparam logic [3:0] BA = BRANCH_A[4*s +: 4];
    localparam logic [3:0] BB = BRANCH_B[4*s +: 4];

    if (HAS_A[s] && HAS_B[s]) begin : g_compare
      logic [11:0] candidate_a;
      logic [11:0] candidate_b;
      logic [11:0] gap;

      assign candidate_a    = metric[PA] + {4'd0, branch_metrics[8*BA +: 8]};
      assign candidate_b    = metric[PB] + {4'd0, branch_metrics[8*BB +: 8]};
      assign gap            = candidate_a - candidate_b;
      assign decisions[s]   = !gap[11] && (gap != 12'd0);
      assign metric_next[s] = decisions[s] ? candidate_b : candidate_a;
    end else if (HAS_A[s]) begin : g_only_a
      assign decisions[s]   = 1'b0;
      assign metric_next[s] = metric[PA] + {4'd0, branch_metrics[8*BA +: 8]};
    end else begin : g_only_b
      assign decisions[s]   = 1'b1;
      assign metric_next[s] = metric[PB] + {4'd0, branch_metrics[8*BB +: 8]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 10; s++) begin
        metric[s] <= 12'd0;
      end
    end else begin
      for (int s = 0; s < 10; s++) begin
        metric[s] <= metric_next[s];
      end
    end
  end

  // METRIC DIFFERENCE AT STATE 0
  // The magnitude is taken one cycle later, off the ACS loop.
  logic [11:0] gap_magnitude;

  always_ff @(posedge clk) begin
    state_0_gap <= g_state[0].g_compare.gap;
  end

  assign gap_magnitude = state_0_gap[11] ? -state_0_gap : state_0_gap;

  always_ff @(posedge clk) begin
    metric_diff <= (gap_magnitude[11:8] != 4'd0) ? 8'd255 : gap_magnitude[7:0];
  end

endmodule
