`timescale 1ns / 1ps

// Watches one controller output for narrow phases, unsafe select moves and pulse counts.
module clock_checker #(
  parameter NAME = "clock",
  parameter real PERIOD = 10.0
) (
  input logic clk_func,
  input logic scan_clk,
  input logic clock_select,
  input logic clock_gated,
  input logic clk_out,
  input logic scan_en,
  input logic scan_enable,
  input logic active
);

  int  errors = 0;
  int  func_pulses = 0;
  int  scan_pulses = 0;
  int  func_edges = 0;
  real func_pulse_time [0:1];
  real last_change = 0.0;
  real last_gated_rise = -1.0;
  bit  seen_change = 1'b0;

  task automatic clear_counts();
    func_pulses = 0;
    scan_pulses = 0;
    func_edges = 0;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0s at %0.3f ns: %0s", NAME, $realtime, message);
  endtask

  // PHASE WIDTHS
  // Zero-width glitches show up as two changes in one time step.
  always @(clk_out) begin
    if (active) begin
      if (clk_out !== 1'b0 && clk_out !== 1'b1) begin
        fail("output unknown");
      end else if (seen_change && $realtime - last_change < PERIOD / 2.0 - 0.002) begin
        fail($sformatf("%0s phase of %0.3f ns", clk_out ? "low" : "high", $realtime - last_change));
      end
    end
    last_change = $realtime;
    seen_change = 1'b1;
  end

  // SELECT MOVES
  always @(posedge clock_gated) begin
    last_gated_rise = $realtime;
    if (active && clock_select) begin
      fail("gate passes a clock while scan_clk is selected");
    end
  end

  always @(clock_select) begin
    if (active) begin
      if (scan_clk !== 1'b0) begin
        fail("select moved while scan_clk is high");
      end
      if (clock_gated !== 1'b0 || last_gated_rise == $realtime) begin
        fail("select moved while the gate passes a clock");
      end
    end
  end

  // SCAN ENABLE
  // Checked just after any of the three moves, once the AND has settled.
  always @(scan_en or clock_select or scan_enable) begin
    #0.001;
    if (active) begin
      if (scan_enable !== 1'b0 && clock_select === 1'b0) begin
        fail("scan enable high while the functional clock is selected");
      end else if (clock_select === 1'b1 && scan_enable !== scan_en) begin
        fail("scan enable differs from scan_en while scan_clk is selected");
      end
    end
  end

  // PULSE COUNTS
  always @(posedge clk_func) begin
    func_edges++;
  end

  always @(posedge clk_out) begin
    if (clock_select) begin
      scan_pulses++;
    end else begin
      if (active && scan_enable !== 1'b0) begin
        fail("functional pulse while the scan enable is high");
      end
      if (func_pulses < 2) begin
        func_pulse_time[func_pulses] = $realtime;
      end
      func_pulses++;
    end
  end

endmodule
