// On-chip clock controller: functional clock, launch and capture pair, scan clock.
module clock_controller (
  input  logic clk_func,
  input  logic scan_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic test_capture,
  output logic clk_out,
  output logic scan_enable
);

  // TEST CONTROL SYNCHRONIZERS
  logic test_mode_sync;
  logic scan_en_sync;

  synchronizer #(
    .STAGES (2)
  ) u_sync_test_mode (
    .clk   (clk_func),
    .rst_n (rst_n),
    .d     (test_mode),
    .q     (test_mode_sync)
  );

  synchronizer #(
    .STAGES (2)
  ) u_sync_scan_en (
    .clk   (clk_func),
    .rst_n (rst_n),
    .d     (scan_en),
    .q     (scan_en_sync)
  );

  // SEQUENCER
  logic shift_request;
  logic gate_idle;
  logic clock_select;  // 1 selects scan_clk, case analysis point
  logic gate_enable;
  logic pulse_start;
  logic pulse_hold;
  logic clock_select_next;
  logic gate_enable_next;
  logic pulse_start_next;

  assign shift_request = test_mode_sync & scan_en_sync;
  assign gate_idle = ~gate_enable & ~pulse_start & ~pulse_hold;

  // The select moves to scan_clk only after the gate has blocked one edge, and
  // the gate opens again only one cycle after the select has come back.
  assign clock_select_next = shift_request & (clock_select | gate_idle);
  assign gate_enable_next = test_mode_sync ? (pulse_start | pulse_hold) : ~clock_select;

  // test_capture is static during a pattern and is read only as shift ends.
  assign pulse_start_next = clock_select & ~shift_request & test_mode_sync & test_capture;

  // Every reset value equals the next state in functional mode, so the raw
  // reset's release changes no flip-flop here.
  always_ff @(posedge clk_func or negedge rst_n) begin
    if (!rst_n) begin
      clock_select <= 1'b0;
      gate_enable  <= 1'b1;
      pulse_start  <= 1'b0;
      pulse_hold   <= 1'b0;
    end else begin
      clock_select <= clock_select_next;
      gate_enable  <= gate_enable_next;
      pulse_start  <= pulse_start_next;
      pulse_hold   <= pulse_start;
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
  // The port and not its synchronized copy, so that in shift it has scan_en's
  // own timing. The select keeps it low while the functional clock is passed.
  assign scan_enable = scan_en & clock_select;

endmodule
