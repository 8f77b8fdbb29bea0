`timescale 1ns / 1ps

// Clock controllers of the routed netlist with their delays, through every mode change.
module timed_tb;

  `include "sessions.svh"

  // SETTLING
  // Every raw clock edge has reached the controller outputs after this time.
  // Pulse counts are cleared and read only when no edge is on its way.
  localparam real SETTLE = 5.0;

  real last_rise [0:2] = '{-100.0, -100.0, -100.0};

  always @(posedge clk_ch) last_rise[0] = $realtime;
  always @(posedge clk_sys) last_rise[1] = $realtime;
  always @(posedge clk_axi) last_rise[2] = $realtime;

  task automatic wait_quiet();
    while ($realtime - last_rise[0] < SETTLE || $realtime - last_rise[1] < SETTLE || $realtime - last_rise[2] < SETTLE) begin
      #0.1;
    end
  endtask

  // The exit resets and their checks belong to the untimed bench.
  task automatic test_mode_changed(input logic mode, input int phase);
  endtask

  // DESIGN
  logic ch_tree, ch_select, ch_gated, ch_scan, ch_leaf, ch_enable;
  logic sys_tree, sys_select, sys_gated, sys_scan, sys_leaf, sys_enable;
  logic axi_tree, axi_select, axi_gated, axi_scan, axi_leaf, axi_enable;

  controllers_netlist dut (
    .clk_ch           (clk_ch),
    .clk_sys          (clk_sys),
    .clk_axi          (clk_axi),
    .scan_clk         (scan_clk),
    .rst_ch_n         (rst_ch_n),
    .rst_sys_n        (rst_sys_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .test_capture_ch  (test_capture_ch),
    .test_capture_sys (test_capture_sys),
    .ch_tree          (ch_tree),
    .ch_select        (ch_select),
    .ch_gated         (ch_gated),
    .ch_scan          (ch_scan),
    .ch_leaf          (ch_leaf),
    .ch_enable        (ch_enable),
    .sys_tree         (sys_tree),
    .sys_select       (sys_select),
    .sys_gated        (sys_gated),
    .sys_scan         (sys_scan),
    .sys_leaf         (sys_leaf),
    .sys_enable       (sys_enable),
    .axi_tree         (axi_tree),
    .axi_select       (axi_select),
    .axi_gated        (axi_gated),
    .axi_scan         (axi_scan),
    .axi_leaf         (axi_leaf),
    .axi_enable       (axi_enable)
  );

  // CHECKERS
  // The select, gate and scan inputs are taken at the mux pins. Phase widths
  // are held to the cells' minimum pulse widths by the pulse checkers, so the
  // untimed checker's half-period limit is set to zero. Its scan enable
  // inputs are tied low because the enable reaches the flops some
  // nanoseconds after the select. The enable checkers judge it at the leaf
  // flop, against the edges that arrive there.
  clock_checker #(
    .NAME   ("u_occ_ch"),
    .PERIOD (0.0)
  ) u_check_ch (
    .clk_func     (clk_ch),
    .scan_clk     (ch_scan),
    .clock_select (ch_select),
    .clock_gated  (ch_gated),
    .clk_out      (ch_tree),
    .scan_en      (1'b0),
    .scan_enable  (1'b0),
    .active       (active)
  );

  clock_checker #(
    .NAME   ("u_occ_sys"),
    .PERIOD (0.0)
  ) u_check_sys (
    .clk_func     (clk_sys),
    .scan_clk     (sys_scan),
    .clock_select (sys_select),
    .clock_gated  (sys_gated),
    .clk_out      (sys_tree),
    .scan_en      (1'b0),
    .scan_enable  (1'b0),
    .active       (active)
  );

  clock_checker #(
    .NAME   ("u_test_mux_axi"),
    .PERIOD (0.0)
  ) u_check_axi (
    .clk_func     (clk_axi),
    .scan_clk     (axi_scan),
    .clock_select (axi_select),
    .clock_gated  (axi_gated),
    .clk_out      (axi_tree),
    .scan_en      (1'b0),
    .scan_enable  (1'b0),
    .active       (active)
  );

  pulse_checker #(.NAME ("u_occ_ch output")) u_width_ch (.clk (ch_tree), .active (active));
  pulse_checker #(.NAME ("u_occ_ch leaf")) u_width_ch_leaf (.clk (ch_leaf), .active (active));
  pulse_checker #(.NAME ("u_occ_sys output")) u_width_sys (.clk (sys_tree), .active (active));
  pulse_checker #(.NAME ("u_occ_sys leaf")) u_width_sys_leaf (.clk (sys_leaf), .active (active));
  pulse_checker #(.NAME ("u_test_mux_axi output")) u_width_axi (.clk (axi_tree), .active (active));
  pulse_checker #(.NAME ("u_test_mux_axi leaf")) u_width_axi_leaf (.clk (axi_leaf), .active (active));

  enable_checker #(
    .NAME ("u_occ_ch leaf")
  ) u_enable_ch (
    .tree    (ch_tree),
    .select  (ch_select),
    .leaf    (ch_leaf),
    .enable  (ch_enable),
    .scan_en (scan_en),
    .active  (active)
  );

  enable_checker #(
    .NAME ("u_occ_sys leaf")
  ) u_enable_sys (
    .tree    (sys_tree),
    .select  (sys_select),
    .leaf    (sys_leaf),
    .enable  (sys_enable),
    .scan_en (scan_en),
    .active  (active)
  );

  enable_checker #(
    .NAME ("u_test_mux_axi leaf")
  ) u_enable_axi (
    .tree    (axi_tree),
    .select  (axi_select),
    .leaf    (axi_leaf),
    .enable  (axi_enable),
    .scan_en (scan_en),
    .active  (active)
  );

  // LIMITS AND DELAYS
  // The run script reads the minimum pulse widths from the kit's Liberty and
  // the scan enable's setup and hold at the leaf flops from the SDF file.
  string sdf_file;

  initial begin
    real high;
    real low;
    real setup;
    real hold;
    string role;
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      fail("no +sdf file");
    end else begin
      $sdf_annotate(sdf_file, dut);
    end
    foreach (last_rise[index]) begin
      role = index == 0 ? "ch" : (index == 1 ? "sys" : "axi");
      if (!$value$plusargs({"min_high_", role, "=%f"}, high) || !$value$plusargs({"min_low_", role, "=%f"}, low) ||
          !$value$plusargs({"enable_setup_", role, "=%f"}, setup) ||
          !$value$plusargs({"enable_hold_", role, "=%f"}, hold)) begin
        fail($sformatf("no pulse width limits or enable window for %0s", role));
      end
      case (index)
        0: begin
          u_width_ch.set_limits(high, low);
          u_width_ch_leaf.set_limits(high, low);
          u_enable_ch.set_window(setup, hold);
        end
        1: begin
          u_width_sys.set_limits(high, low);
          u_width_sys_leaf.set_limits(high, low);
          u_enable_sys.set_window(setup, hold);
        end
        default: begin
          u_width_axi.set_limits(high, low);
          u_width_axi_leaf.set_limits(high, low);
          u_enable_axi.set_window(setup, hold);
        end
      endcase
    end
  end

  // Functional edges reach the outputs within SETTLE, which the counts rely on.
  real latency [0:2] = '{0.0, 0.0, 0.0};
  real leaf_latency [0:2] = '{0.0, 0.0, 0.0};

  task automatic measure(input int index, input logic select, inout real worst);
    if (active && !select) begin
      if ($realtime - last_rise[index] > worst) begin
        worst = $realtime - last_rise[index];
      end
    end
  endtask

  always @(posedge ch_tree) measure(0, ch_select, latency[0]);
  always @(posedge sys_tree) measure(1, sys_select, latency[1]);
  always @(posedge axi_tree) measure(2, axi_select, latency[2]);
  always @(posedge ch_leaf) measure(0, ch_select, leaf_latency[0]);
  always @(posedge sys_leaf) measure(1, sys_select, leaf_latency[1]);
  always @(posedge axi_leaf) measure(2, axi_select, leaf_latency[2]);

  // SEQUENCE
  initial begin
    int total;

    run_sequence();

    // FIGURES
    report("u_occ_ch", latency[0], leaf_latency[0], u_width_ch.narrowest_high, u_width_ch.narrowest_low,
           u_width_ch_leaf.narrowest_high, u_width_ch_leaf.narrowest_low, u_width_ch.min_high, u_width_ch.min_low);
    report("u_occ_sys", latency[1], leaf_latency[1], u_width_sys.narrowest_high, u_width_sys.narrowest_low,
           u_width_sys_leaf.narrowest_high, u_width_sys_leaf.narrowest_low, u_width_sys.min_high, u_width_sys.min_low);
    report("u_test_mux_axi", latency[2], leaf_latency[2], u_width_axi.narrowest_high, u_width_axi.narrowest_low,
           u_width_axi_leaf.narrowest_high, u_width_axi_leaf.narrowest_low, u_width_axi.min_high, u_width_axi.min_low);
    foreach (latency[index]) begin
      if (latency[index] >= SETTLE) begin
        fail($sformatf("an output edge came %0.3f ns after its clock edge, beyond the %0.1f ns settle time",
                       latency[index], SETTLE));
      end
      if (leaf_latency[index] <= latency[index] || latency[index] <= 0.0) begin
        fail("the clock paths carry no delays, so the SDF file was not applied");
      end
    end

    total = errors + u_check_ch.errors + u_check_sys.errors + u_check_axi.errors + u_width_ch.errors +
            u_width_ch_leaf.errors + u_width_sys.errors + u_width_sys_leaf.errors + u_width_axi.errors +
            u_width_axi_leaf.errors + u_enable_ch.errors + u_enable_sys.errors + u_enable_axi.errors;
    $display("%0d sessions, %0d captures, %0d errors", sessions, captures, total);
    if (total == 0 && sessions == 3 * 2 * PHASES) begin
      $display("CONTROLLERS TIMED PASS");
    end else begin
      $display("CONTROLLERS TIMED FAIL");
    end
    $finish;
  end

  task automatic report(input string name, input real output_latency, input real leaf_latency_seen,
                        input real output_high, input real output_low, input real leaf_high, input real leaf_low,
                        input real min_high, input real min_low);
    $display("%0s: clock to output %0.3f ns, to leaf %0.3f ns", name, output_latency, leaf_latency_seen);
    $display("%0s: narrowest high %0.3f ns at the output, %0.3f ns at the leaf, minimum %0.3f ns", name,
             output_high, leaf_high, min_high);
    $display("%0s: narrowest low %0.3f ns at the output, %0.3f ns at the leaf, minimum %0.3f ns", name,
             output_low, leaf_low, min_low);
  endtask

  initial begin
    #(4ms);
    $display("CONTROLLERS TIMED FAIL (watchdog)");
    $finish;
  end

endmodule
