`timescale 1ns / 1ps

// Watches one clock net for phases shorter than the minimum pulse widths of its cells.
module pulse_checker #(
  parameter NAME = "clock"
) (
  input logic clk,
  input logic active
);

  int  errors = 0;
  real min_high = 0.0;
  real min_low = 0.0;
  real narrowest_high = 1.0e9;
  real narrowest_low = 1.0e9;
  real last_change = 0.0;
  bit  seen_change = 1'b0;

  task automatic set_limits(input real high, input real low);
    min_high = high;
    min_low = low;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0s at %0.3f ns: %0s", NAME, $realtime, message);
  endtask

  always @(clk) begin
    real width;
    width = $realtime - last_change;
    if (active && seen_change) begin
      if (clk === 1'b0) begin
        if (width < narrowest_high) begin
          narrowest_high = width;
        end
        if (width < min_high) begin
          fail($sformatf("high phase of %0.3f ns, minimum %0.3f", width, min_high));
        end
      end else if (clk === 1'b1) begin
        if (width < narrowest_low) begin
          narrowest_low = width;
        end
        if (width < min_low) begin
          fail($sformatf("low phase of %0.3f ns, minimum %0.3f", width, min_low));
        end
      end else begin
        fail("clock unknown");
      end
    end
    last_change = $realtime;
    seen_change = 1'b1;
  end

endmodule
