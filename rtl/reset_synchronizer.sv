// Reset with asynchronous assertion and release on the second clock edge.
module reset_synchronizer (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic release_sync;

  synchronizer #(
    .STAGES (2)
  ) u_release (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (1'b1),
    .q     (release_sync)
  );

  // Scan drives the domain reset straight from the port in test mode, so that the
  // tester controls every asynchronous clear and the chains never clear themselves.
  assign rst_out_n = test_mode ? rst_in_n : release_sync;

endmodule
