// Sign-error LMS adaptation of the equalizer coefficients.
module eq_adapt #(
  parameter int LINEAR_TAPS = 15
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [7:0]                sample,
  input  logic                      adapt_enable,
  input  logic [2:0]                step,
  input  logic                      decision_gate,
  input  logic [10:0]               decision_error,
  input  logic                      linear_write,
  input  logic                      quad_write,
  input  logic [4:0]                coef_index,
  input  logic [9:0]                coef_wdata,
  output logic [LINEAR_TAPS*10-1:0] linear_coef,
  output logic [6*8-1:0]            quad_coef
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

  localparam int MAIN_TAP        = (LINEAR_TAPS - 1) / 2;
  localparam int ALIGN           = 46;                          // history[ALIGN+i] holds x(m+c-i) while the record of m is valid
  localparam int HISTORY_DEPTH   = ALIGN + LINEAR_TAPS;
  localparam int COEFFICIENTS    = LINEAR_TAPS + 6;
  localparam int PAIR_LEVELS     = levels_to_two(8);
  localparam int PAIR_CORRECTION = 128 + 128 - 32768;           // constant of the 8 x 8 Baugh-Wooley rows

  // SAMPLE HISTORY
  // No reset is needed here, because the host can enable adaptation only
  // after the init sweep, long after the history has refilled.
  logic [HISTORY_DEPTH-1:0][7:0] history;

  always_ff @(posedge clk) begin
    history <= {history[HISTORY_DEPTH-2:0], sample};
  end

  // PAIR PRODUCTS
  // Formed as in the equalizer, two cycles ahead of the record
  logic [2:0][31:0] pair_carry_save;
  logic [2:0][15:0] pair_full;

  for (genvar p = 0; p < 3; p++) begin : g_pair
    logic [7:0] newest;
    logic [7:0] other;

    assign newest = history[ALIGN+MAIN_TAP-3];
    assign other  = history[ALIGN+MAIN_TAP-3+p];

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

    always_ff @(posedge clk) begin
      pair_carry_save[p] <= g_level[PAIR_LEVELS].rows;
    end

    assign pair_full[p] = pair_carry_save[p][15:0] + pair_carry_save[p][31:16] + 16'(PAIR_CORRECTION);
  end

  logic [2:0][8:0] square;      // x(m+1), x(m), x(m-1) squared
  logic [1:0][8:0] adjacent;    // x(m+1) x(m), x(m) x(m-1)
  logic [8:0]      across;      // x(m+1) x(m-1)
  logic [5:0][8:0] pair;

  always_ff @(posedge clk) begin
    square   <= {square[1:0], pair_full[0][15:7]};
    adjacent <= {adjacent[0], pair_full[1][15:7]};
    across   <= pair_full[2][15:7];
  end

  assign pair[0] = square[1];
  assign pair[1] = adjacent[0];
  assign pair[2] = adjacent[1];
  assign pair[3] = square[0];
  assign pair[4] = square[2];
  assign pair[5] = across;

  // UPDATE CONTROL
  // Only a nonzero error updates, so its sign bit alone picks the direction.
  logic update;
  logic subtract;

  assign update   = adapt_enable && decision_gate && (decision_error != '0);
  assign subtract = !decision_error[10];

  // ACCUMULATORS
  // Linear taps first, then the quadratic terms. The shifted sample is added
  // to the low bits only. The high bits choose among their own value plus one,
  // minus one or unchanged, and only those two changes can saturate.
  for (genvar n = 0; n < COEFFICIENTS; n++) begin : g_coef
    localparam bit LINEAR = n < LINEAR_TAPS;
    localparam int WIDTH  = LINEAR ? 22 : 20;                   // accumulator
    localparam int LOW    = LINEAR ? 15 : 16;                   // shifted sample
    localparam int HIGH   = WIDTH - LOW;

    logic [8:0]       data;
    logic             write;
    logic [WIDTH-1:0] write_value;
    logic [WIDTH-1:0] acc;

    if (LINEAR) begin : g_linear
      assign data        = {history[ALIGN+n][7], history[ALIGN+n]};
      assign write       = linear_write && coef_index == 5'(n);
      assign write_value = WIDTH'({coef_wdata, 12'b0});
      assign linear_coef[10*n +: 10] = acc[WIDTH-1 -: 10];
    end else begin : g_quad
      assign data        = pair[n-LINEAR_TAPS];
      assign write       = quad_write && coef_index == 5'(n - LINEAR_TAPS);
      assign write_value = WIDTH'({coef_wdata[7:0], 12'b0});
      assign quad_coef[8*(n-LINEAR_TAPS) +: 8] = acc[WIDTH-1 -: 8];
    end

    logic [LOW-1:0]   shifted;
    logic [LOW-1:0]   addend;
    logic [LOW:0]     low_sum;
    logic [HIGH-1:0]  high;
    logic [HIGH-1:0]  high_up;
    logic [HIGH-1:0]  high_down;
    logic             at_max;
    logic             at_min;
    logic             up;
    logic             down;
    logic [HIGH-1:0]  high_next;
    logic [WIDTH-1:0] next;

    assign shifted   = LOW'($signed(data)) << step;
    assign addend    = shifted ^ {LOW{subtract}};
    assign low_sum   = {1'b0, acc[LOW-1:0]} + {1'b0, addend} + (LOW+1)'(subtract);
    assign high      = acc[WIDTH-1:LOW];
    assign high_up   = high + 1'b1;
    assign high_down = high - 1'b1;
    assign at_max    = high == {1'b0, {(HIGH-1){1'b1}}};
    assign at_min    = high == {1'b1, {(HIGH-1){1'b0}}};
    assign up        = low_sum[LOW] && !addend[LOW-1];
    assign down      = !low_sum[LOW] && addend[LOW-1];

    assign high_next = up ? high_up : (down ? high_down : high);
    assign next      = (up && at_max) ? {1'b0, {(WIDTH-1){1'b1}}}
                     : (down && at_min) ? {1'b1, {(WIDTH-1){1'b0}}}
                     : {high_next, low_sum[LOW-1:0]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        acc <= (n == MAIN_TAP) ? WIDTH'(64 << 12) : '0;
      end else if (write) begin
        acc <= write_value;
      end else if (update) begin
        acc <= next;
      end
    end
  end

endmodule
