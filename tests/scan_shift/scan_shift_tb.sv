`timescale 1ns / 1ps

module scan_shift_tb;

  // Scan flop outputs of the netlist, in netlist order
  `include "probes.svh"

  localparam int PORTS = 8;
  localparam int MAX_SHIFTS = 2 * FLOPS + 256;
  localparam int DEFINITION_WORDS = 2 * FLOPS + 64;
  localparam logic [31:0] UNKNOWN = 32'hffff_ffff;
  localparam int MARGIN = 32;
  localparam int MAX_REPORTS = 20;

  // TESTER TIMING
  localparam real SCAN_PERIOD = 40.0;
  localparam real RESET_LENGTH = 100.0;
  localparam real MODE_HOLD = 150.0;  // scan_clk low after test_mode, 6 clk_axi cycles
  localparam real ENABLE_HOLD = 75.0;  // scan_clk low after scan_en, 6 clk_sys cycles

  // PORTS
  logic        clk_ch = 1'b0;
  logic        clk_sys = 1'b0;
  logic        clk_axi = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_ch_n = 1'b0;
  logic        rst_sys_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  wire         dec_bit;
  wire         dec_gate;
  wire         dec_frame;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  wire         irq;

  eq_detector dut (
    .clk_ch           (clk_ch),
    .rst_ch_n         (rst_ch_n),
    .adc_sample       (8'd0),
    .adc_gate         (1'b0),
    .adc_frame        (1'b0),
    .dec_bit          (dec_bit),
    .dec_gate         (dec_gate),
    .dec_frame        (dec_frame),
    .clk_sys          (clk_sys),
    .clk_axi          (clk_axi),
    .rst_sys_n        (rst_sys_n),
    .s_axi_awaddr     (16'd0),
    .s_axi_awprot     (3'd0),
    .s_axi_awvalid    (1'b0),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (32'd0),
    .s_axi_wstrb      (4'd0),
    .s_axi_wvalid     (1'b0),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (1'b0),
    .s_axi_araddr     (16'd0),
    .s_axi_arprot     (3'd0),
    .s_axi_arvalid    (1'b0),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (1'b0),
    .irq              (irq),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .test_capture_ch  (1'b0),
    .test_capture_sys (1'b0),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // FUNCTIONAL CLOCKS
  // clk_axi is clk_sys divided by two with its rising edges on those of clk_sys.
  always #6.0975 clk_ch = ~clk_ch;
  always #6.25 clk_sys = ~clk_sys;
  always #12.5 clk_axi = ~clk_axi;

  // CHAIN DEFINITION
  logic [31:0] definition [DEFINITION_WORDS];
  int          chains;
  int          in_port [PORTS];
  int          out_port [PORTS];
  int          length [PORTS];
  int          first_word [PORTS];
  int          longest;
  int          problems;

  function automatic int flop_at(int chain, int position);
    return int'(definition[first_word[chain] + position]);
  endfunction

  task automatic read_definition();
    string path;
    int word;
    bit in_used [PORTS];
    bit out_used [PORTS];
    bit chained [FLOPS];
    int unknown;
    int duplicated;
    int unchained;

    if (!$value$plusargs("definition=%s", path)) begin
      $display("ERROR: no +definition=FILE");
      $finish;
    end
    for (int index = 0; index < DEFINITION_WORDS; index++) begin
      definition[index] = UNKNOWN;
    end
    $readmemh(path, definition);

    chains = int'(definition[0]);
    problems = int'(definition[1]);
    if (problems != 0) begin
      $display("ERROR: %0d ports or header fields of the definition do not fit the block", problems);
    end
    if (chains < 1 || chains > PORTS) begin
      $display("ERROR: the definition has %0d chains", chains);
      problems++;
      chains = 0;
    end

    word = 2;
    longest = 0;
    unknown = 0;
    duplicated = 0;
    for (int chain = 0; chain < chains; chain++) begin
      in_port[chain] = int'(definition[word]);
      out_port[chain] = int'(definition[word + 1]);
      length[chain] = int'(definition[word + 2]);
      first_word[chain] = word + 3;
      word += 3 + length[chain];
      if (word > DEFINITION_WORDS || length[chain] < 1) begin
        $display("ERROR: chain %0d has an impossible length %0d", chain, length[chain]);
        problems++;
        chains = chain;
        break;
      end
      if (in_port[chain] >= PORTS || in_used[in_port[chain]] || out_port[chain] >= PORTS || out_used[out_port[chain]]) begin
        $display("ERROR: chain %0d uses scan_in[%0d] and scan_out[%0d], which are taken or do not exist", chain,
          in_port[chain], out_port[chain]);
        problems++;
      end else begin
        in_used[in_port[chain]] = 1'b1;
        out_used[out_port[chain]] = 1'b1;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      for (int position = 0; position < length[chain]; position++) begin
        int flop;
        flop = flop_at(chain, position);
        if (flop < 0 || flop >= FLOPS) begin
          unknown++;
        end else if (chained[flop]) begin
          duplicated++;
        end else begin
          chained[flop] = 1'b1;
        end
      end
    end

    unchained = 0;
    for (int flop = 0; flop < FLOPS; flop++) begin
      if (!chained[flop]) begin
        unchained++;
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      if (!in_used[port] || !out_used[port]) begin
        $display("ERROR: scan_in[%0d] or scan_out[%0d] belongs to no chain", port, port);
        problems++;
      end
    end
    if (unknown != 0 || duplicated != 0 || unchained != 0) begin
      $display("ERROR: the definition names %0d flops that the netlist does not have, %0d twice, and leaves out %0d of its %0d scan flops",
        unknown, duplicated, unchained, FLOPS);
      problems++;
    end
  endtask

  // PATTERNS
  // Each chain gets a marker of five ones, a zero and its own number, then
  // 0011 repeated. The marker occurs once, so a flop in the wrong place or
  // chain holds a wrong value at some shift even where the 0011 repeats.
  localparam int MARKER = 9;

  logic stimulus [PORTS][MAX_SHIFTS];
  logic response [PORTS][MAX_SHIFTS + 1];
  int   pattern_length;
  int   shifts_total;

  task automatic make_patterns();
    pattern_length = longest + MARGIN;
    shifts_total = pattern_length + longest + MARGIN;
    if (shifts_total > MAX_SHIFTS) begin
      $display("ERROR: %0d shifts do not fit the testbench", shifts_total);
      $display("SCAN_SHIFT FAIL");
      $finish;
    end
    for (int chain = 0; chain < chains; chain++) begin
      for (int bit_index = 0; bit_index < shifts_total; bit_index++) begin
        logic value;
        if (bit_index < 5) begin
          value = 1'b1;
        end else if (bit_index == 5) begin
          value = 1'b0;
        end else if (bit_index < MARKER) begin
          value = chain[8 - bit_index];
        end else if (bit_index < pattern_length) begin
          value = ((bit_index - MARKER) % 4) >= 2;
        end else begin
          value = 1'b0;
        end
        stimulus[chain][bit_index] = value;
      end
    end
  endtask

  // CHECKS AFTER EACH SHIFT
  // After k shifts the flop at position i holds the bit shifted in at shift
  // k - i, and scan_out shows the last flop.
  int order_errors [PORTS];
  int reported;

  task automatic sample(int shifts);
    for (int chain = 0; chain < chains; chain++) begin
      int filled;
      response[chain][shifts] = scan_out[out_port[chain]];
      filled = shifts < length[chain] ? shifts : length[chain];
      for (int position = 0; position < filled; position++) begin
        int flop;
        logic expected;
        flop = flop_at(chain, position);
        if (flop < 0 || flop >= FLOPS) begin
          continue;
        end
        expected = stimulus[chain][shifts - 1 - position];
        if (flop_q[flop] !== expected) begin
          order_errors[chain]++;
          if (reported < MAX_REPORTS) begin
            $display("ERROR: chain %0d position %0d, flop %0d, holds %b after %0d shifts, expected %b", chain, position,
              flop, flop_q[flop], shifts, expected);
            reported++;
          end
        end
      end
    end
  endtask

  // Shifts after which scan_out starts the pattern, or -1
  function automatic int pattern_delay(int chain);
    for (int delay = 0; delay + pattern_length <= shifts_total + 1; delay++) begin
      bit match;
      match = 1'b1;
      for (int bit_index = 0; bit_index < pattern_length; bit_index++) begin
        if (response[chain][delay + bit_index] !== stimulus[chain][bit_index]) begin
          match = 1'b0;
          break;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  // SEQUENCE
  initial begin
    int failures;

    read_definition();
    make_patterns();
    $display("%0d chains, longest %0d flops, pattern of %0d bits, %0d shifts", chains, longest, pattern_length,
      shifts_total);

    // Reset releases the controllers, then test mode and shift enable
    // with scan_clk held low for the tester minimums.
    #(RESET_LENGTH);
    rst_ch_n = 1'b1;
    rst_sys_n = 1'b1;
    #(200.0);
    test_mode = 1'b1;
    #(MODE_HOLD);
    scan_en = 1'b1;
    #(ENABLE_HOLD);

    // Shift, scan_in set up a quarter period before each rising edge
    reported = 0;
    sample(0);
    for (int shifts = 1; shifts <= shifts_total; shifts++) begin
      for (int chain = 0; chain < chains; chain++) begin
        scan_in[in_port[chain]] = stimulus[chain][shifts - 1];
      end
      #(SCAN_PERIOD / 4);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 4);
      sample(shifts);
    end

    // Chain lengths as seen at scan_out
    failures = problems;
    for (int chain = 0; chain < chains; chain++) begin
      int delay;
      delay = pattern_delay(chain);
      if (delay < 0) begin
        $display("chain %0d: scan_in[%0d] to scan_out[%0d], defined %0d flops, pattern never seen at scan_out, %0d order mismatches",
          chain, in_port[chain], out_port[chain], length[chain], order_errors[chain]);
      end else begin
        $display("chain %0d: scan_in[%0d] to scan_out[%0d], defined %0d flops, pattern at scan_out after %0d shifts, %0d order mismatches",
          chain, in_port[chain], out_port[chain], length[chain], delay, order_errors[chain]);
      end
      if (delay < 0) begin
        $display("ERROR: chain %0d is broken, the definition gives %0d flops", chain, length[chain]);
        failures++;
      end else if (delay != length[chain]) begin
        $display("ERROR: chain %0d is %0d flops long, the definition gives %0d flops", chain, delay, length[chain]);
        failures++;
      end
      if (order_errors[chain] != 0) begin
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN_SHIFT PASS");
    end else begin
      $display("SCAN_SHIFT FAIL");
    end
    $finish;
  end

endmodule
