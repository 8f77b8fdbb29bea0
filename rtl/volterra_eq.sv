// Volterra equalizer: linear FIR plus six second-order terms around the main tap.
module volterra_eq #(
  parameter int LINEAR_TAPS = 15
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [7:0]                sample,
  input  logic                      sample_gate,
  input  logic                      sample_frame,
  input  logic [LINEAR_TAPS*10-1:0] linear_coef,
  input  logic [6*8-1:0]            quad_coef,
  output logic [9:0]                eq_sample,
  output logic                      eq_gate,
  output logic                      eq_frame
);

  // Rows left after some levels of 3:2 compression
  function automatic int reduced_rows(input int rows, input int levels);
    reduced_rows = rows;
    for (int level = 0; level < levels; level++) begin
      reduced_rows = 2 * (reduced_rows / 3) + reduced_rows % 3;
    end
  endfunction

  function automatic int levels_to_two(input int rows);
    levels_to_two = 0;
    for (int count = rows; count > 2; count = 2 * (count / 3) + count % 3) begin
      levels_to_two = levels_to_two + 1;
    end
  endfunction

  // Products enter the sum as Baugh-Wooley partial product rows and stay in
  // carry-save form until the last stage. A signed NA x NB product is the sum
  // of its rows plus 2^(NA-1) + 2^(NB-1) - 2^(NA+NB-1), and these constants
  // are added as one row. All sums are modulo 2^SUM_WIDTH.
  localparam int MAIN_TAP      = (LINEAR_TAPS - 1) / 2;
  localparam int SUM_WIDTH     = $clog2(LINEAR_TAPS * 65536 + 6 * 16384 + 1) + 1;
  localparam int GATE_DELAY    = MAIN_TAP + 5;
  localparam int PAIR_LEVELS   = levels_to_two(8);
  localparam int LINEAR_ROWS   = 8 * LINEAR_TAPS;
  localparam int LINEAR_LEVELS = 5;
  localparam int LINEAR_OUT    = reduced_rows(LINEAR_ROWS, LINEAR_LEVELS);
  localparam int MIXED_ROWS    = LINEAR_OUT + 6 * 8;
  localparam int MIXED_LEVELS  = 6;
  localparam int MIXED_OUT     = reduced_rows(MIXED_ROWS, MIXED_LEVELS);
  localparam int FINAL_ROWS    = MIXED_OUT + 1;
  localparam int FINAL_LEVELS  = levels_to_two(FINAL_ROWS);

  localparam int PAIR_CORRECTION   = 128 + 128 - 32768;
  localparam int LINEAR_CORRECTION = LINEAR_TAPS * (512 + 128 - 131072);
  localparam int QUAD_CORRECTION   = 6 * (256 + 128 - 65536);

  localparam logic [SUM_WIDTH-1:0] CORRECTION = SUM_WIDTH'(LINEAR_CORRECTION + QUAD_CORRECTION);

  // Carry-save reset values for a zero sum
  localparam logic [15:0]          PAIR_ZERO_ROW   = 16'(-PAIR_CORRECTION);
  localparam logic [SUM_WIDTH-1:0] LINEAR_ZERO_ROW = SUM_WIDTH'(-LINEAR_CORRECTION);
  localparam logic [SUM_WIDTH-1:0] MIXED_ZERO_ROW  = SUM_WIDTH'(-LINEAR_CORRECTION - QUAD_CORRECTION);

  // WINDOW
  logic [LINEAR_TAPS-1:0][7:0] window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else begin
      window <= {window[LINEAR_TAPS-2:0], sample};
    end
  end

  // PAIR PRODUCTS
  // Each pair is the square, the neighbour product or the product across the
  // main tap of the newest sample in its set, so only these three are formed,
  // over two cycles from the window one position early, and then delayed.
  logic [2:0][31:0] pair_carry_save;
  logic [2:0][15:0] pair_full;

  for (genvar p = 0; p < 3; p++) begin : g_pair
    logic [7:0] newest;
    logic [7:0] other;

    assign newest = window[MAIN_TAP-2];
    assign other  = window[MAIN_TAP-2+p];

    for (genvar level = 0; level <= PAIR_LEVELS; level++) begin : g_level
      localparam int COUNT = reduced_rows(8, level);
      logic [COUNT*16-1:0] rows;

      if (level == 0) begin : g_input
        for (genvar k = 0; k < 7; k++) begin : g_row
          assign rows[16*k +: 16] = 16'({~(newest[7] & other[k]), newest[6:0] & {7{other[k]}}}) << k;
        end
        assign rows[16*7 +: 16] = 16'({newest[7] & other[7], ~(newest[6:0] & {7{other[7]}})}) << 7;
      end else begin : g_compress
        localparam int TRIPLES = reduced_rows(8, level - 1) / 3;

        for (genvar t = 0; t < TRIPLES; t++) begin : g_triple
          logic [15:0] a;
          logic [15:0] b;
          logic [15:0] c;

          assign a = g_level[level-1].rows[16*(3*t) +: 16];
          assign b = g_level[level-1].rows[16*(3*t+1) +: 16];
          assign c = g_level[level-1].rows[16*(3*t+2) +: 16];
          assign rows[16*(2*t) +: 16]   = a ^ b ^ c;
          assign rows[16*(2*t+1) +: 16] = {(a[14:0] & b[14:0]) | (a[14:0] & c[14:0]) | (b[14:0] & c[14:0]), 1'b0};
        end
        for (genvar r = 2 * TRIPLES; r < COUNT; r++) begin : g_pass
          assign rows[16*r +: 16] = g_level[level-1].rows[16*(r+TRIPLES) +: 16];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_carry_save[p] <= 32'(PAIR_ZERO_ROW);
      end else begin
        pair_carry_save[p] <= g_level[PAIR_LEVELS].rows;
      end
    end

    assign pair_full[p] = pair_carry_save[p][15:0] + pair_carry_save[p][31:16] + 16'(PAIR_CORRECTION);
  end

  logic [2:0][8:0] square;      // x(m+1), x(m), x(m-1) squared
  logic [1:0][8:0] adjacent;    // x(m+1) x(m), x(m) x(m-1)
  logic [8:0]      across;      // x(m+1) x(m-1)
  logic [5:0][8:0] pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square   <= '0;
      adjacent <= '0;
      across   <= '0;
    end else begin
      square   <= {square[1:0], pair_full[0][15:7]};
      adjacent <= {adjacent[0], pair_full[1][15:7]};
      across   <= pair_full[2][15:7];
    end
  end

  assign pair[0] = square[1];
  assign pair[1] = adjacent[0];
  assign pair[2] = adjacent[1];
  assign pair[3] = square[0];
  assign pair[4] = square[2];
  assign pair[5] = across;

  // LINEAR PRODUCTS
  logic [LINEAR_OUT*SUM_WIDTH-1:0] linear_q;

  for (genvar level = 0; level <= LINEAR_LEVELS; level++) begin : g_linear
    localparam int COUNT = reduced_rows(LINEAR_ROWS, level);
    logic [COUNT*SUM_WIDTH-1:0] rows;

    if (level == 0) begin : g_input
      for (genvar i = 0; i < LINEAR_TAPS; i++) begin : g_tap
        logic [9:0] coef;
        logic [7:0] data;

        assign coef = linear_coef[10*i +: 10];
        assign data = window[i];

        for (genvar k = 0; k < 7; k++) begin : g_row
          assign rows[SUM_WIDTH*(8*i+k) +: SUM_WIDTH] = SUM_WIDTH'({~(coef[9] & data[k]), coef[8:0] & {9{data[k]}}}) << k;
        end
        assign rows[SUM_WIDTH*(8*i+7) +: SUM_WIDTH] = SUM_WIDTH'({coef[9] & data[7], ~(coef[8:0] & {9{data[7]}})}) << 7;
      end
    end else begin : g_compress
      localparam int TRIPLES = reduced_rows(LINEAR_ROWS, level - 1) / 3;

      for (genvar t = 0; t < TRIPLES; t++) begin : g_triple
        logic [SUM_WIDTH-1:0] a;
        logic [SUM_WIDTH-1:0] b;
        logic [SUM_WIDTH-1:0] c;

        assign a = g_linear[level-1].rows[SUM_WIDTH*(3*t) +: SUM_WIDTH];
        assign b = g_linear[level-1].rows[SUM_WIDTH*(3*t+1) +: SUM_WIDTH];
        assign c = g_linear[level-1].rows[SUM_WIDTH*(3*t+2) +: SUM_WIDTH];
        assign rows[SUM_WIDTH*(2*t) +: SUM_WIDTH]   = a ^ b ^ c;
        assign rows[SUM_WIDTH*(2*t+1) +: SUM_WIDTH] = {(a[SUM_WIDTH-2:0] & b[SUM_WIDTH-2:0]) | (a[SUM_WIDTH-2:0] & c[SUM_WIDTH-2:0]) | (b[SUM_WIDTH-2:0] & c[SUM_WIDTH-2:0]), 1'b0};
      end
      for (genvar r = 2 * TRIPLES; r < COUNT; r++) begin : g_pass
        assign rows[SUM_WIDTH*r +: SUM_WIDTH] = g_linear[level-1].rows[SUM_WIDTH*(r+TRIPLES) +: SUM_WIDTH];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      linear_q <= (LINEAR_OUT*SUM_WIDTH)'(LINEAR_ZERO_ROW);
    end else begin
      linear_q <= g_linear[LINEAR_LEVELS].rows;
    end
  end

  // QUADRATIC PRODUCTS
  logic [MIXED_OUT*SUM_WIDTH-1:0] mixed_q;

  for (genvar level = 0; level <= MIXED_LEVELS; level++) begin : g_mixed
    localparam int COUNT = reduced_rows(MIXED_ROWS, level);
    logic [COUNT*SUM_WIDTH-1:0] rows;

    if (level == 0) begin : g_input
      assign rows[LINEAR_OUT*SUM_WIDTH-1:0] = linear_q;

      for (genvar j = 0; j < 6; j++) begin : g_term
        logic [7:0] coef;
        logic [8:0] data;

        assign coef = quad_coef[8*j +: 8];
        assign data = pair[j];

        for (genvar k = 0; k < 7; k++) begin : g_row
          assign rows[SUM_WIDTH*(LINEAR_OUT+8*j+k) +: SUM_WIDTH] = SUM_WIDTH'({~(data[8] & coef[k]), data[7:0] & {8{coef[k]}}}) << k;
        end
        assign rows[SUM_WIDTH*(LINEAR_OUT+8*j+7) +: SUM_WIDTH] = SUM_WIDTH'({data[8] & coef[7], ~(data[7:0] & {8{coef[7]}})}) << 7;
      end
    end else begin : g_compress
      localparam int TRIPLES = reduced_rows(MIXED_ROWS, level - 1) / 3;

      for (genvar t = 0; t < TRIPLES; t++) begin : g_triple
        logic [SUM_WIDTH-1:0] a;
        logic [SUM_WIDTH-1:0] b;
        logic [SUM_WIDTH-1:0] c;

        assign a = g_mixed[level-1].rows[SUM_WIDTH*(3*t) +: SUM_WIDTH];
        assign b = g_mixed[level-1].rows[SUM_WIDTH*(3*t+1) +: SUM_WIDTH];
        assign c = g_mixed[level-1].rows[SUM_WIDTH*(3*t+2) +: SUM_WIDTH];
        assign rows[SUM_WIDTH*(2*t) +: SUM_WIDTH]   = a ^ b ^ c;
        assign rows[SUM_WIDTH*(2*t+1) +: SUM_WIDTH] = {(a[SUM_WIDTH-2:0] & b[SUM_WIDTH-2:0]) | (a[SUM_WIDTH-2:0] & c[SUM_WIDTH-2:0]) | (b[SUM_WIDTH-2:0] & c[SUM_WIDTH-2:0]), 1'b0};
      end
      for (genvar r = 2 * TRIPLES; r < COUNT; r++) begin : g_pass
        assign rows[SUM_WIDTH*r +: SUM_WIDTH] = g_mixed[level-1].rows[SUM_WIDTH*(r+TRIPLES) +: SUM_WIDTH];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mixed_q <= (MIXED_OUT*SUM_WIDTH)'(MIXED_ZERO_ROW);
    end else begin
      mixed_q <= g_mixed[MIXED_LEVELS].rows;
    end
  end

  // FINAL COMPRESSION
  logic [2*SUM_WIDTH-1:0] final_q;

  for (genvar level = 0; level <= FINAL_LEVELS; level++) begin : g_final
    localparam int COUNT = reduced_rows(FINAL_ROWS, level);
    logic [COUNT*SUM_WIDTH-1:0] rows;

    if (level == 0) begin : g_input
      assign rows = {CORRECTION, mixed_q};
    end else begin : g_compress
      localparam int TRIPLES = reduced_rows(FINAL_ROWS, level - 1) / 3;

      for (genvar t = 0; t < TRIPLES; t++) begin : g_triple
        logic [SUM_WIDTH-1:0] a;
        logic [SUM_WIDTH-1:0] b;
        logic [SUM_WIDTH-1:0] c;

        assign a = g_final[level-1].rows[SUM_WIDTH*(3*t) +: SUM_WIDTH];
        assign b = g_final[level-1].rows[SUM_WIDTH*(3*t+1) +: SUM_WIDTH];
        assign c = g_final[level-1].rows[SUM_WIDTH*(3*t+2) +: SUM_WIDTH];
        assign rows[SUM_WIDTH*(2*t) +: SUM_WIDTH]   = a ^ b ^ c;
        assign rows[SUM_WIDTH*(2*t+1) +: SUM_WIDTH] = {(a[SUM_WIDTH-2:0] & b[SUM_WIDTH-2:0]) | (a[SUM_WIDTH-2:0] & c[SUM_WIDTH-2:0]) | (b[SUM_WIDTH-2:0] & c[SUM_WIDTH-2:0]), 1'b0};
      end
      for (genvar r = 2 * TRIPLES; r < COUNT; r++) begin : g_pass
        assign rows[SUM_WIDTH*r +: SUM_WIDTH] = g_final[level-1].rows[SUM_WIDTH*(r+TRIPLES) +: SUM_WIDTH];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_q <= '0;
    end else begin
      final_q <= g_final[FINAL_LEVELS].rows;
    end
  end

  // OUTPUT SCALING AND SATURATION
  logic [SUM_WIDTH-1:0] total;
  logic [SUM_WIDTH-7:0] total_scaled;
  logic                 total_negative;
  logic                 total_overflow;
  logic [9:0]           equalized;

  assign total          = final_q[SUM_WIDTH-1:0] + final_q[2*SUM_WIDTH-1:SUM_WIDTH];
  assign total_scaled   = total[SUM_WIDTH-1:6];
  assign total_negative = total_scaled[SUM_WIDTH-7];
  assign total_overflow = total_scaled[SUM_WIDTH-7:9] != {(SUM_WIDTH-15){total_negative}};
  assign equalized      = total_overflow ? {total_negative, {9{!total_negative}}} : total_scaled[9:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_sample <= '0;
    end else begin
      eq_sample <= equalized;
    end
  end

  // GATE AND FRAME
  logic [GATE_DELAY-1:0] gate_line;
  logic [GATE_DELAY-1:0] frame_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_line  <= '0;
      frame_line <= '0;
    end else begin
      gate_line  <= {gate_line[GATE_DELAY-2:0], sample_gate};
      frame_line <= {frame_line[GATE_DELAY-2:0], sample_frame};
    end
  end

  assign eq_gate  = gate_line[GATE_DELAY-1];
  assign eq_frame = frame_line[GATE_DELAY-1];

endmodule
