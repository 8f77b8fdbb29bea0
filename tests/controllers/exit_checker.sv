`timescale 1ns / 1ps

// Watches the functional edges that follow a select fall with scan_en high.
module exit_checker #(
  parameter NAME = "clock",
  parameter real SETTLE = 37.5
) (
  input logic clock_select,
  input logic clk_out,
  input logic scan_en,
  input logic rst_n,
  input logic active
);

  int  errors = 0;
  int  exits = 0;
  int  edges_before_reset = 0;
  int  edges_in_reset = 0;
  real settle_end = -1.0;
  real unsafe_edge = -1.0;

  // SETTLING WINDOW
  // The enable is untimed from its select, so it is taken as unsettled for SETTLE after the fall.
  always @(negedge clock_select) begin
    if (active && scan_en === 1'b1) begin
      exits++;
      settle_end = $realtime + SETTLE;
    end
  end

  // FUNCTIONAL EDGES
  // An edge in the window loads what a shifting flip-flop happens to take, which only a later
  // reset of the domain makes harmless.
  always @(posedge clk_out) begin
    if (active && clock_select === 1'b0 && $realtime < settle_end) begin
      if (rst_n === 1'b0) begin
        edges_in_reset++;
      end else begin
        edges_before_reset++;
        if (unsafe_edge < 0.0) begin
          unsafe_edge = $realtime;
        end
      end
    end
  end

  always @(negedge rst_n) begin
    unsafe_edge = -1.0;
  end

  task automatic check_settled(input string window);
    if (unsafe_edge >= 0.0) begin
      errors++;
      $display("ERROR %0s at %0.3f ns: functional edge at %0.3f ns while the scan enable settled, and no reset of the domain followed (%0s)",
               NAME, $realtime, unsafe_edge, window);
      unsafe_edge = -1.0;
    end
  endtask

endmodule
