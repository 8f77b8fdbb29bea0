`timescale 1ns / 1ps

// Clock controllers of the routed netlist with their delays, through every mode change.
module timed_tb;

  // CLOCKS
  localparam real CH_HALF = 6.097;
  localparam real SYS_HALF = 6.25;
  localparam real CH_PERIOD = 2.0 * CH_HALF;
  localparam real SYS_PERIOD = 2.0 * SYS_HALF;
  localparam real AXI_PERIOD = 2.0 * SYS_PERIOD;
  localparam real SCAN_PERIOD = 40.0;

  // Every raw clock edge has reached the controller outputs after this time.
  // Pulse counts are cleared and read only when no edge is on its way.
  localparam real SETTLE = 5.0;

  // TESTER TIMING
  // scan_clk stays low for six cycles of the slower controller clock after a
  // scan_en edge and six clk_axi cycles after a test_mode edge (+hold_cycles=N
  // shortens both to show that the minimum is needed).
  localparam real CAPTURE_LOW = 8.0 * SYS_PERIOD;
  localparam int  PHASES = 16;
  localparam int  SHIFT_PULSES = 4;

  int  hold_cycles = 6;
  real SCAN_EN_HOLD;
  real TEST_MODE_HOLD;
  string sdf_file;

  logic clk_ch = 1'b0;
  logic clk_sys = 1'b0;
  logic clk_axi = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_ch_n = 1'b0;
  logic rst_sys_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic test_capture_ch = 1'b0;
  logic test_capture_sys = 1'b0;
  logic active = 1'b0;

  int errors = 0;
  int captures = 0;
  int sessions = 0;
  real last_rise [0:2] = '{-100.0, -100.0, -100.0};
  real latency [0:2] = '{0.0, 0.0, 0.0};
  real leaf_latency [0:2] = '{0.0, 0.0, 0.0};

  initial begin
    #1.234;
    forever begin
      #(CH_HALF) clk_ch = ~clk_ch;
    end
  end

  always #(SYS_HALF) clk_sys = ~clk_sys;

  always @(posedge clk_sys) begin
    clk_axi <= ~clk_axi;
  end

  always @(posedge clk_ch) last_rise[0] = $realtime;
  always @(posedge clk_sys) last_rise[1] = $realtime;
  always @(posedge clk_axi) last_rise[2] = $realtime;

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
  initial begin
    real high;
    real low;
    real setup;
    real hold;
    string role;
    if (!$value$plusargs("hold_cycles=%d", hold_cycles)) begin
      hold_cycles = 6;
    end
    SCAN_EN_HOLD = hold_cycles * SYS_PERIOD;
    TEST_MODE_HOLD = hold_cycles * AXI_PERIOD;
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

  // HELPERS
  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %0s", $realtime, message);
  endtask

  task automatic wait_quiet();
    while ($realtime - last_rise[0] < SETTLE || $realtime - last_rise[1] < SETTLE || $realtime - last_rise[2] < SETTLE) begin
      #0.1;
    end
  endtask

  task automatic clear_counts();
    u_check_ch.clear_counts();
    u_check_sys.clear_counts();
    u_check_axi.clear_counts();
  endtask

  task automatic expect_counts(input string window, input string name, input int func_seen, input int func_wanted,
                               input int scan_seen, input int scan_wanted);
    if (func_seen != func_wanted || scan_seen != scan_wanted) begin
      fail($sformatf("%0s in %0s: %0d functional and %0d scan pulses, expected %0d and %0d",
                     name, window, func_seen, scan_seen, func_wanted, scan_wanted));
    end
  endtask

  task automatic expect_no_scan(input string window);
    if (u_check_ch.scan_pulses != 0 || u_check_sys.scan_pulses != 0 || u_check_axi.scan_pulses != 0) begin
      fail($sformatf("scan pulses in %0s: %0d, %0d and %0d", window, u_check_ch.scan_pulses, u_check_sys.scan_pulses,
                     u_check_axi.scan_pulses));
    end
  endtask

  task automatic expect_pair(input string name, input real first, input real second, input real period);
    if (second - first < period - 0.002 || second - first > period + 0.002) begin
      fail($sformatf("%0s capture pulses %0.3f ns apart, expected %0.3f", name, second - first, period));
    end
  endtask

  // Waits for a rising edge of the reference clock, then 1/16 of its period per phase step.
  task automatic wait_phase(input int reference, input int phase);
    case (reference)
      0: begin
        @(posedge clk_ch);
        #(phase * CH_PERIOD / PHASES);
      end
      1: begin
        @(posedge clk_sys);
        #(phase * SYS_PERIOD / PHASES);
      end
      default: begin
        @(posedge clk_axi);
        #(phase * AXI_PERIOD / PHASES);
      end
    endcase
  endtask

  task automatic scan_pulse();
    scan_clk = 1'b1;
    #(SCAN_PERIOD / 2.0);
    scan_clk = 1'b0;
    #(SCAN_PERIOD / 2.0);
  endtask

  // FUNCTIONAL MODE
  // scan_en toggles in the middle and must change nothing.
  task automatic functional_window(input string window);
    wait_quiet();
    clear_counts();
    #(4.0 * AXI_PERIOD);
    scan_en = 1'b1;
    #(3.3 * AXI_PERIOD);
    scan_en = 1'b0;
    #(4.0 * AXI_PERIOD);
    wait_quiet();
    expect_counts(window, "u_occ_ch", u_check_ch.func_pulses, u_check_ch.func_edges, u_check_ch.scan_pulses, 0);
    expect_counts(window, "u_occ_sys", u_check_sys.func_pulses, u_check_sys.func_edges, u_check_sys.scan_pulses, 0);
    expect_counts(window, "u_test_mux_axi", u_check_axi.func_pulses, u_check_axi.func_edges,
                  u_check_axi.scan_pulses, 0);
  endtask

  // ONE TEST SESSION
  // Variant 0 moves test_mode and scan_en together, variant 1 one after the other.
  task automatic run_session(input int reference, input int variant, input int phase);
    int pattern;
    real capture_start;

    functional_window("functional mode");

    clear_counts();
    wait_phase(reference, phase);
    test_mode = 1'b1;
    if (variant == 0) begin
      scan_en = 1'b1;
    end
    #(TEST_MODE_HOLD);
    if (variant != 0) begin
      wait_phase(reference, phase);
      scan_en = 1'b1;
      #(SCAN_EN_HOLD);
    end
    expect_no_scan("entry");

    for (pattern = 0; pattern < 3; pattern++) begin
      test_capture_ch = (pattern == 0);
      test_capture_sys = (pattern == 1);

      clear_counts();
      repeat (SHIFT_PULSES) begin
        scan_pulse();
      end
      expect_counts("shift", "u_occ_ch", u_check_ch.func_pulses, 0, u_check_ch.scan_pulses, SHIFT_PULSES);
      expect_counts("shift", "u_occ_sys", u_check_sys.func_pulses, 0, u_check_sys.scan_pulses, SHIFT_PULSES);
      expect_counts("shift", "u_test_mux_axi", u_check_axi.func_pulses, 0, u_check_axi.scan_pulses, SHIFT_PULSES);

      clear_counts();
      wait_phase(reference, phase);
      scan_en = 1'b0;
      capture_start = $realtime;
      #(SCAN_EN_HOLD);
      if (pattern == 2) begin
        scan_pulse();
      end
      while ($realtime < capture_start + CAPTURE_LOW) begin
        #1;
      end
      wait_phase(reference, phase);
      scan_en = 1'b1;
      #(SCAN_EN_HOLD);
      captures++;
      expect_counts("capture", "u_occ_ch", u_check_ch.func_pulses, pattern == 0 ? 2 : 0, u_check_ch.scan_pulses, 0);
      expect_counts("capture", "u_occ_sys", u_check_sys.func_pulses, pattern == 1 ? 2 : 0,
                    u_check_sys.scan_pulses, 0);
      expect_counts("capture", "u_test_mux_axi", u_check_axi.func_pulses, 0, u_check_axi.scan_pulses,
                    pattern == 2 ? 1 : 0);
      if (pattern == 0 && u_check_ch.func_pulses == 2) begin
        expect_pair("u_occ_ch", u_check_ch.func_pulse_time[0], u_check_ch.func_pulse_time[1], CH_PERIOD);
      end
      if (pattern == 1 && u_check_sys.func_pulses == 2) begin
        expect_pair("u_occ_sys", u_check_sys.func_pulse_time[0], u_check_sys.func_pulse_time[1], SYS_PERIOD);
      end
    end

    clear_counts();
    wait_phase(reference, phase);
    test_mode = 1'b0;
    if (variant == 0) begin
      scan_en = 1'b0;
    end
    #(TEST_MODE_HOLD);
    if (variant != 0) begin
      wait_phase(reference, phase);
      scan_en = 1'b0;
      #(SCAN_EN_HOLD);
    end
    expect_no_scan("exit");
    sessions++;
  endtask

  // SEQUENCE
  initial begin
    int reference;
    int variant;
    int phase;
    int total;

    #(3.7 * AXI_PERIOD);
    rst_ch_n = 1'b1;
    rst_sys_n = 1'b1;
    #(2.0 * AXI_PERIOD);
    active = 1'b1;

    for (reference = 0; reference < 3; reference++) begin
      for (variant = 0; variant < 2; variant++) begin
        for (phase = 0; phase < PHASES; phase++) begin
          run_session(reference, variant, phase);
        end
      end
    end

    // A reset in functional mode, released at every phase, leaves the clocks alone.
    for (phase = 0; phase < PHASES; phase++) begin
      wait_phase(phase % 3, phase);
      rst_ch_n = 1'b0;
      rst_sys_n = 1'b0;
      #(3.0 * AXI_PERIOD);
      wait_phase(phase % 3, phase);
      rst_ch_n = 1'b1;
      rst_sys_n = 1'b1;
    end
    functional_window("functional mode after resets");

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
