// Glitch-free switch of a functional clock to scan_clk in test mode.
module test_clock_mux (
  input  logic clk_func,
  input  logic scan_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out,
  output logic scan_enable
);

  // TEST MODE SYNCHRONIZER
  logic test_mode_sync;

  synchronizer #(
    .STAGES (2)
  ) u_sync_test_mode (
    .clk   (clk_func),
    .rst_n (rst_n),
    .d     (test_mode),
    .q     (test_mode_sync)
  );

  // SEQUENCER
  logic clock_select;  // 1 selects scan_clk, case analysis point
  logic gate_enable;
  logic clock_select_next;
  logic gate_enable_next;

  // The gate closes one cycle before the select moves to scan_clk and opens
  // one cycle after it has moved back.
  assign clock_select_next = test_mode_sync & (clock_select | ~gate_enable);
  assign gate_enable_next = ~test_mode_sync & ~clock_select;

  always_ff @(posedge clk_func or negedge rst_n) begin
    if (!rst_n) begin
      clock_select <= 1'b0;
      gate_enable  <= 1'b1;
    end else begin
      clock_select <= clock_select_next;
      gate_enable  <= gate_enable_next;
    end
  end

  // CLOCK PATH
  logic clock_gated;

  clock_gate u_clock_gate (
    .clk         (clk_func),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gclk        (clock_gated)
  );

  clock_mux u_clock_mux (
    .clk0    (clock_gated),
    .clk1    (scan_clk),
    .select  (clock_select),
    .clk_out (clk_out)
  );

  // SCAN ENABLE
  assign scan_enable = scan_en & clock_select;

endmodule
