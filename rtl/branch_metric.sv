// Branch metrics against sixteen adaptive branch levels.
module branch_metric (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [9:0]    corrected_sample,    // z(m) in cycle T+2
  output logic [127:0]  branch_metrics,      // BM_b(m) at [8*b +: 8], from edge T+3

  // LEVEL ADAPTATION
  input  logic          level_adapt_enable,
  input  logic [2:0]    level_step,
  input  logic          update_gate,         // decision record of sample m in cycle Dm
  input  logic          update_valid,
  input  logic [3:0]    update_branch,
  input  logic [9:0]    update_sample,

  // HOST ACCESS
  input  logic          level_write,
  input  logic [3:0]    level_index,
  input  logic [9:0]    level_wdata,
  output logic [159:0]  branch_levels        // L_b at [10*b +: 10]
);

  // RESET LEVELS
  localparam logic [159:0] RESET_LEVELS = {
    10'sd128, 10'sd96,  10'sd32,  10'sd0,   -10'sd32, 10'sd0,   -10'sd64, -10'sd96,
    10'sd96,  10'sd64,  10'sd0,   10'sd32,  10'sd0,   -10'sd32, -10'sd96, -10'sd128
  };

  logic [15:0] level_accumulator [16];

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      branch_levels[10*b +: 10] = level_accumulator[b][15:6];
    end
  end

  // ADAPTATION STEP
  // Both saturated results are formed beside the compare, which leaves one mux after it.
  logic signed [15:0] selected_accumulator;
  logic signed [9:0]  selected_level;
  logic signed [16:0] raised;
  logic signed [16:0] lowered;
  logic signed [15:0] raised_saturated;
  logic signed [15:0] lowered_saturated;
  logic               sample_above;
  logic               sample_below;
  logic               adapt;
  logic [15:0]        adapted_accumulator;

  assign selected_accumulator = level_accumulator[update_branch];
  assign selected_level       = selected_accumulator[15:6];
  assign raised               = selected_accumulator + (17'sd1 <<< level_step);
  assign lowered              = selected_accumulator - (17'sd1 <<< level_step);
  assign raised_saturated     = (raised[16] != raised[15]) ? 16'h7fff : raised[15:0];
  assign lowered_saturated    = (lowered[16] != lowered[15]) ? 16'h8000 : lowered[15:0];
  assign sample_above         = $signed(update_sample) > selected_level;
  assign sample_below         = $signed(update_sample) < selected_level;
  assign adapt                = level_adapt_enable && update_gate && update_valid && (sample_above || sample_below);
  assign adapted_accumulator  = sample_above ? raised_saturated : lowered_saturated;

  // LEVEL ACCUMULATORS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 16; b++) begin
        level_accumulator[b] <= {RESET_LEVELS[10*b +: 10], 6'd0};
      end
    end else begin
      for (int b = 0; b < 16; b++) begin
        if (level_write && (level_index == 4'(b))) begin
          level_accumulator[b] <= {level_wdata, 6'd0};
        end else if (adapt && (update_branch == 4'(b))) begin
          level_accumulator[b] <= adapted_accumulator;
        end
      end
    end
  end

  // BRANCH METRICS
  // Both differences are formed at once, and the one that is not negative is kept.
  logic [127:0] metric_next;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      logic [10:0] rising;
      logic [9:0]  falling;
      logic [9:0]  magnitude;
      rising    = {corrected_sample[9], corrected_sample} - {level_accumulator[b][15], level_accumulator[b][15:6]};
      falling   = level_accumulator[b][15:6] - corrected_sample;
      magnitude = rising[10] ? falling : rising[9:0];
      metric_next[8*b +: 8] = (magnitude[9:8] != 2'd0) ? 8'd255 : magnitude[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_metrics <= 128'd0;
    end else begin
      branch_metrics <= metric_next;
    end
  end

endmodule
