  // CLOCKS
  localparam real CH_HALF = 6.097;
  localparam real SYS_HALF = 6.25;
  localparam real CH_PERIOD = 2.0 * CH_HALF;
  localparam real SYS_PERIOD = 2.0 * SYS_HALF;
  localparam real AXI_PERIOD = 2.0 * SYS_PERIOD;
  localparam real SCAN_PERIOD = 40.0;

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

  initial begin
    if (!$value$plusargs("hold_cycles=%d", hold_cycles)) begin
      hold_cycles = 6;
    end
    SCAN_EN_HOLD = hold_cycles * SYS_PERIOD;
    TEST_MODE_HOLD = hold_cycles * AXI_PERIOD;
  end

  // STIMULUS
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

  // HELPERS
  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %0s", $realtime, message);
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
  // scan_en toggles in the middle and must change nothing. Each bench has its
  // own wait_quiet, because only the timed netlist needs time to settle.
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

  // MODE CHANGE
  // Variant 0 moves test_mode and scan_en together, variant 1 one after the other.
  task automatic change_test_mode(input int reference, input int variant, input int phase, input logic mode,
                                  input string window);
    clear_counts();
    wait_phase(reference, phase);
    test_mode = mode;
    test_mode_changed(mode, phase);
    if (variant == 0) begin
      scan_en = mode;
    end
    #(TEST_MODE_HOLD);
    if (variant != 0) begin
      wait_phase(reference, phase);
      scan_en = mode;
      #(SCAN_EN_HOLD);
    end
    expect_no_scan(window);
  endtask

  // ONE TEST SESSION
  task automatic run_session(input int reference, input int variant, input int phase);
    int pattern;
    real capture_start;

    functional_window("functional mode");
    change_test_mode(reference, variant, phase, 1'b1, "entry");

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

    change_test_mode(reference, variant, phase, 1'b0, "exit");
    sessions++;
  endtask

  // SEQUENCE
  task automatic run_sequence();
    int reference;
    int variant;
    int phase;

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
  endtask
