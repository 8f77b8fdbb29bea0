`timescale 1ns / 1ps

// Clock controllers and the clk_axi test mux through every mode change.
module controllers_tb;

  `include "sessions.svh"

  // DESIGN
  logic clk_ch_tree;
  logic clk_sys_tree;
  logic clk_axi_tree;
  logic scan_enable_ch;
  logic scan_enable_sys;
  logic scan_enable_axi;

  clock_controller u_occ_ch (
    .clk_func     (clk_ch),
    .scan_clk     (scan_clk),
    .rst_n        (rst_ch_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .test_capture (test_capture_ch),
    .clk_out      (clk_ch_tree),
    .scan_enable  (scan_enable_ch)
  );

  clock_controller u_occ_sys (
    .clk_func     (clk_sys),
    .scan_clk     (scan_clk),
    .rst_n        (rst_sys_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .test_capture (test_capture_sys),
    .clk_out      (clk_sys_tree),
    .scan_enable  (scan_enable_sys)
  );

  test_clock_mux u_test_mux_axi (
    .clk_func    (clk_axi),
    .scan_clk    (scan_clk),
    .rst_n       (rst_sys_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .clk_out     (clk_axi_tree),
    .scan_enable (scan_enable_axi)
  );

  // CHECKERS
  clock_checker #(
    .NAME   ("u_occ_ch"),
    .PERIOD (CH_PERIOD)
  ) u_check_ch (
    .clk_func     (clk_ch),
    .scan_clk     (scan_clk),
    .clock_select (u_occ_ch.clock_select),
    .clock_gated  (u_occ_ch.clock_gated),
    .clk_out      (clk_ch_tree),
    .scan_en      (scan_en),
    .scan_enable  (scan_enable_ch),
    .active       (active)
  );

  clock_checker #(
    .NAME   ("u_occ_sys"),
    .PERIOD (SYS_PERIOD)
  ) u_check_sys (
    .clk_func     (clk_sys),
    .scan_clk     (scan_clk),
    .clock_select (u_occ_sys.clock_select),
    .clock_gated  (u_occ_sys.clock_gated),
    .clk_out      (clk_sys_tree),
    .scan_en      (scan_en),
    .scan_enable  (scan_enable_sys),
    .active       (active)
  );

  clock_checker #(
    .NAME   ("u_test_mux_axi"),
    .PERIOD (AXI_PERIOD)
  ) u_check_axi (
    .clk_func     (clk_axi),
    .scan_clk     (scan_clk),
    .clock_select (u_test_mux_axi.clock_select),
    .clock_gated  (u_test_mux_axi.clock_gated),
    .clk_out      (clk_axi_tree),
    .scan_en      (scan_en),
    .scan_enable  (scan_enable_axi),
    .active       (active)
  );

  // The RTL controllers switch in zero time, so there is nothing to settle.
  task automatic wait_quiet();
  endtask

  // SEQUENCE
  initial begin
    int total;

    run_sequence();

    total = errors + u_check_ch.errors + u_check_sys.errors + u_check_axi.errors;
    $display("%0d sessions, %0d captures, %0d errors", sessions, captures, total);
    if (total == 0 && sessions == 3 * 2 * PHASES) begin
      $display("CONTROLLERS PASS");
    end else begin
      $display("CONTROLLERS FAIL");
    end
    $finish;
  end

  initial begin
    #(2ms);
    $display("CONTROLLERS FAIL (watchdog)");
    $finish;
  end

endmodule
