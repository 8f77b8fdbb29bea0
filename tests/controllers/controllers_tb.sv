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

  // The scan enables are judged against the minimum reset lengths.
  localparam real CH_RESET_MIN = 37.5;
  localparam real SYS_RESET_MIN = 75.0;

  exit_checker #(
    .NAME   ("u_occ_ch"),
    .SETTLE (CH_RESET_MIN)
  ) u_exit_ch (
    .clock_select (u_occ_ch.clock_select),
    .clk_out      (clk_ch_tree),
    .scan_en      (scan_en),
    .rst_n        (rst_ch_n),
    .active       (active)
  );

  exit_checker #(
    .NAME   ("u_occ_sys"),
    .SETTLE (SYS_RESET_MIN)
  ) u_exit_sys (
    .clock_select (u_occ_sys.clock_select),
    .clk_out      (clk_sys_tree),
    .scan_en      (scan_en),
    .rst_n        (rst_sys_n),
    .active       (active)
  );

  exit_checker #(
    .NAME   ("u_test_mux_axi"),
    .SETTLE (SYS_RESET_MIN)
  ) u_exit_axi (
    .clock_select (u_test_mux_axi.clock_select),
    .clk_out      (clk_axi_tree),
    .scan_en      (scan_en),
    .rst_n        (rst_sys_n),
    .active       (active)
  );

  // The RTL controllers switch in zero time, so there is nothing to settle.
  task automatic wait_quiet();
  endtask

  // EXIT RESETS
  // Both resets follow the fall of test_mode at a delay that grows with the session's phase, so
  // they come before, between and after the select moves. +exit_resets=0 leaves them out, which
  // the exit checkers must report.
  localparam real RESET_STEP = 12.0;

  int exit_resets = 1;

  initial begin
    if (!$value$plusargs("exit_resets=%d", exit_resets)) begin
      exit_resets = 1;
    end
  end

  task automatic test_mode_changed(input logic mode, input int phase);
    if (mode === 1'b0) begin
      fork
        exit_reset(phase);
      join_none
    end
  endtask

  task automatic exit_reset(input int phase);
    #(1.0 + phase * RESET_STEP);
    if (exit_resets != 0) begin
      rst_ch_n = 1'b0;
      rst_sys_n = 1'b0;
      #(CH_RESET_MIN);
      rst_ch_n = 1'b1;
      #(SYS_RESET_MIN - CH_RESET_MIN);
      rst_sys_n = 1'b1;
    end
    #(4.0 * SYS_RESET_MIN);
    u_exit_ch.check_settled("test mode exit");
    u_exit_sys.check_settled("test mode exit");
    u_exit_axi.check_settled("test mode exit");
  endtask

  // SEQUENCE
  initial begin
    int total;

    run_sequence();

    #(8.0 * SYS_RESET_MIN);
    u_exit_ch.check_settled("end of the run");
    u_exit_sys.check_settled("end of the run");
    u_exit_axi.check_settled("end of the run");
    total = errors + u_check_ch.errors + u_check_sys.errors + u_check_axi.errors + u_exit_ch.errors + u_exit_sys.errors
            + u_exit_axi.errors;
    $display("%0d sessions, %0d captures, %0d errors", sessions, captures, total);
    $display("exits with scan_en high, functional edges before and in the exit reset: u_occ_ch %0d, %0d, %0d; u_occ_sys %0d, %0d, %0d; u_test_mux_axi %0d, %0d, %0d",
             u_exit_ch.exits, u_exit_ch.edges_before_reset, u_exit_ch.edges_in_reset, u_exit_sys.exits,
             u_exit_sys.edges_before_reset, u_exit_sys.edges_in_reset, u_exit_axi.exits, u_exit_axi.edges_before_reset,
             u_exit_axi.edges_in_reset);
    if (u_exit_ch.exits == 0 || u_exit_sys.exits == 0 || u_exit_axi.exits == 0) begin
      $display("ERROR: a controller left test mode with scan_en high in no session");
      total++;
    end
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
