`timescale 1ns / 1ps

// Watches the scan enable at a leaf flop against the clock edges that reach it.
module enable_checker #(
  parameter NAME = "leaf"
) (
  input logic tree,
  input logic select,
  input logic leaf,
  input logic enable,
  input logic scan_en,
  input logic active
);

  int  errors = 0;
  real setup = 0.0;
  real hold = 0.0;
  real last_move = -1.0e9;
  real last_edge = -1.0e9;
  bit  scan_edges [$];

  task automatic set_window(input real setup_time, input real hold_time);
    setup = setup_time;
    hold = hold_time;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0s at %0.3f ns: %0s", NAME, $realtime, message);
  endtask

  // Each edge at the controller output is a functional or a scan edge, and
  // it reaches the leaf in the same order.
  always @(posedge tree) begin
    scan_edges.push_back(select === 1'b1);
  end

  always @(enable) begin
    if (active && $realtime - last_edge < hold) begin
      fail($sformatf("scan enable moved %0.3f ns after a clock edge, hold %0.3f", $realtime - last_edge, hold));
    end
    last_move = $realtime;
  end

  always @(posedge leaf) begin
    bit scan;
    last_edge = $realtime;
    if (scan_edges.size() == 0) begin
      if (active) begin
        fail("clock edge at the leaf with none at the controller output");
      end
    end else begin
      scan = scan_edges.pop_front();
      if (active) begin
        if (!scan && enable !== 1'b0) begin
          fail("functional edge while the scan enable is high");
        end else if (scan && enable !== scan_en) begin
          fail("scan edge while the scan enable differs from scan_en");
        end
        if ($realtime - last_move < setup) begin
          fail($sformatf("scan enable moved %0.3f ns before a clock edge, setup %0.3f", $realtime - last_move, setup));
        end
      end
    end
  end

endmodule
