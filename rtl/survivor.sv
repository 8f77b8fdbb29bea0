// Register-exchange survivor memory, 32 bits deep for each of the ten states.
module survivor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  decisions,             // d(s) = a(m-4) in cycle T+3
  output logic        detector_bit           // P_0[31] = a(m-35) from edge T+4
);

  // Predecessor of each state for a decision of 0 and of 1, state 0 at the right.
  localparam logic [39:0] PRED_A = {4'd4, 4'd4, 4'd3, 4'd0, 4'd0, 4'd2, 4'd2, 4'd1, 4'd0, 4'd0};
  localparam logic [39:0] PRED_B = {4'd9, 4'd9, 4'd8, 4'd7, 4'd7, 4'd0, 4'd0, 4'd6, 4'd5, 4'd5};

  logic [31:0] path [10];                      // newest bit in bit 0

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 10; s++) begin
        path[s] <= 32'd0;
      end
    end else begin
      for (int s = 0; s < 10; s++) begin
        if (decisions[s]) begin
          path[s] <= {path[PRED_B[4*s +: 4]][30:0], 1'b1};
        end else begin
          path[s] <= {path[PRED_A[4*s +: 4]][30:0], 1'b0};
        end
      end
    end
  end

  assign detector_bit = path[0][31];

endmodule
