`timescale 1ns/1ps

module eq_detector_tb;

  // DESIGN CONSTANTS
  localparam int  LINEAR_TAPS    = 11;
  localparam int  MAIN_TAP       = (LINEAR_TAPS - 1) / 2;
  localparam int  LATENCY        = MAIN_TAP + 47;
  localparam int  DECISION_DELAY = MAIN_TAP + 49;
  localparam int  FRAME_LENGTH   = 1932;
  localparam int  SWEEP_CYCLES   = 1040;
  localparam int  INIT_CYCLES    = 520;
  localparam int  FIRST_ACCUMULATED = 41;   // first frame position that accumulates
  localparam real SYS_PERIOD     = 12.5;
  localparam real AXI_PERIOD     = 25.0;
  localparam real SCAN_PERIOD    = 40.0;
  localparam real CH_RESET_MIN   = 37.5;
  localparam real SYS_RESET_MIN  = 75.0;

  // BENCH CONSTANTS
  localparam int  RING           = 1 << 17;
  localparam int  AXI_TIMEOUT    = 200;    // clk_axi cycles until an access counts as hung
  localparam int  BIT_GUARD      = 120;    // samples after a channel reset before bits are judged
  localparam int  MODEL_GUARD    = 400;    // samples after a channel reset before metric differences are judged
  localparam int  MAX_LINES      = 1 << 17;
  localparam int  MAX_ACCESSES   = 4096;

  // REGISTER MAP
  localparam logic [15:0] ID_ADDRESS                = 16'h0000;
  localparam logic [15:0] IRQ_STATUS_ADDRESS        = 16'h0004;
  localparam logic [15:0] IRQ_ENABLE_ADDRESS        = 16'h0008;
  localparam logic [15:0] CAPTURE_CONTROL_ADDRESS   = 16'h000C;
  localparam logic [15:0] HISTOGRAM_CONTROL_ADDRESS = 16'h0010;
  localparam logic [15:0] CHANNEL_STATUS_ADDRESS    = 16'h0014;
  localparam logic [15:0] SYSTEM_MEMORY_TEST_BASE   = 16'h0018;   // MEMORY_TEST, MEMORY_ADDRESS, MEMORY_RW_DATA, MEMORY_R_DATA
  localparam logic [15:0] CONTROL_ADDRESS           = 16'h0100;
  localparam logic [15:0] STATUS_ADDRESS            = 16'h0104;
  localparam logic [15:0] TRIM_ADDRESS              = 16'h0108;
  localparam logic [15:0] STEP_ADDRESS              = 16'h010C;
  localparam logic [15:0] FRAME_COUNT_ADDRESS       = 16'h0110;
  localparam logic [15:0] SKIPPED_FRAMES_ADDRESS    = 16'h0114;
  localparam logic [15:0] CHANNEL_MEMORY_TEST_BASE  = 16'h0118;
  localparam logic [15:0] LINEAR_BASE               = 16'h0200;
  localparam logic [15:0] QUAD_BASE                 = 16'h0280;
  localparam logic [15:0] LEVEL_BASE                = 16'h02C0;
  localparam logic [15:0] TABLE_BASE                = 16'h0800;
  localparam logic [15:0] CAPTURE_BASE              = 16'h1000;
  localparam logic [15:0] HISTOGRAM_BASE            = 16'h2000;

  localparam logic [31:0] ID_VALUE     = 32'h4544_0001;
  localparam logic [31:0] TRIM_RESET   = 32'h0000_4000;
  localparam logic [31:0] STEP_RESET   = 32'h0000_0200;

  localparam logic [31:0] EQ_ADAPT     = 32'h001;
  localparam logic [31:0] LEVEL_ADAPT  = 32'h002;
  localparam logic [31:0] TABLE_ADAPT  = 32'h004;
  localparam logic [31:0] CORRECTION   = 32'h008;
  localparam logic [31:0] SWAP_REQUEST = 32'h100;

  localparam logic [15:0] MEMORY_SELECT_OFFSET = 16'h4;
  localparam logic [15:0] MEMORY_RW_OFFSET     = 16'h8;
  localparam logic [15:0] MEMORY_R_OFFSET      = 16'hC;
  localparam logic [31:0] MEMORY_SELECT_MASK   = 32'h0003_01FF;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // TRELLIS
  localparam int STATE_LABEL [10] = '{0, 1, 3, 6, 7, 8, 9, 12, 14, 15};
  localparam int BRANCH_PATTERN [16] = '{0, 1, 3, 6, 7, 12, 14, 15, 16, 17, 19, 24, 25, 28, 30, 31};
  localparam int RESET_LEVEL [16] = '{-128, -96, -32, 0, 32, 0, 64, 96, -96, -64, 0, -32, 0, 32, 96, 128};

  // STREAM MODES
  localparam int STREAM_IDLE     = 0;
  localparam int STREAM_RANDOM   = 1;
  localparam int STREAM_CONSTANT = 2;
  localparam int STREAM_CASE     = 3;

  // ACCESS OUTCOMES
  localparam int ACCESS_DONE    = 0;
  localparam int ACCESS_HUNG    = 1;
  localparam int ACCESS_ABORTED = 2;

  // PORTS
  logic        clk_ch = 1'b0;
  logic        rst_ch_n = 1'b0;
  logic [7:0]  adc_sample = 8'h00;
  logic        adc_gate = 1'b0;
  logic        adc_frame = 1'b0;
  wire         dec_bit;
  wire         dec_gate;
  wire         dec_frame;
  logic        clk_sys = 1'b0;
  logic        clk_axi = 1'b0;
  logic        rst_sys_n = 1'b0;
  logic [15:0] s_axi_awaddr = 16'h0000;
  logic [2:0]  s_axi_awprot = 3'b000;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata = 32'h0;
  logic [3:0]  s_axi_wstrb = 4'hF;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = 16'h0000;
  logic [2:0]  s_axi_arprot = 3'b000;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  wire         irq;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        test_capture_ch = 1'b0;
  logic        test_capture_sys = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  wire  [7:0]  scan_out;

  eq_detector dut (
    .clk_ch           (clk_ch),
    .rst_ch_n         (rst_ch_n),
    .adc_sample       (adc_sample),
    .adc_gate         (adc_gate),
    .adc_frame        (adc_frame),
    .dec_bit          (dec_bit),
    .dec_gate         (dec_gate),
    .dec_frame        (dec_frame),
    .clk_sys          (clk_sys),
    .clk_axi          (clk_axi),
    .rst_sys_n        (rst_sys_n),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awprot     (s_axi_awprot),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arprot     (s_axi_arprot),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .irq              (irq),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .test_capture_ch  (test_capture_ch),
    .test_capture_sys (test_capture_sys),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // OPTIONS
  string       test_name = "workload";
  string       case_name = "";
  int unsigned seed = 1;
  real         ch_period = 12.195;
  int          sweep_points = 0;
  bit          options_read = 1'b0;

  task automatic read_options();
    if (options_read)
      return;
    options_read = 1'b1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("points=%d", sweep_points));
    void'($value$plusargs("period_ns=%f", ch_period));
    if (test_name == "workload" && case_name == "")
      case_name = "workload";
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    stream_state = 64'hD1B5_4A32_D192_ED03 ^ (64'(seed) * 64'h0000_0001_0000_0193);
    void'(random32());
    void'(stream_random32());
  endtask

  // RANDOM NUMBERS
  longint unsigned random_state = 64'h1;
  longint unsigned stream_state = 64'h2;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % int'(high - low + 1));
  endfunction

  function automatic real random_real(input real low, input real high);
    return low + (high - low) * real'(random32() % 1000000) / 1000000.0;
  endfunction

  function automatic int unsigned stream_random32();
    stream_state = stream_state ^ (stream_state << 13);
    stream_state = stream_state ^ (stream_state >> 7);
    stream_state = stream_state ^ (stream_state << 17);
    return stream_state[47:16];
  endfunction

  // ERRORS
  int    checks_done = 0;
  int    errors = 0;
  string first_error = "";

  function automatic void fail(input string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= 60)
      $display("ERROR at %0.3f ns (clk_ch edge %0d): %s", $realtime, ch_edge, message);
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition)
      fail(message);
    else
      checks_done++;
  endfunction

  task automatic finish_run();
    if (latency_measured)
      $display("FIGURE latency_cycles %0d", measured_latency);
    if (errors == 0 && checks_done < 10)
      fail($sformatf("only %0d checks ran", checks_done));
    $display("checks passed: %0d, errors: %0d, decisions judged: %0d bits, %0d gates", checks_done, errors, bits_judged, gates_judged);
    if (errors != 0)
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  function automatic void pass();
    checks_done++;
  endfunction

  // WATCHDOG
  real watchdog_ns = 2_000_000.0;

  initial begin
    #1;
    read_options();
    if (test_name == "collisions")
      watchdog_ns = 3_000_000.0;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // CLOCKS
  int  ch_edge = 0;       // rising edges of clk_ch so far
  int  axi_edge = 0;      // rising edges of clk_axi so far
  real ch_start = 0.0;
  bit  scan_clock_on = 1'b0;

  initial begin
    real next;
    read_options();
    ch_start = 3.0 + real'(random32() % 6000) / 1000.0;
    next = ch_start;
    forever begin
      #(next - $realtime);
      clk_ch = ~clk_ch;
      if (clk_ch)
        ch_edge++;
      next = next + ch_period / 2.0;
    end
  end

  initial begin
    #(SYS_PERIOD / 2.0);
    forever begin
      clk_sys = ~clk_sys;
      if (clk_sys) begin
        clk_axi = ~clk_axi;
        if (clk_axi)
          axi_edge++;
      end
      #(SYS_PERIOD / 2.0);
    end
  end

  initial begin
    forever begin
      #(SCAN_PERIOD / 2.0);
      if (scan_clock_on)
        scan_clk = ~scan_clk;
      else
        scan_clk = 1'b0;
    end
  end

  task automatic wait_edge(input int edge_number);
    while (ch_edge < edge_number)
      @(posedge clk_ch);
  endtask

  task automatic wait_cycles(input int cycles);
    wait_edge(ch_edge + cycles);
  endtask

  task automatic wait_axi_cycles(input int cycles);
    repeat (cycles)
      @(posedge clk_axi);
  endtask

  // SAMPLE RECORDS
  // One record per clk_ch edge, for the sample that the port register takes at that edge.
  typedef struct packed {
    logic        driven;
    logic        gate;
    logic        frame;
    logic        bit_value;    // a(e), the newest bit of the sample
    logic        bit_known;
    logic        check_gate;   // dec_gate and dec_frame at e + LATENCY are judged
    logic        check_bit;    // dec_bit at e + LATENCY (bit a(e - 2)) is judged
    logic        model_known;  // y, err and md are known
    logic        boundary;
    logic        position_known;
    logic [10:0] position;
    logic [7:0]  sample;
    logic [9:0]  y;
    logic [10:0] err;
    logic [7:0]  metric_difference;
  } sample_record_t;

  sample_record_t record [RING];
  logic [2:0]     dec_history [RING];
  bit             marker_at [RING];

  // Netlist runs fill uninitialised variables with random values, so the records start cleared.
  initial begin
    for (int i = 0; i < RING; i++) begin
      record[i] = '0;
      dec_history[i] = 3'b000;
      marker_at[i] = 1'b0;
    end
  end

  function automatic int ring(input int edge_number);
    return edge_number & (RING - 1);
  endfunction

  // STREAM STATE
  int  stream_mode = STREAM_IDLE;
  bit  stream_gate = 1'b0;
  bit  gate_toggles = 1'b0;   // gate alternates from sample to sample
  logic [15:0] gate_pattern = 16'h0;   // when not 0, gate of sample e is bit e mod 16
  int  stream_noise = 0;
  int  stream_offset = 0;
  int  pending_mode = -1;
  bit  pending_bit = 1'b0;
  bit  current_bit = 1'b0;
  int  run_left = 0;
  int  bits_valid_from = 0;
  int  bit_check_from = 1 << 30;
  bit  bit_check_hold = 1'b0;
  bit  ch_in_reset = 1'b1;
  int  ch_release_edge = 0;
  real ch_release_time = 0.0;
  real ch_fall_time = 0.0;
  int  gate_free_from = 1 << 30;
  int  model_from = 1 << 30;
  bit  model_hold = 1'b0;
  bit  position_known = 1'b0;
  int  position = 0;

  // CORRECTION AS THE BENCH BELIEVES IT
  int  correction_old = 0;
  int  correction_new = 0;
  int  correction_from = 1 << 30;

  // CASE STREAM
  logic [11:0] case_samples [MAX_LINES];
  logic [3:0]  case_decisions [MAX_LINES];
  bit          case_defined [MAX_LINES];
  int          case_lines = 0;
  int          case_first_edge = 0;
  bit          case_running = 1'b0;

  // BOUNDARY MODEL
  bit  model_table_adapt = 1'b0;
  bit  model_memory_test = 1'b0;
  bit  model_dirty [2] = '{1'b1, 1'b0};
  bit  model_collecting = 1'b0;
  bit  model_active = 1'b0;
  bit  model_swap_pending = 1'b0;
  int  model_sweep_last = -1;
  int  model_copy_last = -1;
  int  model_frame_count = 0;
  int  model_skipped = 0;

  // STREAM DRIVER
  always @(posedge clk_ch) begin
    #1;
    drive_sample();
  end

  function automatic int saturate(input int value, input int bits);
    int high = (1 << (bits - 1)) - 1;
    int low = -(1 << (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic int ideal_of(input int edge_number);
    int total = 0;
    int weight [5] = '{1, 2, 2, 2, 1};
    for (int i = 0; i < 5; i++)
      total += weight[i] * (record[ring(edge_number - i)].bit_value ? 1 : -1);
    return 16 * total;
  endfunction

  task automatic drive_sample();
    int e = ch_edge + 1;
    int r = ring(e);
    int value = 0;
    bit gate = 1'b0;
    bit frame = 1'b0;
    bit generated = 1'b0;
    bit guard = ch_in_reset || e < gate_free_from;
    sample_record_t entry;

    frame = marker_at[r];
    marker_at[r] = 1'b0;
    entry = '0;

    // Mode changes keep every run of equal bits at two or more.
    if (stream_mode == STREAM_CONSTANT && pending_mode == STREAM_RANDOM) begin
      stream_mode = STREAM_RANDOM;
      pending_mode = -1;
      run_left = 0;
    end
    if (stream_mode == STREAM_RANDOM && pending_mode == STREAM_CONSTANT && (current_bit == pending_bit || run_left == 0)) begin
      stream_mode = STREAM_CONSTANT;
      current_bit = pending_bit;
      run_left = 1 << 30;
      pending_mode = -1;
    end

    if (stream_mode == STREAM_CASE) begin
      guard = 1'b0;
      if (case_running && e >= case_first_edge && e - case_first_edge < case_lines) begin
        value = int'(signed'(case_samples[e - case_first_edge][7:0]));
        gate = case_samples[e - case_first_edge][8];
        frame = case_samples[e - case_first_edge][9];
      end else begin
        frame = 1'b0;
      end
    end else if (stream_mode == STREAM_RANDOM || stream_mode == STREAM_CONSTANT) begin
      if (run_left == 0) begin
        current_bit = ~current_bit;
        run_left = 2 + int'(stream_random32() % 5);
      end
      run_left--;
      generated = 1'b1;
      gate = gate_toggles ? e[0] : stream_gate;
      if (gate_pattern != 16'h0)
        gate = stream_gate && gate_pattern[e % 16];
    end else begin
      frame = 1'b0;
    end

    entry.bit_value = current_bit && generated;
    entry.bit_known = generated && e >= bits_valid_from;
    if (!generated)
      bits_valid_from = e + 5;
    record[r] = entry;
    if (generated) begin
      int noise = 0;
      if (stream_noise > 0)
        noise = int'(stream_random32() % (2 * stream_noise + 1)) - stream_noise;
      value = saturate(ideal_of(e) + stream_offset + noise, 8);
    end
    if (guard) begin
      gate = 1'b0;
      frame = 1'b0;
    end

    adc_sample = 8'(value);
    adc_gate = gate;
    adc_frame = frame;

    entry = record[r];
    entry.driven = 1'b1;
    entry.gate = gate;
    entry.frame = frame;
    entry.sample = 8'(value);
    entry.check_gate = 1'b1;
    entry.check_bit = !bit_check_hold && e >= bit_check_from && record[ring(e - 2)].bit_known && entry.bit_known;
    if (frame) begin
      position_known = !ch_in_reset;
      position = 0;
      entry.boundary = 1'b1;
    end else if (position_known) begin
      position++;
      if (position == FRAME_LENGTH) begin
        position = 0;
        entry.boundary = 1'b1;
      end
    end
    entry.position_known = position_known;
    entry.position = 11'(position);
    record[r] = entry;
    model_sample(e, value);
  endtask

  // STREAM CONTROL
  task automatic stream_random(input int noise);
    stream_noise = noise;
    stream_offset = 0;
    stream_gate = 1'b1;
    if (stream_mode == STREAM_CONSTANT) begin
      pending_mode = STREAM_RANDOM;
    end else if (stream_mode != STREAM_RANDOM) begin
      stream_mode = STREAM_RANDOM;
      run_left = 0;
      pending_mode = -1;
    end
  endtask

  task automatic stream_constant(input bit value, input int offset);
    stream_noise = 0;
    stream_offset = offset;
    stream_gate = 1'b1;
    if (stream_mode == STREAM_RANDOM) begin
      pending_mode = STREAM_CONSTANT;
      pending_bit = value;
    end else if (stream_mode != STREAM_CONSTANT || current_bit != value) begin
      stream_mode = STREAM_CONSTANT;
      current_bit = value;
      run_left = 1 << 30;
      pending_mode = -1;
      bits_valid_from = ch_edge + 8;
    end
  endtask

  // Stops judging bits and model values for samples whose decisions are still in flight.
  task automatic hold_checks();
    bit_check_hold = 1'b1;
    model_hold = 1'b1;
    for (int e = ch_edge - LATENCY - 8; e <= ch_edge + 1; e++) begin
      sample_record_t entry = record[ring(e)];
      entry.check_bit = 1'b0;
      entry.model_known = 1'b0;
      record[ring(e)] = entry;
    end
  endtask

  task automatic resume_checks();
    bit_check_hold = 1'b0;
    model_hold = 1'b0;
    if (bit_check_from < ch_edge + BIT_GUARD)
      bit_check_from = ch_edge + BIT_GUARD;
    if (model_from < ch_edge + MODEL_GUARD)
      model_from = ch_edge + MODEL_GUARD;
  endtask

  task automatic schedule_marker(input int e);
    if (e <= ch_edge + 1)
      fail($sformatf("bench: marker at edge %0d scheduled too late", e));
    marker_at[ring(e)] = 1'b1;
  endtask

  function automatic int edge_at(input real t);
    return int'($floor((t - ch_start) / ch_period)) + 1;
  endfunction

  function automatic real edge_time(input int e);
    return ch_start + real'(e - 1) * ch_period;
  endfunction

  // VITERBI MODEL
  // Metric differences at state 0 for the histogram, by the add-compare-select rules.
  logic [11:0] path_metric [10];
  int          predecessor_a [10];   // state whose label gives b0 = 0, or -1
  int          predecessor_b [10];   // state whose label gives b0 = 1, or -1
  int          level_a [10];
  int          level_b [10];

  initial begin
    int state_of_label [16];
    for (int i = 0; i < 16; i++)
      state_of_label[i] = -1;
    for (int s = 0; s < 10; s++)
      state_of_label[STATE_LABEL[s]] = s;
    for (int s = 0; s < 10; s++) begin
      int label;
      label = STATE_LABEL[s];
      predecessor_a[s] = state_of_label[label >> 1];
      predecessor_b[s] = state_of_label[8 | (label >> 1)];
      for (int b = 0; b < 16; b++) begin
        if (BRANCH_PATTERN[b] == label)
          level_a[s] = RESET_LEVEL[b];
        if (BRANCH_PATTERN[b] == (16 | label))
          level_b[s] = RESET_LEVEL[b];
      end
      path_metric[s] = 12'h000;
    end
  end

  function automatic int branch_metric(input int z, input int level);
    int metric = z - level;
    if (metric < 0)
      metric = -metric;
    return (metric > 255) ? 255 : metric;
  endfunction

  function automatic int viterbi_step(input int z);
    logic [11:0] next [10];
    int          difference = 0;
    for (int s = 0; s < 10; s++) begin
      logic [11:0] candidate_a = 12'h000;
      logic [11:0] candidate_b = 12'h000;
      if (predecessor_a[s] >= 0)
        candidate_a = path_metric[predecessor_a[s]] + 12'(branch_metric(z, level_a[s]));
      if (predecessor_b[s] >= 0)
        candidate_b = path_metric[predecessor_b[s]] + 12'(branch_metric(z, level_b[s]));
      if (predecessor_a[s] >= 0 && predecessor_b[s] >= 0) begin
        logic signed [11:0] delta = signed'(candidate_a - candidate_b);
        next[s] = (delta > 0) ? candidate_b : candidate_a;
        if (s == 0) begin
          difference = int'(delta);
          if (difference < 0)
            difference = -difference;
          if (difference > 255)
            difference = 255;
        end
      end else begin
        next[s] = (predecessor_a[s] >= 0) ? candidate_a : candidate_b;
      end
    end
    for (int s = 0; s < 10; s++)
      path_metric[s] = next[s];
    return difference;
  endfunction

  task automatic model_sample(input int e, input int value);
    int r = ring(e);
    int x = value;   // TRIM and the coefficients stay at their reset values while the model is used
    int correction = (e >= correction_from) ? correction_new : correction_old;
    int z = saturate(x - correction, 10);
    int difference;
    sample_record_t entry = record[r];
    if (ch_in_reset)
      return;
    difference = viterbi_step(z);
    entry.y = 10'(x);
    entry.metric_difference = 8'(difference);
    entry.model_known = !model_hold && e >= model_from && entry.bit_known && record[ring(e - 4)].bit_known;
    if (entry.model_known)
      entry.err = 11'(z - ideal_of(e));
    record[r] = entry;
  endtask

  // DECISION MONITOR
  int  bits_judged = 0;
  int  gates_judged = 0;
  int  decision_errors = 0;
  bit  monitor_off = 1'b0;

  always @(negedge clk_ch) begin
    monitor_decisions();
  end

  task automatic monitor_decisions();
    int e = ch_edge;
    int source = e - LATENCY;
    sample_record_t entry = record[ring(source)];
    dec_history[ring(e)] = {dec_frame, dec_gate, dec_bit};
    if (monitor_off || e < 8)
      return;
    if (!rst_ch_n) begin
      if (dec_gate !== 1'b0 || dec_frame !== 1'b0 || dec_bit !== 1'b0)
        report_decision($sformatf("decision outputs not cleared while rst_ch_n is low: bit %b gate %b frame %b", dec_bit, dec_gate, dec_frame));
      return;
    end
    if (source < 1 || !entry.driven)
      return;
    if (entry.check_gate) begin
      gates_judged++;
      if (dec_gate !== entry.gate || dec_frame !== entry.frame)
        report_decision($sformatf("dec_gate/dec_frame at edge %0d: expected %b/%b from the sample of edge %0d, got %b/%b",
                                  e, entry.gate, entry.frame, source, dec_gate, dec_frame));
    end
    if (entry.check_bit) begin
      bits_judged++;
      if (dec_bit !== record[ring(source - 2)].bit_value)
        report_decision($sformatf("dec_bit at edge %0d: expected bit a(%0d) = %b, got %b",
                                  e, source - 2, record[ring(source - 2)].bit_value, dec_bit));
    end
    if (case_running && e >= case_first_edge + LATENCY && e - LATENCY - case_first_edge < case_lines) begin
      int line = e - LATENCY - case_first_edge;
      if (case_defined[line]) begin
        gates_judged++;
        if ({dec_frame, dec_gate, dec_bit} !== case_decisions[line][2:0])
          report_decision($sformatf("decision of line %0d at edge %0d: expected frame/gate/bit %b, got %b",
                                    line, e, case_decisions[line][2:0], {dec_frame, dec_gate, dec_bit}));
        else
          case_decisions_matched++;
      end
    end
  endtask

  int case_decisions_matched = 0;

  function automatic void report_decision(input string message);
    decision_errors++;
    if (decision_errors <= 20)
      fail(message);
    else
      errors++;
  endfunction

  // RESET BOOKKEEPING
  always @(negedge rst_ch_n) begin
    ch_in_reset = 1'b1;
    ch_fall_time = $realtime;
    for (int e = ch_edge - LATENCY; e <= ch_edge + 1; e++) begin
      sample_record_t entry;
      entry = record[ring(e)];
      entry.gate = 1'b0;
      entry.frame = 1'b0;
      entry.check_bit = 1'b0;
      entry.model_known = 1'b0;
      entry.position_known = 1'b0;
      record[ring(e)] = entry;
    end
    position_known = 1'b0;
    gate_free_from = 1 << 30;
    bit_check_from = 1 << 30;
    model_from = 1 << 30;
  end

  always @(posedge rst_ch_n) begin
    ch_in_reset = 1'b0;
    ch_release_edge = ch_edge;
    ch_release_time = $realtime;
    gate_free_from = ch_edge + 10;
    bit_check_from = ch_edge + BIT_GUARD;
    model_from = ch_edge + MODEL_GUARD;
    for (int s = 0; s < 10; s++)
      path_metric[s] = 12'h000;
    correction_old = 0;
    correction_new = 0;
    correction_from = 1 << 30;
    model_table_adapt = 1'b0;
    model_active = 1'b0;
    model_swap_pending = 1'b0;
    model_memory_test = 1'b0;
    model_dirty[0] = 1'b1;
    model_dirty[1] = 1'b0;
    model_collecting = 1'b0;
    model_sweep_last = -1;
    model_copy_last = -1;
    model_frame_count = 0;
    model_skipped = 0;
  end

  always @(negedge rst_sys_n) begin
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
  end

  // BOUNDARY MODEL AT THE DECISION STAGE
  always @(negedge clk_ch) begin
    boundary_model();
  end

  task automatic boundary_model();
    int d = ch_edge;
    sample_record_t entry = record[ring(d - DECISION_DELAY)];
    if (ch_in_reset || !entry.driven || !entry.boundary || d - DECISION_DELAY <= ch_release_edge)
      return;
    model_frame_count++;
    if (model_memory_test) begin
      model_dirty[model_collecting] = 1'b1;
    end else if (!model_table_adapt) begin
      if (model_swap_pending && d > model_sweep_last && d > model_copy_last) begin
        model_active = ~model_active;
        model_swap_pending = 1'b0;
        model_copy_last = d + SWEEP_CYCLES;
      end
      model_dirty[model_collecting] = 1'b1;
    end else if (d <= model_sweep_last || d <= model_copy_last) begin
      model_skipped++;
      model_dirty[model_collecting] = 1'b1;
    end else begin
      if (!model_dirty[model_collecting])
        model_active = ~model_active;
      model_dirty[model_collecting] = 1'b0;
      model_collecting = ~model_collecting;
      model_sweep_last = d + SWEEP_CYCLES;
    end
  endtask

  // AXI MASTER
  // Inputs change 1 ns after a rising edge of clk_axi and outputs are sampled at the falling edge,
  // so a handshake seen at a falling edge completes at the next rising edge.
  typedef struct {
    int          status;
    logic [1:0]  response;
    logic [31:0] data;
    real         request_time;   // address handshake
    real         response_time;  // response handshake
    int          request_edge;   // clk_axi edge of the address handshake
    int          cycles;
  } access_t;

  int  axi_max_cycles = 0;
  int  axi_accesses = 0;
  bit  write_busy = 1'b0;
  bit  read_busy = 1'b0;

  task automatic axi_drive_point();
    @(posedge clk_axi);
    #1;
  endtask

  // One process drives each channel, and the tasks below hand it their requests, which keeps the
  // simulator from copying the handshake loops into every caller.
  logic [15:0] write_address;
  logic [31:0] write_data;
  int          write_address_delay;
  int          write_data_delay;
  int          write_ready_delay;
  bit          write_from_edge;
  bit          write_go = 1'b0;
  bit          write_finished = 1'b0;
  access_t     write_outcome;
  logic [15:0] read_address;
  int          read_address_delay;
  int          read_ready_delay;
  bit          read_from_edge;
  bit          read_go = 1'b0;
  bit          read_finished = 1'b0;
  access_t     read_outcome;

  task automatic axi_write_access(input logic [15:0] address, input logic [31:0] data, input int address_delay,
                                  input int data_delay, input int ready_delay, output access_t result,
                                  input bit from_edge = 1'b0);
    while (write_busy)
      @(posedge clk_axi);
    write_busy = 1'b1;
    write_address = address;
    write_data = data;
    write_address_delay = address_delay;
    write_data_delay = data_delay;
    write_ready_delay = ready_delay;
    write_from_edge = from_edge;
    write_go = 1'b1;
    wait (write_finished);
    result = write_outcome;
    write_finished = 1'b0;
    write_busy = 1'b0;
  endtask

  task automatic axi_read_access(input logic [15:0] address, input int address_delay, input int ready_delay,
                                 output access_t result, input bit from_edge = 1'b0);
    while (read_busy)
      @(posedge clk_axi);
    read_busy = 1'b1;
    read_address = address;
    read_address_delay = address_delay;
    read_ready_delay = ready_delay;
    read_from_edge = from_edge;
    read_go = 1'b1;
    wait (read_finished);
    result = read_outcome;
    read_finished = 1'b0;
    read_busy = 1'b0;
  endtask

  always begin
    int  cycle;
    bit  address_done;
    bit  data_done;
    bit  response_done;
    wait (write_go);
    write_go = 1'b0;
    cycle = 0;
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    write_outcome.status = ACCESS_DONE;
    write_outcome.response = 2'bxx;
    write_outcome.data = write_data;
    write_outcome.request_time = -1.0;
    write_outcome.response_time = -1.0;
    write_outcome.request_edge = -1;
    if (!write_from_edge)
      axi_drive_point();
    forever begin
      if (!rst_sys_n) begin
        write_outcome.status = ACCESS_ABORTED;
        break;
      end
      // Address and data are garbage whenever their valid is low, as the protocol allows.
      s_axi_awvalid = !address_done && cycle >= write_address_delay;
      s_axi_awaddr = s_axi_awvalid ? write_address : 16'(random32());
      s_axi_awprot = 3'(random32());
      s_axi_wvalid = !data_done && cycle >= write_data_delay;
      s_axi_wdata = s_axi_wvalid ? write_data : random32();
      s_axi_wstrb = 4'(random32());
      s_axi_bready = cycle >= write_ready_delay;
      @(negedge clk_axi);
      if (!rst_sys_n) begin
        write_outcome.status = ACCESS_ABORTED;
        break;
      end
      if (s_axi_bvalid && !(address_done && data_done))
        fail($sformatf("BVALID before the write to 0x%04h was accepted", write_address));
      if (s_axi_awvalid && s_axi_awready) begin
        address_done = 1'b1;
        write_outcome.request_time = $realtime + AXI_PERIOD / 2.0;
        write_outcome.request_edge = axi_edge + 1;
      end
      if (s_axi_wvalid && s_axi_wready)
        data_done = 1'b1;
      if (s_axi_bvalid && s_axi_bready) begin
        response_done = 1'b1;
        write_outcome.response = s_axi_bresp;
        write_outcome.response_time = $realtime + AXI_PERIOD / 2.0;
      end
      axi_drive_point();
      cycle++;
      if (response_done)
        break;
      if (cycle > AXI_TIMEOUT + write_address_delay + write_data_delay + write_ready_delay) begin
        write_outcome.status = ACCESS_HUNG;
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_awaddr = 16'(random32());
    s_axi_wdata = random32();
    write_outcome.cycles = cycle;
    if (write_outcome.status == ACCESS_DONE && cycle > axi_max_cycles)
      axi_max_cycles = cycle;
    axi_accesses++;
    write_finished = 1'b1;
  end

  always begin
    int  cycle;
    bit  address_done;
    bit  response_done;
    wait (read_go);
    read_go = 1'b0;
    cycle = 0;
    address_done = 1'b0;
    response_done = 1'b0;
    read_outcome.status = ACCESS_DONE;
    read_outcome.response = 2'bxx;
    read_outcome.data = 32'hxxxx_xxxx;
    read_outcome.request_time = -1.0;
    read_outcome.response_time = -1.0;
    read_outcome.request_edge = -1;
    if (!read_from_edge)
      axi_drive_point();
    forever begin
      if (!rst_sys_n) begin
        read_outcome.status = ACCESS_ABORTED;
        break;
      end
      s_axi_arvalid = !address_done && cycle >= read_address_delay;
      s_axi_araddr = s_axi_arvalid ? read_address : 16'(random32());
      s_axi_arprot = 3'(random32());
      s_axi_rready = cycle >= read_ready_delay;
      @(negedge clk_axi);
      if (!rst_sys_n) begin
        read_outcome.status = ACCESS_ABORTED;
        break;
      end
      if (s_axi_rvalid && !address_done)
        fail($sformatf("RVALID before the read of 0x%04h was accepted", read_address));
      if (s_axi_arvalid && s_axi_arready) begin
        address_done = 1'b1;
        read_outcome.request_time = $realtime + AXI_PERIOD / 2.0;
        read_outcome.request_edge = axi_edge + 1;
      end
      if (s_axi_rvalid && s_axi_rready && address_done) begin
        response_done = 1'b1;
        read_outcome.response = s_axi_rresp;
        read_outcome.data = s_axi_rdata;
        read_outcome.response_time = $realtime + AXI_PERIOD / 2.0;
      end
      axi_drive_point();
      cycle++;
      if (response_done)
        break;
      if (cycle > AXI_TIMEOUT + read_address_delay + read_ready_delay) begin
        read_outcome.status = ACCESS_HUNG;
        break;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_araddr = 16'(random32());
    read_outcome.cycles = cycle;
    if (read_outcome.status == ACCESS_DONE && cycle > axi_max_cycles)
      axi_max_cycles = cycle;
    axi_accesses++;
    read_finished = 1'b1;
  end

  function automatic string response_name(input logic [1:0] response);
    case (response)
      OKAY:    return "OKAY";
      2'b01:   return "EXOKAY";
      SLVERR:  return "SLVERR";
      2'b11:   return "DECERR";
      default: return "none";
    endcase
  endfunction

  // REGISTER ACCESSES
  // Plain accesses with random handshake delays, failing on a hang. They too are carried out by one process.
  localparam int OPERATION_READ         = 0;
  localparam int OPERATION_WRITE        = 1;
  localparam int OPERATION_READ_EXPECT  = 2;
  localparam int OPERATION_WRITE_EXPECT = 3;

  int          operation_kind;
  logic [15:0] operation_address;
  logic [31:0] operation_data;
  logic [31:0] operation_mask;
  logic [1:0]  operation_response;
  string       operation_what;
  bit          operation_busy = 1'b0;
  bit          operation_go = 1'b0;
  bit          operation_finished = 1'b0;

  task automatic register_operation(input int kind, input logic [15:0] address, inout logic [31:0] data,
                                    input logic [31:0] mask, inout logic [1:0] response, input string what);
    while (operation_busy)
      @(posedge clk_axi);
    operation_busy = 1'b1;
    operation_kind = kind;
    operation_address = address;
    operation_data = data;
    operation_mask = mask;
    operation_response = response;
    operation_what = what;
    operation_go = 1'b1;
    wait (operation_finished);
    data = operation_data;
    response = operation_response;
    operation_finished = 1'b0;
    operation_busy = 1'b0;
  endtask

  always begin
    access_t     result;
    int          order;
    logic [31:0] expected;
    logic [1:0]  expected_response;
    bit          writing;
    wait (operation_go);
    operation_go = 1'b0;
    writing = operation_kind == OPERATION_WRITE || operation_kind == OPERATION_WRITE_EXPECT;
    expected = operation_data;
    expected_response = operation_response;
    if (writing) begin
      order = random_range(0, 5);
      axi_write_access(operation_address, operation_data, (order == 1) ? random_range(1, 3) : 0,
                       (order == 2) ? random_range(1, 3) : 0, (order >= 4) ? random_range(0, 3) : 0, result);
    end else begin
      axi_read_access(operation_address, random_range(0, 3) == 0 ? random_range(1, 2) : 0,
                      random_range(0, 3) == 0 ? random_range(1, 3) : 0, result);
      operation_data = result.data;
    end
    operation_response = result.response;
    if (result.status == ACCESS_HUNG)
      fail($sformatf("%s: %s 0x%04h hung, no response in %0d clk_axi cycles", operation_what, writing ? "write to" : "read of",
                     operation_address, AXI_TIMEOUT));
    else if (result.status == ACCESS_ABORTED)
      fail($sformatf("%s: %s 0x%04h cut by rst_sys_n", operation_what, writing ? "write to" : "read of", operation_address));
    else if ((operation_kind == OPERATION_READ_EXPECT || operation_kind == OPERATION_WRITE_EXPECT) && result.response !== expected_response)
      fail($sformatf("%s: %s 0x%04h answered %s, expected %s", operation_what, writing ? "write to" : "read of",
                     operation_address, response_name(result.response), response_name(expected_response)));
    else if (operation_kind == OPERATION_READ_EXPECT && (result.data & operation_mask) !== (expected & operation_mask))
      fail($sformatf("%s: read of 0x%04h gave 0x%08h, expected 0x%08h (mask 0x%08h)", operation_what, operation_address,
                     result.data, expected, operation_mask));
    else if (operation_kind == OPERATION_READ_EXPECT || operation_kind == OPERATION_WRITE_EXPECT)
      pass();
    operation_finished = 1'b1;
  end

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    logic [31:0] value = data;
    response = OKAY;
    register_operation(OPERATION_WRITE, address, value, 32'h0, response, "register write");
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    data = 32'h0;
    response = OKAY;
    register_operation(OPERATION_READ, address, data, 32'h0, response, "register read");
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [1:0] expected,
                              input string what);
    logic [31:0] value = data;
    logic [1:0]  response = expected;
    register_operation(OPERATION_WRITE_EXPECT, address, value, 32'h0, response, what);
  endtask

  task automatic write_okay(input logic [15:0] address, input logic [31:0] data);
    write_expect(address, data, OKAY, "register write");
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input logic [1:0] expected_response, input string what);
    logic [31:0] value = expected;
    logic [1:0]  response = expected_response;
    register_operation(OPERATION_READ_EXPECT, address, value, mask, response, what);
  endtask

  task automatic read_okay(input logic [15:0] address, output logic [31:0] data, input string what);
    logic [1:0] response = OKAY;
    data = 32'h0;
    register_operation(OPERATION_READ_EXPECT, address, data, 32'h0, response, what);
  endtask

  // AXI PROTOCOL MONITOR
  bit          last_bvalid = 1'b0;
  bit          last_bready = 1'b0;
  logic [1:0]  last_bresp = 2'b00;
  bit          last_rvalid = 1'b0;
  bit          last_rready = 1'b0;
  logic [1:0]  last_rresp = 2'b00;
  logic [31:0] last_rdata = 32'h0;
  bit          axi_monitor_off = 1'b0;

  always @(negedge clk_axi) begin
    if (!axi_monitor_off && axi_edge >= 4) begin
      if (rst_sys_n && s_axi_bvalid && !write_busy)
        fail("BVALID with no write outstanding");
      if (rst_sys_n && s_axi_rvalid && !read_busy)
        fail("RVALID with no read outstanding");
      if (!rst_sys_n) begin
        if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
          fail($sformatf("AXI handshake outputs not low while rst_sys_n is low: awready %b wready %b arready %b bvalid %b rvalid %b",
                         s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end else begin
        if (last_bvalid && !last_bready && (!s_axi_bvalid || s_axi_bresp !== last_bresp))
          fail("BVALID or BRESP changed before BREADY");
        if (last_rvalid && !last_rready && (!s_axi_rvalid || s_axi_rresp !== last_rresp || s_axi_rdata !== last_rdata))
          fail("RVALID, RRESP or RDATA changed before RREADY");
      end
    end
    last_bvalid = s_axi_bvalid && rst_sys_n;
    last_bready = s_axi_bready;
    last_bresp = s_axi_bresp;
    last_rvalid = s_axi_rvalid && rst_sys_n;
    last_rready = s_axi_rready;
    last_rresp = s_axi_rresp;
    last_rdata = s_axi_rdata;
  end

  // RESETS AND READINESS
  task automatic power_on();
    rst_ch_n = 1'b0;
    rst_sys_n = 1'b0;
    wait_axi_cycles(8);
    #(random_real(2.0, 20.0));
    rst_sys_n = 1'b1;
    wait_axi_cycles(random_range(2, 6));
    #(random_real(2.0, 20.0));
    rst_ch_n = 1'b1;
    wait_channel_ready("power-on");
  endtask

  // Polls CHANNEL_STATUS.READY after a channel reset, and checks that channel accesses during init end with SLVERR.
  task automatic wait_channel_ready(input string what);
    real     init_end;
    real     ready_limit;
    access_t result;
    bit      ready = 1'b0;
    int      polls = 0;
    // Let the reset bookkeeping of this time step run first.
    #0.01;
    init_end = ch_release_time + real'(INIT_CYCLES) * ch_period;
    ready_limit = init_end + 40.0 * ch_period + 8.0 * AXI_PERIOD;
    while (!ready) begin
      axi_read_access(CHANNEL_STATUS_ADDRESS, 0, 0, result);
      if (result.status != ACCESS_DONE || result.response !== OKAY) begin
        fail($sformatf("%s: CHANNEL_STATUS read failed (%s)", what, response_name(result.response)));
        return;
      end
      if (result.data[0]) begin
        ready = 1'b1;
        if (result.response_time < init_end)
          fail($sformatf("%s: READY read 1 %0.1f ns after rst_ch_n rose, before the %0d-cycle init could end",
                         what, result.response_time - ch_release_time, INIT_CYCLES));
        else
          pass();
        break;
      end
      if (result.request_time > ready_limit) begin
        fail($sformatf("%s: READY still 0 %0.1f ns after rst_ch_n rose", what, result.request_time - ch_release_time));
        return;
      end
      polls++;
      if (polls % 3 == 1) begin
        logic [15:0] address = (polls % 2 == 1) ? STATUS_ADDRESS : TABLE_BASE + 16'(4 * random_range(0, 511));
        axi_read_access(address, 0, 0, result);
        if (result.status != ACCESS_DONE)
          fail($sformatf("%s: read of 0x%04h during init did not complete", what, address));
        else if (result.response_time < init_end) begin
          if (result.response !== SLVERR || result.data !== 32'h0)
            fail($sformatf("%s: read of 0x%04h during init answered %s with 0x%08h, expected SLVERR with 0",
                           what, address, response_name(result.response), result.data));
          else
            pass();
        end
      end
      wait_axi_cycles(random_range(2, 12));
    end
    read_expect(STATUS_ADDRESS, 32'h1, 32'h1, OKAY, {what, ": STATUS.INIT_DONE after READY"});
  endtask

  // The short waits let the reset bookkeeping of the same time step run before the caller goes on.
  task automatic pulse_channel_reset(input real length);
    rst_ch_n = 1'b0;
    #(length);
    rst_ch_n = 1'b1;
    #0.01;
  endtask

  task automatic pulse_system_reset(input real length);
    rst_sys_n = 1'b0;
    #(length);
    rst_sys_n = 1'b1;
    #0.01;
  endtask

  // DEFAULTS
  function automatic logic [31:0] level_reset_word(input int b);
    return 32'(RESET_LEVEL[b]);
  endfunction

  task automatic check_system_defaults(input string what);
    read_expect(ID_ADDRESS, ID_VALUE, 32'hFFFF_FFFF, OKAY, {what, ": ID"});
    read_expect(IRQ_STATUS_ADDRESS, 32'h0, 32'hFFFF_FFFF, OKAY, {what, ": IRQ_STATUS"});
    read_expect(IRQ_ENABLE_ADDRESS, 32'h0, 32'hFFFF_FFFF, OKAY, {what, ": IRQ_ENABLE"});
    read_expect(CAPTURE_CONTROL_ADDRESS, 32'h0, 32'hFFFF_FFFF, OKAY, {what, ": CAPTURE_CONTROL"});
    read_expect(HISTOGRAM_CONTROL_ADDRESS, 32'h0, 32'hFFFF_FFFF, OKAY, {what, ": HISTOGRAM_CONTROL"});
    read_expect(SYSTEM_MEMORY_TEST_BASE, 32'h0, 32'hFFFF_FFFF, OKAY, {what, ": system MEMORY_TEST"});
    read_expect(SYSTEM_MEMORY_TEST_BASE + MEMORY_SELECT_OFFSET, 32'h0, 32'hFFFF_FFFF, OKAY, {what, ": system MEMORY_ADDRESS"});
    check(irq === 1'b0, {what, ": irq high after the system reset"});
  endtask

  task automatic check_channel_defaults(input string what, input bit coefficients);
    read_expect(CONTROL_ADDRESS, 32'h0, 32'hFFFF_FFFF, OKAY, {what, ": CONTROL"});
    read_expect(STATUS_ADDRESS, 32'h1, 32'hFFFF_FFFF, OKAY, {what, ": STATUS"});
    read_expect(TRIM_ADDRESS, TRIM_RESET, 32'hFFFF_FFFF, OKAY, {what, ": TRIM"});
    read_expect(STEP_ADDRESS, STEP_RESET, 32'hFFFF_FFFF, OKAY, {what, ": STEP"});
    read_expect(SKIPPED_FRAMES_ADDRESS, 32'h0, 32'hFFFF_FFFF, OKAY, {what, ": SKIPPED_FRAMES"});
    read_expect(CHANNEL_MEMORY_TEST_BASE, 32'h0, 32'hFFFF_FFFF, OKAY, {what, ": channel MEMORY_TEST"});
    read_expect(CHANNEL_MEMORY_TEST_BASE + MEMORY_SELECT_OFFSET, 32'h0, 32'hFFFF_FFFF, OKAY, {what, ": channel MEMORY_ADDRESS"});
    if (coefficients) begin
      for (int i = 0; i < LINEAR_TAPS; i++)
        read_expect(LINEAR_BASE + 16'(4 * i), (i == MAIN_TAP) ? 32'd64 : 32'd0, 32'hFFFF_FFFF, OKAY,
                    $sformatf("%s: LINEAR[%0d]", what, i));
      for (int j = 0; j < 6; j++)
        read_expect(QUAD_BASE + 16'(4 * j), 32'd0, 32'hFFFF_FFFF, OKAY, $sformatf("%s: QUAD[%0d]", what, j));
      for (int b = 0; b < 16; b++)
        read_expect(LEVEL_BASE + 16'(4 * b), level_reset_word(b), 32'hFFFF_FFFF, OKAY, $sformatf("%s: LEVEL[%0d]", what, b));
    end
  endtask

  // Writes the reset value of every coefficient and level, with adaptation off.
  task automatic restore_coefficients();
    for (int i = 0; i < LINEAR_TAPS; i++)
      write_okay(LINEAR_BASE + 16'(4 * i), (i == MAIN_TAP) ? 32'd64 : 32'd0);
    for (int j = 0; j < 6; j++)
      write_okay(QUAD_BASE + 16'(4 * j), 32'd0);
    for (int b = 0; b < 16; b++)
      write_okay(LEVEL_BASE + 16'(4 * b), level_reset_word(b));
  endtask

  // FRAMES
  // Distance in samples from the next sample to be driven to the next boundary that the stream will make by itself.
  function automatic int samples_to_auto_boundary();
    if (!position_known)
      return -1;
    return FRAME_LENGTH - position - 1;
  endfunction

  // A marker at least lead samples ahead, placed so that no boundary falls between now and it.
  task automatic place_marker(input int lead, output int marker_edge);
    int distance = samples_to_auto_boundary();
    if (distance >= 0 && distance <= lead + 4)
      wait_cycles(distance + 8);
    marker_edge = ch_edge + lead;
    schedule_marker(marker_edge);
  endtask

  // Restarts the frame counter and waits for the restart to reach the decision stage, so that no boundary
  // comes there before the next marker, whatever the bench writes in between.
  task automatic restart_frames();
    int marker_edge;
    place_marker(30, marker_edge);
    wait_edge(marker_edge + DECISION_DELAY + 10);
  endtask

  // LATENCY
  int  measured_latency = -1;
  bit  latency_measured = 1'b0;

  task automatic note_latency(input int latency, input string what);
    if (latency_measured && latency != measured_latency)
      fail($sformatf("%s: latency %0d differs from the %0d measured before", what, latency, measured_latency));
    measured_latency = latency;
    latency_measured = 1'b1;
    if (latency != LATENCY)
      fail($sformatf("%s: latency %0d cycles, the specification gives c + 47 = %0d", what, latency, LATENCY));
    else
      pass();
  endtask

  // Measures the latency from a marker to dec_frame and from the data to dec_bit.
  task automatic measure_latency(input string what);
    int marker_edge;
    int frame_latency = -1;
    int best_lag = -1;
    int best_errors = 1 << 30;
    int lags_clean = 0;
    int judged = 0;
    if (ch_edge < bit_check_from + 200)
      wait_edge(bit_check_from + 200);
    place_marker(40, marker_edge);
    wait_edge(marker_edge + LATENCY + 30);
    for (int e = marker_edge; e <= marker_edge + LATENCY + 25; e++)
      if (dec_history[ring(e)][2] === 1'b1) begin
        frame_latency = e - marker_edge;
        break;
      end
    for (int lag = LATENCY - 8; lag <= LATENCY + 8; lag++) begin
      int mismatches = 0;
      int count = 0;
      for (int e = marker_edge - 160; e <= marker_edge + 20; e++) begin
        sample_record_t entry = record[ring(e)];
        if (entry.check_bit) begin
          count++;
          if (dec_history[ring(e + lag)][0] !== record[ring(e - 2)].bit_value)
            mismatches++;
        end
      end
      if (lag == LATENCY)
        judged = count;
      if (mismatches == 0)
        lags_clean++;
      if (mismatches < best_errors) begin
        best_errors = mismatches;
        best_lag = lag;
      end
    end
    if (judged < 100) begin
      fail($sformatf("%s: only %0d bits to measure the data latency on", what, judged));
      return;
    end
    if (frame_latency != best_lag || best_errors != 0 || lags_clean != 1)
      fail($sformatf("%s: marker to dec_frame %0d cycles, data to dec_bit %0d cycles with %0d mismatches (%0d clean lags)",
                     what, frame_latency, best_lag, best_errors, lags_clean));
    $display("%s: latency %0d cycles from the marker, %0d from the data", what, frame_latency, best_lag);
    note_latency(frame_latency, what);
  endtask

  // CAPTURE
  function automatic logic [31:0] capture_word(input int e);
    sample_record_t entry = record[ring(e)];
    return {{5{entry.err[10]}}, entry.err, {6{entry.y[9]}}, entry.y};
  endfunction

  // Arms a capture, places a marker, and checks the chosen samples of the captured frame.
  // The check list holds frame positions; an empty list checks a spread of positions.

  localparam int NO_SWITCH = -100000;

  task automatic capture_check(input string what, input int positions [$], input bit busy_probes = 1'b1,
                               input int switch_correction = NO_SWITCH);
    int          marker_edge;
    logic [31:0] data;
    logic [1:0]  response;
    access_t     result;
    bit          done = 1'b0;
    real         give_up;
    int          start_edge;
    if (positions.size() == 0) begin
      for (int s = 0; s < 6; s++)
        positions.push_back(s);
      for (int s = 0; s < 6; s++)
        positions.push_back(random_range(6, 1017));
      for (int s = 1018; s < 1024; s++)
        positions.push_back(s);
    end
    if (!position_known) begin
      place_marker(20, marker_edge);
      wait_edge(marker_edge + DECISION_DELAY + 40);
    end
    give_up = $realtime + 3.0 * FRAME_LENGTH * ch_period;
    read_register(CAPTURE_CONTROL_ADDRESS, data, response);
    while (data[1] && $realtime < give_up) begin
      wait_axi_cycles(40);
      read_register(CAPTURE_CONTROL_ADDRESS, data, response);
    end
    if (data[1])
      fail($sformatf("%s: an earlier capture still BUSY", what));
    // Restart the frame counter first, so that no boundary can come between START and the marker.
    if (samples_to_auto_boundary() < 700) begin
      if (switch_correction != NO_SWITCH)
        fail($sformatf("bench: %s: the frame counter needs a restart that would apply the pending swap", what));
      place_marker(20, marker_edge);
      wait_edge(marker_edge + DECISION_DELAY + 40);
    end
    start_edge = ch_edge;
    write_expect(CAPTURE_CONTROL_ADDRESS, 32'h1, OKAY, {what, ": capture START"});
    read_expect(CAPTURE_CONTROL_ADDRESS, 32'h2, 32'h7, OKAY, {what, ": CAPTURE_CONTROL after START"});
    place_marker(30, marker_edge);
    for (int e = start_edge - DECISION_DELAY; e < marker_edge; e++)
      if (record[ring(e)].boundary)
        fail($sformatf("bench: %s: a boundary at sample %0d came between START and the capture marker", what, e));
    if (switch_correction != NO_SWITCH) begin
      // Loop reads take the new active table from 41 samples after the boundary sample.
      correction_old = (ch_edge + 1 >= correction_from) ? correction_new : correction_old;
      correction_new = switch_correction;
      correction_from = marker_edge + 41;
    end
    if (busy_probes) begin
      wait_edge(marker_edge + DECISION_DELAY + 200);
      read_register(CAPTURE_BASE + 16'(4 * random_range(0, 1023)), data, response);
      check(response === SLVERR, $sformatf("%s: capture read while BUSY answered %s, expected SLVERR", what, response_name(response)));
      write_expect(CAPTURE_BASE + 16'(4 * random_range(0, 1023)), random32(), SLVERR, {what, ": capture write"});
    end
    wait_edge(marker_edge + DECISION_DELAY + 880);
    read_expect(CAPTURE_CONTROL_ADDRESS, 32'h2, 32'h7, OKAY, {what, ": CAPTURE_CONTROL before the 512th word"});
    give_up = $realtime + 400.0 * ch_period;
    while (!done && $realtime < give_up) begin
      read_register(CAPTURE_CONTROL_ADDRESS, data, response);
      if (response === OKAY && data[2])
        done = 1'b1;
      else
        wait_axi_cycles(4);
    end
    if (!done) begin
      fail($sformatf("%s: capture not DONE %0d cycles after its frame started", what, ch_edge - marker_edge));
      return;
    end
    check(data[2:0] === 3'b100, $sformatf("%s: CAPTURE_CONTROL 0x%0h when done, expected DONE alone", what, data));
    read_expect(IRQ_STATUS_ADDRESS, 32'h1, 32'h1, OKAY, {what, ": IRQ_STATUS.CAPTURE after the capture"});
    foreach (positions[i]) begin
      int e = marker_edge + positions[i];
      if (!record[ring(e)].model_known) begin
        fail($sformatf("bench: %s: sample %0d of the captured frame has no model value", what, positions[i]));
        continue;
      end
      read_expect(CAPTURE_BASE + 16'(4 * positions[i]), capture_word(e), 32'hFFFF_FFFF, OKAY,
                  $sformatf("%s: captured sample %0d (edge %0d)", what, positions[i], e));
    end
    write_okay(IRQ_STATUS_ADDRESS, 32'h1);
  endtask

  // HISTOGRAM
  function automatic int histogram_count(input int frame_edge, input int frame_length, input int bin, input int last_word_edge);
    int count = 0;
    for (int p = 1; p < frame_length; p += 2)
      if (frame_edge + p + DECISION_DELAY <= last_word_edge && record[ring(frame_edge + p)].metric_difference == 8'(bin))
        count++;
    return count;
  endfunction

  function automatic bit histogram_known(input int frame_edge, input int frame_length);
    for (int p = 0; p < frame_length; p++)
      if (!record[ring(frame_edge + p)].model_known)
        return 1'b0;
    return 1'b1;
  endfunction

  // A bin read while counting must return a count that the bin held during the read.
  task automatic histogram_read_during(input int frame_edge, input int frame_length, input int bin, input string what);
    access_t result;
    int      low;
    int      high;
    axi_read_access(HISTOGRAM_BASE + 16'(4 * bin), random_range(0, 1), 0, result);
    if (result.status != ACCESS_DONE || result.response !== OKAY) begin
      fail($sformatf("%s: histogram read of bin %0d failed (%s)", what, bin, response_name(result.response)));
      return;
    end
    low = histogram_count(frame_edge, frame_length, bin, edge_at(result.request_time) - 40);
    high = histogram_count(frame_edge, frame_length, bin, edge_at(result.response_time) + 2);
    if (int'(result.data) < low || int'(result.data) > high)
      fail($sformatf("%s: bin %0d read %0d while counting, expected between %0d and %0d", what, bin, result.data, low, high));
    else
      pass();
  endtask

  // Counts a frame of the given length, freezes it, and checks the chosen bins (all of them when full).
  int frozen_frame_edge = -1;
  int frozen_frame_length = 0;

  task automatic histogram_check(input string what, input int frame_length, input bit full, input int during_reads);
    int          first_edge;
    int          second_edge;
    int          chosen_bins [$];
    int          total = 0;
    logic [31:0] data;
    logic [1:0]  response;
    read_register(HISTOGRAM_CONTROL_ADDRESS, data, response);
    if (data[0]) begin
      place_marker(20, first_edge);
      wait_edge(first_edge + DECISION_DELAY + 60);
      read_register(HISTOGRAM_CONTROL_ADDRESS, data, response);
    end
    if (data[1])
      histogram_release(what);
    place_marker(40, first_edge);
    wait_edge(first_edge + DECISION_DELAY + 60);
    write_expect(HISTOGRAM_CONTROL_ADDRESS, 32'h1, OKAY, {what, ": FREEZE_ARM"});
    read_expect(HISTOGRAM_CONTROL_ADDRESS, 32'h1, 32'h7, OKAY, {what, ": HISTOGRAM_CONTROL while armed"});
    second_edge = first_edge + frame_length;
    if (second_edge < ch_edge + 40) begin
      fail($sformatf("bench: %s: frame of %0d samples too short for the arming", what, frame_length));
      return;
    end
    if (frame_length != FRAME_LENGTH)
      schedule_marker(second_edge);
    for (int i = 0; i < during_reads && ch_edge + 80 < second_edge + DECISION_DELAY; i++)
      histogram_read_during(first_edge, frame_length, random_range(0, 3) == 0 ? random_range(0, 255) : int'(record[ring(ch_edge - 80)].metric_difference),
                            what);
    wait_edge(second_edge + DECISION_DELAY + 60);
    read_expect(HISTOGRAM_CONTROL_ADDRESS, 32'h2, 32'h7, OKAY, {what, ": HISTOGRAM_CONTROL after the freeze"});
    read_expect(IRQ_STATUS_ADDRESS, 32'h2, 32'h2, OKAY, {what, ": IRQ_STATUS.HISTOGRAM after the freeze"});
    if (!histogram_known(first_edge, frame_length)) begin
      fail($sformatf("bench: %s: the frozen frame has samples without model values", what));
      return;
    end
    frozen_frame_edge = first_edge;
    frozen_frame_length = frame_length;
    if (full) begin
      for (int b = 0; b < 256; b++)
        chosen_bins.push_back(b);
    end else begin
      bit chosen [256];
      for (int p = 1; p < frame_length; p += 2)
        chosen[record[ring(first_edge + p)].metric_difference] = 1'b1;
      for (int b = 0; b < 256; b++)
        if (chosen[b] || random_range(0, 15) == 0)
          chosen_bins.push_back(b);
    end
    foreach (chosen_bins[i]) begin
      int expected = histogram_count(first_edge, frame_length, chosen_bins[i], 1 << 30);
      total += expected;
      read_expect(HISTOGRAM_BASE + 16'(4 * chosen_bins[i]), 32'(expected), 32'hFFFF_FFFF, OKAY,
                  $sformatf("%s: frozen bin %0d", what, chosen_bins[i]));
    end
    if (full && total != frame_length / 2)
      fail($sformatf("bench: %s: %0d words counted in a frame of %0d samples", what, total, frame_length));
    write_expect(HISTOGRAM_BASE + 16'(4 * random_range(0, 255)), random32(), SLVERR, {what, ": histogram write"});
  endtask

  // Other writes, even with the RELEASE bit set, and reads must leave a frozen histogram alone,
  // and RELEASE alone must free it.
  task automatic histogram_release(input string what);
    int          marker_edge;
    logic [31:0] data;
    write_okay(IRQ_STATUS_ADDRESS, 32'h2);
    write_okay(HISTOGRAM_CONTROL_ADDRESS, 32'h2);
    write_okay(CAPTURE_CONTROL_ADDRESS, 32'hFFFF_FFFE);
    read_okay(HISTOGRAM_CONTROL_ADDRESS, data, what);
    write_okay(STEP_ADDRESS, STEP_RESET | 32'h4);
    read_okay(HISTOGRAM_CONTROL_ADDRESS, data, what);
    write_okay(STEP_ADDRESS, STEP_RESET);
    place_marker(20, marker_edge);
    wait_edge(marker_edge + DECISION_DELAY + 40);
    read_expect(HISTOGRAM_CONTROL_ADDRESS, 32'h2, 32'h7, OKAY, {what, ": HISTOGRAM_CONTROL still frozen after other writes"});
    write_okay(HISTOGRAM_CONTROL_ADDRESS, 32'h4);
    place_marker(20, marker_edge);
    wait_edge(marker_edge + DECISION_DELAY + 40);
    read_expect(HISTOGRAM_CONTROL_ADDRESS, 32'h0, 32'h7, OKAY, {what, ": HISTOGRAM_CONTROL after RELEASE"});
  endtask

  // CASE FILES
  logic [47:0] case_writes [MAX_ACCESSES];
  logic [51:0] case_reads [MAX_ACCESSES];
  int          case_leadin = 0;
  int          case_freeze_from = 0;
  int          case_freeze_to = 0;
  int          case_latency = 0;
  int          case_taps = 0;

  function automatic bit file_exists(input string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name, output bit loaded);
    string folder = {"tests/cases/", name, "/"};
    string line;
    int    handle;
    int    value;
    int    count;
    loaded = 1'b0;
    foreach (case_writes[i])
      case_writes[i] = '1;
    foreach (case_reads[i])
      case_reads[i] = '1;
    if (!file_exists({folder, "params.txt"}) || !file_exists({folder, "samples.hex"}) || !file_exists({folder, "decisions.hex"})
        || !file_exists({folder, "writes.hex"}) || !file_exists({folder, "reads.hex"})) begin
      fail($sformatf("case %s: files missing under %s", name, folder));
      return;
    end
    handle = $fopen({folder, "params.txt"}, "r");
    while ($fgets(line, handle) > 0) begin
      if ($sscanf(line, "LINEAR_TAPS=%d", value) == 1) case_taps = value;
      if ($sscanf(line, "LATENCY=%d", value) == 1) case_latency = value;
      if ($sscanf(line, "LEADIN=%d", value) == 1) case_leadin = value;
      if ($sscanf(line, "LINES=%d", value) == 1) case_lines = value;
      if ($sscanf(line, "FREEZE_FROM_LINE=%d", value) == 1) case_freeze_from = value;
      if ($sscanf(line, "FREEZE_TO_LINE=%d", value) == 1) case_freeze_to = value;
    end
    $fclose(handle);
    if (case_taps != LINEAR_TAPS || case_latency != LATENCY || case_lines <= case_leadin || case_lines > MAX_LINES || case_leadin < 1200) begin
      fail($sformatf("case %s: params give LINEAR_TAPS %0d, LATENCY %0d, LEADIN %0d, LINES %0d", name, case_taps, case_latency,
                     case_leadin, case_lines));
      return;
    end
    $readmemh({folder, "samples.hex"}, case_samples, 0, case_lines - 1);
    $readmemh({folder, "writes.hex"}, case_writes);
    $readmemh({folder, "reads.hex"}, case_reads);
    handle = $fopen({folder, "decisions.hex"}, "r");
    count = 0;
    while (count < MAX_LINES && $fgets(line, handle) > 0) begin
      if (line.len() == 0 || line[0] == "\n")
        continue;
      case_defined[count] = !(line[0] == "x" || line[0] == "X");
      case_decisions[count] = case_defined[count] ? 4'(line.atohex()) : 4'h0;
      count++;
    end
    $fclose(handle);
    if (count != case_lines) begin
      fail($sformatf("case %s: %0d decision lines for %0d sample lines", name, count, case_lines));
      return;
    end
    loaded = 1'b1;
  endtask

  // Plays a case from its own reset, as the case format lays down, and checks every decision, write and read.
  task automatic play_case(input string name, input bit print_figures);
    bit          loaded;
    int          release_edge;
    int          writes = 0;
    int          reads = 0;
    int          gated_in = 0;
    int          gated_out = 0;
    int          marker_line = -1;
    int          frame_latency = -1;
    int          best_lag = -1;
    int          best_errors = 1 << 30;
    int          last_line_edge;
    int          channel_reads_end = 0;
    logic [31:0] data;
    logic [1:0]  response;
    load_case(name, loaded);
    if (!loaded)
      return;

    rst_ch_n = 1'b0;
    rst_sys_n = 1'b0;
    case_running = 1'b0;
    stream_mode = STREAM_CASE;
    wait_axi_cycles(8);
    #(random_real(2.0, 20.0));
    rst_sys_n = 1'b1;
    wait_axi_cycles(4);
    @(posedge clk_ch);
    #(random_real(1.0, ch_period - 1.0));
    rst_ch_n = 1'b1;
    release_edge = ch_edge;
    case_first_edge = release_edge + 5;
    case_running = 1'b1;
    bit_check_from = 1 << 30;
    model_from = 1 << 30;

    // Lead-in writes, back to back from the first cycle in which READY reads 1, since the case leaves
    // only the lead-in for them
    begin
      access_t result;
      int      polls = 0;
      result.data = 32'h0;
      #0.01;
      axi_drive_point();
      while (!result.data[0] && polls < 1000) begin
        axi_read_access(CHANNEL_STATUS_ADDRESS, 0, 0, result, 1'b1);
        polls++;
      end
      check(result.data[0] === 1'b1 && result.response_time >= ch_release_time + real'(INIT_CYCLES) * ch_period,
            $sformatf("case %s: READY after %0d polls, %0.1f ns after rst_ch_n rose", name, polls,
                      result.response_time - ch_release_time));
    end
    while (case_writes[writes] !== 48'hFFFF_FFFF_FFFF && writes < MAX_ACCESSES) begin
      access_t result;
      axi_write_access(case_writes[writes][47:32], case_writes[writes][31:0], 0, 0, 0, result, 1'b1);
      if (result.status != ACCESS_DONE || result.response !== OKAY)
        fail($sformatf("case %s: write %0d of 0x%08h to 0x%04h answered %s", name, writes, case_writes[writes][31:0],
                       case_writes[writes][47:32], response_name(result.response)));
      else
        pass();
      writes++;
    end
    if (ch_edge + 1 - case_first_edge >= case_leadin - 300)
      fail($sformatf("case %s: %0d writes ended at line %0d, after line LEADIN - 300 = %0d", name, writes,
                     ch_edge + 1 - case_first_edge, case_leadin - 300));
    else
      pass();

    // Histogram freeze window
    if (case_freeze_from > 0) begin
      wait_edge(case_first_edge + case_freeze_from - 1);
      write_expect(HISTOGRAM_CONTROL_ADDRESS, 32'h1, OKAY, $sformatf("case %s: FREEZE_ARM", name));
      if (ch_edge + 1 - case_first_edge > case_freeze_to)
        fail($sformatf("case %s: FREEZE_ARM ended at line %0d, after line %0d", name, ch_edge + 1 - case_first_edge, case_freeze_to));
    end

    // Stream and decisions
    last_line_edge = case_first_edge + case_lines - 1;
    wait_edge(last_line_edge + LATENCY + 4);
    for (int line = 0; line < case_lines; line++) begin
      if (case_samples[line][8])
        gated_in++;
      if (case_samples[line][9] && marker_line < 0)
        marker_line = line;
    end
    for (int e = case_first_edge + LATENCY; e <= last_line_edge + LATENCY; e++)
      if (dec_history[ring(e)][1] === 1'b1)
        gated_out++;
    if (marker_line >= 0)
      for (int e = case_first_edge + marker_line; e <= case_first_edge + marker_line + LATENCY + 20; e++)
        if (dec_history[ring(e)][2] === 1'b1) begin
          frame_latency = e - case_first_edge - marker_line;
          break;
        end
    for (int lag = LATENCY - 8; lag <= LATENCY + 8; lag++) begin
      int mismatches = 0;
      for (int line = case_leadin; line < case_lines; line++)
        if (case_defined[line] && case_samples[line][8] && dec_history[ring(case_first_edge + line + lag)][0] !== case_decisions[line][0])
          mismatches++;
      if (mismatches < best_errors) begin
        best_errors = mismatches;
        best_lag = lag;
      end
    end
    $display("case %s: %0d lines, %0d decision lines matched, %0d gated samples in, %0d gated decisions out", name,
             case_lines, case_decisions_matched, gated_in, gated_out);
    $display("case %s: latency %0d cycles from the marker, %0d from the data (%0d mismatches there)", name, frame_latency,
             best_lag, best_errors);
    if (gated_in == 0 || marker_line < 0)
      fail($sformatf("case %s: the stream has no gated samples or no marker", name));
    if (best_lag != frame_latency)
      fail($sformatf("case %s: data latency %0d differs from the frame latency %0d", name, best_lag, frame_latency));
    note_latency(frame_latency, {"case ", name});
    check(gated_out == gated_in, $sformatf("case %s: %0d gated decisions for %0d gated samples", name, gated_out, gated_in));
    if (print_figures)
      $display("FIGURE decisions_per_cycle %0.4f", real'(gated_out) / real'(gated_in > 0 ? gated_in : 1));

    // Reads after the stream
    while (case_reads[reads] !== 52'hF_FFFF_FFFF_FFFF && reads < MAX_ACCESSES) begin
      logic [3:0]  flag = case_reads[reads][51:48];
      logic [15:0] address = case_reads[reads][47:32];
      logic [31:0] expected = case_reads[reads][31:0];
      if (flag == 4'h1)
        read_expect(address, expected, 32'hFFFF_FFFF, OKAY, $sformatf("case %s: read %0d", name, reads));
      else
        read_register(address, data, response);
      if ((address >= CONTROL_ADDRESS && address < LINEAR_BASE) || (address >= TABLE_BASE && address < CAPTURE_BASE))
        channel_reads_end = ch_edge;
      reads++;
    end
    $display("case %s: %0d writes and %0d reads, the last channel register or table read %0d cycles after the last line", name, writes,
             reads, channel_reads_end - last_line_edge);
    // Boundaries may follow 1,500 cycles after the stream, and channel registers and tables can change at one.
    if (channel_reads_end - last_line_edge > 1500)
      fail($sformatf("case %s: register and table reads ended %0d cycles after the last line, past the 1,500 without a boundary",
                     name, channel_reads_end - last_line_edge));
    case_running = 1'b0;
    stream_mode = STREAM_IDLE;
  endtask

  // REGISTER MAP
  task automatic test_register_map();
    logic [15:0] unmapped [$] = '{16'h0028, 16'h00FC, 16'h0128, 16'h01FC, 16'h0240, 16'h027C, 16'h0298, 16'h02BC,
                                  16'h0300, 16'h07FC, 16'h2400, 16'h4000, 16'h8000, 16'hFFFC};
    logic [31:0] data;
    logic [1:0]  response;
    check_system_defaults("after power-on");
    check_channel_defaults("after power-on", 1'b1);
    read_expect(CHANNEL_STATUS_ADDRESS, 32'h1, 32'hFFFF_FFFF, OKAY, "CHANNEL_STATUS after power-on");

    // Unmapped addresses
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], 32'h0, 32'hFFFF_FFFF, SLVERR, "unmapped read");
      write_expect(unmapped[i], random32(), SLVERR, "unmapped write");
    end

    // Read-only and write-one registers
    write_register(ID_ADDRESS, 32'h0, response);
    read_expect(ID_ADDRESS, ID_VALUE, 32'hFFFF_FFFF, OKAY, "ID after a write");
    write_register(STATUS_ADDRESS, 32'hFFFF_FFFF, response);
    read_expect(STATUS_ADDRESS, 32'h1, 32'hFFFF_FFFF, OKAY, "STATUS after a write");
    write_register(SKIPPED_FRAMES_ADDRESS, 32'hFFFF_FFFF, response);
    read_expect(SKIPPED_FRAMES_ADDRESS, 32'h0, 32'hFFFF_FFFF, OKAY, "SKIPPED_FRAMES after a write");
    write_register(CHANNEL_STATUS_ADDRESS, 32'h0, response);
    read_expect(CHANNEL_STATUS_ADDRESS, 32'h1, 32'hFFFF_FFFF, OKAY, "CHANNEL_STATUS after a write");
    write_okay(IRQ_STATUS_ADDRESS, 32'hFFFF_FFFF);
    read_expect(IRQ_STATUS_ADDRESS, 32'h0, 32'hFFFF_FFFF, OKAY, "IRQ_STATUS after clearing nothing");

    // Read-write registers, with the bits that are not listed
    write_okay(IRQ_ENABLE_ADDRESS, 32'hFFFF_FFFF);
    read_expect(IRQ_ENABLE_ADDRESS, 32'h3, 32'hFFFF_FFFF, OKAY, "IRQ_ENABLE all ones");
    write_okay(IRQ_ENABLE_ADDRESS, 32'h2);
    read_expect(IRQ_ENABLE_ADDRESS, 32'h2, 32'hFFFF_FFFF, OKAY, "IRQ_ENABLE");
    check(irq === 1'b0, "irq high with IRQ_STATUS clear");
    write_okay(IRQ_ENABLE_ADDRESS, 32'h0);
    write_okay(CONTROL_ADDRESS, 32'hFFFF_FE08);
    read_expect(CONTROL_ADDRESS, 32'h8, 32'hFFFF_FFFF, OKAY, "CONTROL with unlisted bits");
    write_okay(CONTROL_ADDRESS, 32'h0);
    read_expect(CONTROL_ADDRESS, 32'h0, 32'hFFFF_FFFF, OKAY, "CONTROL cleared");
    write_okay(STEP_ADDRESS, 32'hFFFF_FFFF);
    read_expect(STEP_ADDRESS, 32'h777, 32'hFFFF_FFFF, OKAY, "STEP all ones");
    write_okay(STEP_ADDRESS, 32'h0000_0153);
    read_expect(STEP_ADDRESS, 32'h153, 32'hFFFF_FFFF, OKAY, "STEP");
    write_okay(STEP_ADDRESS, STEP_RESET);
    write_okay(TRIM_ADDRESS, 32'hFFFF_4000);
    read_expect(TRIM_ADDRESS, TRIM_RESET, 32'hFFFF_FFFF, OKAY, "TRIM with unlisted bits");
    write_okay(CAPTURE_CONTROL_ADDRESS, 32'h0);
    read_expect(CAPTURE_CONTROL_ADDRESS, 32'h0, 32'hFFFF_FFFF, OKAY, "CAPTURE_CONTROL after writing 0");
    for (int i = 0; i < 2; i++) begin
      logic [15:0] base = (i == 0) ? SYSTEM_MEMORY_TEST_BASE : CHANNEL_MEMORY_TEST_BASE;
      write_okay(base + MEMORY_SELECT_OFFSET, 32'hFFFF_FFFF);
      read_expect(base + MEMORY_SELECT_OFFSET, MEMORY_SELECT_MASK, 32'hFFFF_FFFF, OKAY, "MEMORY_ADDRESS all ones");
      write_okay(base + MEMORY_SELECT_OFFSET, 32'h0);
    end

    // Coefficients and levels, which change the datapath while they differ from their reset values
    hold_checks();
    for (int i = 0; i < LINEAR_TAPS; i++) begin
      logic [9:0] value = 10'(random32());
      write_okay(LINEAR_BASE + 16'(4 * i), {{22{value[9]}}, value});
      read_expect(LINEAR_BASE + 16'(4 * i), {{22{value[9]}}, value}, 32'hFFFF_FFFF, OKAY, $sformatf("LINEAR[%0d]", i));
    end
    write_okay(LINEAR_BASE + 16'(4 * MAIN_TAP), 32'h0000_0200);
    read_expect(LINEAR_BASE + 16'(4 * MAIN_TAP), 32'hFFFF_FE00, 32'hFFFF_FFFF, OKAY, "LINEAR[c] at -512");
    for (int j = 0; j < 6; j++) begin
      logic [7:0] value = 8'(random32());
      write_okay(QUAD_BASE + 16'(4 * j), {{24{value[7]}}, value});
      read_expect(QUAD_BASE + 16'(4 * j), {{24{value[7]}}, value}, 32'hFFFF_FFFF, OKAY, $sformatf("QUAD[%0d]", j));
    end
    for (int b = 0; b < 16; b++) begin
      logic [9:0] value = 10'(random32());
      write_okay(LEVEL_BASE + 16'(4 * b), {{22{value[9]}}, value});
      read_expect(LEVEL_BASE + 16'(4 * b), {{22{value[9]}}, value}, 32'hFFFF_FFFF, OKAY, $sformatf("LEVEL[%0d]", b));
    end
    restore_coefficients();
    check_channel_defaults("after restoring the coefficients", 1'b1);
    resume_checks();

    // Shadow table rows
    for (int i = 0; i < 8; i++) begin
      int          row = (i < 2) ? 511 * i : random_range(0, 511);
      logic [31:0] value = random32();
      write_okay(TABLE_BASE + 16'(4 * row), value);
      read_expect(TABLE_BASE + 16'(4 * row), value, 32'hFFFF_FFFF, OKAY, $sformatf("shadow row %0d", row));
      write_okay(TABLE_BASE + 16'(4 * row), 32'h0);
    end
  endtask

  // RESETS ALONE AND TOGETHER
  // Starts an access so that its valid is high at the first clk_axi edge after the given reset rises.
  // result.cycles then counts the cycles that the address waited for its handshake.
  task automatic first_cycle_read(input logic [15:0] address, output access_t result);
    int first_edge;
    axi_drive_point();
    first_edge = axi_edge;
    axi_read_access(address, 0, 0, result, 1'b1);
    result.cycles = result.request_edge - first_edge - 1;
  endtask

  task automatic first_cycle_write(input logic [15:0] address, input logic [31:0] data, output access_t result);
    int first_edge;
    axi_drive_point();
    first_edge = axi_edge;
    axi_write_access(address, data, 0, 0, 0, result, 1'b1);
    result.cycles = result.request_edge - first_edge - 1;
  endtask

  task automatic channel_reset_alone(input string what, input real length, input bit accesses_during);
    access_t     read_result;
    access_t     write_result;
    int          marker_edge;

    write_okay(STEP_ADDRESS, 32'h0000_0345);
    write_okay(IRQ_ENABLE_ADDRESS, 32'h3);
    if (accesses_during) begin
      wait_cycles(random_range(10, 300));
      #(random_real(0.0, ch_period));
    end else begin
      // The reset falls while dec_frame and dec_gate are high, so that the output registers must clear.
      place_marker(40, marker_edge);
      wait_edge(marker_edge + LATENCY);
      #(random_real(0.5, ch_period / 2.0 - 0.5));
      check(dec_frame === 1'b1 && dec_gate === 1'b1, {what, ": dec_frame and dec_gate high as the reset falls"});
    end
    rst_ch_n = 1'b0;
    if (accesses_during) begin
      wait_axi_cycles(4);
      read_expect(TRIM_ADDRESS, 32'h0, 32'hFFFF_FFFF, SLVERR, {what, ": TRIM during rst_ch_n"});
      write_expect(STEP_ADDRESS, 32'h0000_0111, SLVERR, {what, ": STEP write during rst_ch_n"});
      read_expect(TABLE_BASE + 16'h0040, 32'h0, 32'hFFFF_FFFF, SLVERR, {what, ": table read during rst_ch_n"});
      write_expect(TABLE_BASE + 16'h0040, 32'h1234_5678, SLVERR, {what, ": table write during rst_ch_n"});
      read_expect(LINEAR_BASE, 32'h0, 32'hFFFF_FFFF, SLVERR, {what, ": LINEAR[0] during rst_ch_n"});
      read_expect(CHANNEL_STATUS_ADDRESS, 32'h0, 32'hFFFF_FFFF, OKAY, {what, ": CHANNEL_STATUS during rst_ch_n"});
      read_expect(ID_ADDRESS, ID_VALUE, 32'hFFFF_FFFF, OKAY, {what, ": ID during rst_ch_n"});
      read_expect(IRQ_ENABLE_ADDRESS, 32'h3, 32'hFFFF_FFFF, OKAY, {what, ": IRQ_ENABLE during rst_ch_n"});
      #(random_real(0.0, AXI_PERIOD));
    end else begin
      #(length);
    end
    fork
      rst_ch_n = 1'b1;
      first_cycle_read(TRIM_ADDRESS, read_result);
      first_cycle_write(STEP_ADDRESS, 32'h0000_0222, write_result);
    join
    if (read_result.status != ACCESS_DONE || read_result.response !== SLVERR || read_result.data !== 32'h0)
      fail($sformatf("%s: read in the first cycle after rst_ch_n rose answered %s with 0x%08h after waiting %0d cycles, expected SLVERR with 0",
                     what, response_name(read_result.response), read_result.data, read_result.cycles));
    else
      pass();
    if (write_result.status != ACCESS_DONE || write_result.response !== SLVERR)
      fail($sformatf("%s: write in the first cycle after rst_ch_n rose answered %s, expected SLVERR", what,
                     response_name(write_result.response)));
    else
      pass();
    wait_channel_ready(what);
    check_channel_defaults(what, 1'b1);
    read_expect(IRQ_ENABLE_ADDRESS, 32'h3, 32'hFFFF_FFFF, OKAY, {what, ": IRQ_ENABLE kept through rst_ch_n"});
    read_expect(TABLE_BASE + 16'h0040, 32'h0, 32'hFFFF_FFFF, OKAY, {what, ": table row 16 after init"});
    write_okay(IRQ_ENABLE_ADDRESS, 32'h0);
    measure_latency(what);
  endtask

  task automatic system_reset_alone(input string what, input real length, input bit write_first);
    access_t     result;
    logic [31:0] value = 32'(random32() & 32'h777);
    logic [31:0] frames_before;
    logic [31:0] frames_after;
    write_okay(STEP_ADDRESS, value);
    write_okay(IRQ_ENABLE_ADDRESS, 32'h3);
    write_okay(CAPTURE_CONTROL_ADDRESS, 32'h1);
    write_okay(HISTOGRAM_CONTROL_ADDRESS, 32'h1);
    read_okay(FRAME_COUNT_ADDRESS, frames_before, what);
    wait_cycles(random_range(10, 200));
    #(random_real(0.0, AXI_PERIOD));
    rst_sys_n = 1'b0;
    #(length);
    fork
      rst_sys_n = 1'b1;
      if (write_first) begin
        value = 32'(random32() & 32'h777);
        first_cycle_write(STEP_ADDRESS, value, result);
      end else begin
        first_cycle_read(STEP_ADDRESS, result);
      end
    join
    if (result.status != ACCESS_DONE || result.response !== OKAY)
      fail($sformatf("%s: %s of STEP in the first cycle after rst_sys_n rose answered %s", what,
                     write_first ? "write" : "read", response_name(result.response)));
    else if (!write_first && result.data !== value)
      fail($sformatf("%s: STEP read 0x%08h in the first cycle after rst_sys_n, expected 0x%08h", what, result.data, value));
    else if (result.cycles > 4)
      fail($sformatf("%s: the first access after rst_sys_n waited %0d cycles to be accepted", what, result.cycles));
    else
      pass();
    $display("%s: the first access after rst_sys_n waited %0d clk_axi cycles to be accepted", what, result.cycles);
    check_system_defaults(what);
    read_expect(CHANNEL_STATUS_ADDRESS, 32'h1, 32'hFFFF_FFFF, OKAY, {what, ": CHANNEL_STATUS after rst_sys_n"});
    read_expect(STEP_ADDRESS, value, 32'hFFFF_FFFF, OKAY, {what, ": STEP kept through rst_sys_n"});
    read_expect(STATUS_ADDRESS, 32'h1, 32'h1, OKAY, {what, ": INIT_DONE kept through rst_sys_n"});
    read_okay(FRAME_COUNT_ADDRESS, frames_after, what);
    check(frames_after >= frames_before, $sformatf("%s: FRAME_COUNT went from %0d to %0d", what, frames_before, frames_after));
    write_okay(STEP_ADDRESS, STEP_RESET);
  endtask

  task automatic both_resets(input string what, input real channel_length, input real system_length);
    real     lead = random_real(-20.0, 20.0);
    wait_cycles(random_range(10, 200));
    fork
      begin
        if (lead > 0.0)
          #(lead);
        pulse_channel_reset(channel_length);
      end
      begin
        if (lead < 0.0)
          #(-lead);
        pulse_system_reset(system_length);
      end
    join
    wait_channel_ready(what);
    check_system_defaults(what);
    check_channel_defaults(what, 1'b0);
    measure_latency(what);
  endtask

  // Random settings in both domains, some traffic, then a reset of a random kind, phase and length.
  task automatic random_start_reset(input string what, input int kind);
    real channel_length = CH_RESET_MIN + random_real(0.0, 30.0);
    real system_length = SYS_RESET_MIN + random_real(0.0, 60.0);
    hold_checks();
    for (int i = 0; i < 4; i++)
      write_okay(LINEAR_BASE + 16'(4 * random_range(0, LINEAR_TAPS - 1)), 32'(random_range(-40, 40)));
    write_okay(LEVEL_BASE + 16'(4 * random_range(0, 15)), 32'(random_range(-100, 100)));
    write_okay(TRIM_ADDRESS, {16'h0, 8'(random_range(48, 80)), 8'(random_range(-6, 6))});
    write_okay(STEP_ADDRESS, random32() & 32'h777);
    write_okay(CONTROL_ADDRESS, random32() & 32'hF);
    write_okay(IRQ_ENABLE_ADDRESS, random32() & 32'h3);
    write_okay(CAPTURE_CONTROL_ADDRESS, 32'h1);
    write_okay(HISTOGRAM_CONTROL_ADDRESS, 32'h1);
    for (int i = 0; i < 3; i++)
      schedule_marker(ch_edge + random_range(40, 2000));
    wait_cycles(random_range(200, 2500));
    #(random_real(0.0, ch_period));
    $display("%s: reset kind %0d (0 channel, 1 system, 2 both)", what, kind);
    case (kind)
      0: pulse_channel_reset(channel_length);
      1: pulse_system_reset(system_length);
      default: fork
        pulse_channel_reset(channel_length);
        pulse_system_reset(system_length);
      join
    endcase
    if (kind != 1) begin
      wait_channel_ready(what);
      check_channel_defaults(what, 1'b1);
    end else begin
      read_expect(CHANNEL_STATUS_ADDRESS, 32'h1, 32'hFFFF_FFFF, OKAY, {what, ": CHANNEL_STATUS"});
      write_okay(CONTROL_ADDRESS, 32'h0);
      write_okay(TRIM_ADDRESS, TRIM_RESET);
      write_okay(STEP_ADDRESS, STEP_RESET);
      restore_coefficients();
    end
    if (kind != 0)
      check_system_defaults(what);
    else
      write_okay(IRQ_ENABLE_ADDRESS, 32'h0);
    resume_checks();
    for (int i = 0; i < RING; i++)
      if (marker_at[i] && i != ring(ch_edge + 1))
        marker_at[i] = 1'b0;
    wait_cycles(MODEL_GUARD);
    capture_check(what, '{});
  endtask

  task automatic test_resets();
    stream_random(2);
    power_on();
    measure_latency("power-on");
    test_register_map();
    capture_check("power-on", '{});
    histogram_check("power-on", 1000, 1'b0, 4);
    histogram_release("power-on");

    channel_reset_alone("rst_ch_n alone at its minimum length", CH_RESET_MIN, 1'b0);
    capture_check("after rst_ch_n alone", '{});
    channel_reset_alone("rst_ch_n alone with accesses during it", 0.0, 1'b1);

    system_reset_alone("rst_sys_n alone at its minimum length, read first", SYS_RESET_MIN, 1'b0);
    capture_check("after rst_sys_n alone", '{});
    histogram_check("after rst_sys_n alone", 1100, 1'b0, 4);
    histogram_release("after rst_sys_n alone");
    system_reset_alone("rst_sys_n alone at its minimum length, write first", SYS_RESET_MIN, 1'b1);

    both_resets("both resets at their minimum lengths", CH_RESET_MIN, SYS_RESET_MIN);
    capture_check("after both resets", '{});
    both_resets("both resets, longer", CH_RESET_MIN + random_real(0.0, 200.0), SYS_RESET_MIN + random_real(200.0, 400.0));

    begin
      int first_kind = random_range(0, 2);
      for (int i = 0; i < 3; i++)
        random_start_reset($sformatf("reset from a random state %0d", i), (first_kind + i) % 3);
    end
    measure_latency("after the random resets");
  endtask

  // RESETS ACROSS A BRIDGE TRANSFER
  logic [31:0] table_shadow [512];
  logic [31:0] step_value = STEP_RESET;

  task automatic bridge_reset_point(input int kind, input int operation, input real offset, input string what);
    int          row = random_range(0, 511);
    logic [15:0] address = (operation < 2) ? STEP_ADDRESS : TABLE_BASE + 16'(4 * row);
    logic [31:0] old = (operation < 2) ? step_value : table_shadow[row];
    logic [31:0] reset_value = (operation < 2) ? STEP_RESET : 32'h0;
    logic [31:0] value = (operation < 2) ? (random32() & 32'h777) : random32();
    bit          writing = (operation % 2 == 0);
    access_t     result;
    access_t     after;
    access_t     again;
    real         length = (kind == 0) ? CH_RESET_MIN + random_real(0.0, 8.0) : SYS_RESET_MIN + random_real(0.0, 8.0);
    fork
      begin
        if (writing)
          axi_write_access(address, value, 2, 2, 0, result);
        else
          axi_read_access(address, 2, 0, result);
      end
      begin
        axi_drive_point();
        #(offset);
        if (kind == 0)
          pulse_channel_reset(length);
        else
          pulse_system_reset(length);
      end
    join

    if (result.status == ACCESS_HUNG) begin
      fail($sformatf("%s: the %s of 0x%04h hung", what, writing ? "write" : "read", address));
      return;
    end

    if (kind == 0) begin
      real init_end = ch_release_time + real'(INIT_CYCLES) * ch_period;
      bit  within_reset = result.request_time >= ch_fall_time + 2.0 * AXI_PERIOD && result.request_time < init_end - 20.0 * ch_period;
      if (result.status != ACCESS_DONE)
        fail($sformatf("%s: the access did not complete", what));
      else if (within_reset && result.response !== SLVERR)
        fail($sformatf("%s: access accepted %0.1f ns after rst_ch_n fell answered %s, expected SLVERR", what,
                       result.request_time - ch_fall_time, response_name(result.response)));
      else if (!writing && result.response === SLVERR && result.data !== 32'h0)
        fail($sformatf("%s: SLVERR read returned 0x%08h, expected 0", what, result.data));
      else if (!writing && result.response === OKAY && result.data !== old && result.data !== reset_value)
        fail($sformatf("%s: OKAY read returned 0x%08h, expected 0x%08h or the reset value", what, result.data, old));
      else if (result.response !== OKAY && result.response !== SLVERR)
        fail($sformatf("%s: response %s", what, response_name(result.response)));
      else
        pass();
      wait_channel_ready(what);
      read_expect(address, reset_value, 32'hFFFF_FFFF, OKAY, {what, ": value after the channel reset"});
      step_value = STEP_RESET;
      foreach (table_shadow[i])
        table_shadow[i] = 32'h0;
    end else begin
      logic [31:0] expected_low = old;
      logic [31:0] expected_high = old;
      first_cycle_read(address, after);
      if (after.status != ACCESS_DONE || after.response !== OKAY || after.cycles > 4) begin
        fail($sformatf("%s: read after rst_sys_n answered %s after waiting %0d cycles", what, response_name(after.response),
                       after.cycles));
        return;
      end
      if (writing && result.status == ACCESS_DONE) begin
        if (result.response !== OKAY)
          fail($sformatf("%s: write completed before rst_sys_n with %s", what, response_name(result.response)));
        expected_low = value;
        expected_high = value;
      end else if (writing) begin
        expected_high = value;
      end else if (result.status == ACCESS_DONE && (result.response !== OKAY || result.data !== old)) begin
        fail($sformatf("%s: read completed before rst_sys_n with %s and 0x%08h, expected OKAY and 0x%08h", what,
                       response_name(result.response), result.data, old));
      end
      if (after.data !== expected_low && after.data !== expected_high)
        fail($sformatf("%s: 0x%04h reads 0x%08h after rst_sys_n, expected 0x%08h%s", what, address, after.data, expected_low,
                       expected_low != expected_high ? $sformatf(" or 0x%08h", expected_high) : ""));
      else
        pass();
      wait_axi_cycles(30);
      axi_read_access(address, 0, 0, again);
      if (again.status != ACCESS_DONE || again.response !== OKAY || again.data !== after.data)
        fail($sformatf("%s: 0x%04h reads 0x%08h, then 0x%08h 30 cycles later", what, address, after.data, again.data));
      if (operation < 2)
        step_value = after.data;
      else
        table_shadow[row] = after.data;
      write_expect(address, value ^ 32'h5, OKAY, {what, ": write after the system reset"});
      read_expect(address, value ^ 32'h5, 32'hFFFF_FFFF, OKAY, {what, ": read after the system reset"});
      if (operation < 2)
        step_value = value ^ 32'h5;
      else
        table_shadow[row] = value ^ 32'h5;
    end
  endtask

  task automatic test_resets_bridge();
    access_t result;
    int      write_cycles;
    int      read_cycles;
    int      points = (sweep_points > 0) ? sweep_points : 16;
    real     span;
    stream_random(2);
    power_on();
    foreach (table_shadow[i])
      table_shadow[i] = 32'h0;
    axi_write_access(STEP_ADDRESS, STEP_RESET, 0, 0, 0, result);
    write_cycles = result.cycles;
    axi_read_access(STEP_ADDRESS, 0, 0, result);
    read_cycles = result.cycles;
    $display("bridge: a channel write takes %0d clk_axi cycles and a read %0d", write_cycles, read_cycles);
    span = real'((write_cycles > read_cycles ? write_cycles : read_cycles) + 5) * AXI_PERIOD;
    for (int kind = 0; kind < 2; kind++)
      for (int operation = 0; operation < 4; operation++)
        for (int i = 0; i < points; i++) begin
          real offset = (real'(i) + random_real(0.0, 1.0)) * span / real'(points);
          bridge_reset_point(kind, operation, offset,
                             $sformatf("%s during a %s of %s, %0.1f ns in", kind == 0 ? "rst_ch_n" : "rst_sys_n",
                                       operation % 2 == 0 ? "write" : "read", operation < 2 ? "STEP" : "a table row", offset));
        end
    write_okay(STEP_ADDRESS, STEP_RESET);
    check_channel_defaults("after the bridge sweep", 1'b0);
    measure_latency("after the bridge sweep");
  endtask

  // RESETS ACROSS FIFO TRAFFIC
  // Markers on alternate samples fill every FIFO slot with a frame-start word, and rst_sys_n falls
  // before any other word is written. None of those words may reach the histogram after the reset,
  // so FREEZE_ARM written then must wait for the second frame-start word, not freeze at the first.
  task automatic stale_words_after_system_reset();
    int first_edge;
    int marker_edge;
    place_marker(40, first_edge);
    for (int k = 1; k <= 15; k++)
      schedule_marker(first_edge + 2 * k);
    #(edge_time(first_edge + 24 + DECISION_DELAY) + random_real(0.0, ch_period) - $realtime);
    pulse_system_reset(150.0 + random_real(0.0, 20.0));
    if (ch_edge < first_edge + 32 + DECISION_DELAY)
      fail("bench: rst_sys_n rose before the last frame-start word of the markers was written");
    write_okay(HISTOGRAM_CONTROL_ADDRESS, 32'h1);
    place_marker(60, marker_edge);
    wait_edge(marker_edge + DECISION_DELAY + 60);
    read_expect(HISTOGRAM_CONTROL_ADDRESS, 32'h1, 32'h7, OKAY,
                "HISTOGRAM_CONTROL after the first frame-start word that follows rst_sys_n");
    read_expect(IRQ_STATUS_ADDRESS, 32'h0, 32'hFFFF_FFFF, OKAY,
                "IRQ_STATUS after the first frame-start word that follows rst_sys_n");
  endtask

  task automatic test_resets_fifo();
    int points = (sweep_points > 0) ? sweep_points : 12;
    int short_list [$] = '{0, 1, 2, 3, 100, 511, 512, 777, 1020, 1021, 1022, 1023};
    stream_random(2);
    power_on();
    wait_cycles(MODEL_GUARD);
    capture_check("FIFO baseline", short_list);
    for (int kind = 0; kind < 3; kind++)
      for (int i = 0; i < points; i++) begin
        int    word_edge = -1;
        real   offset = -ch_period + (real'(i) + random_real(0.0, 1.0)) * 9.0 * ch_period / real'(points);
        real   lead = random_real(-15.0, 15.0);
        string what = $sformatf("%s %0.2f ns after a FIFO write edge", kind == 0 ? "rst_ch_n" : kind == 1 ? "rst_sys_n" : "both resets",
                                offset);
        for (int e = ch_edge - DECISION_DELAY + 4; e < ch_edge + 1; e++)
          if (record[ring(e)].position_known && record[ring(e)].position[0]) begin
            word_edge = e + DECISION_DELAY;
            break;
          end
        if (word_edge < 0) begin
          fail("bench: no FIFO write ahead");
          continue;
        end
        #(edge_time(word_edge) + offset - $realtime);
        case (kind)
          0: pulse_channel_reset(CH_RESET_MIN + random_real(0.0, 5.0));
          1: pulse_system_reset(SYS_RESET_MIN + random_real(0.0, 5.0));
          default: fork
            begin
              if (lead > 0.0)
                #(lead);
              pulse_channel_reset(CH_RESET_MIN + random_real(0.0, 5.0));
            end
            begin
              if (lead < 0.0)
                #(-lead);
              pulse_system_reset(SYS_RESET_MIN + random_real(0.0, 5.0));
            end
          join
        endcase
        if (kind != 0)
          write_okay(IRQ_ENABLE_ADDRESS, 32'h0);
        if (kind != 1)
          wait_cycles(MODEL_GUARD);
        capture_check(what, short_list, 1'b0);
      end
    stale_words_after_system_reset();
    wait_channel_ready("after the FIFO sweep");
    check_channel_defaults("after the FIFO sweep", 1'b0);
    histogram_check("after the FIFO sweep", 1200, 1'b0, 4);
    measure_latency("after the FIFO sweep");
  endtask

  // FRAMES AND TABLE ADAPTATION
  task automatic check_frame_registers(input string what);
    read_expect(FRAME_COUNT_ADDRESS, 32'(model_frame_count), 32'hFFFF_FFFF, OKAY, {what, ": FRAME_COUNT"});
    read_expect(SKIPPED_FRAMES_ADDRESS, 32'(model_skipped), 32'hFFFF_FFFF, OKAY, {what, ": SKIPPED_FRAMES"});
    read_expect(STATUS_ADDRESS, {28'h0, ch_edge <= model_copy_last, ch_edge <= model_sweep_last, model_active, 1'b1}, 32'hF, OKAY,
                {what, ": STATUS"});
  endtask

  task automatic set_control(input logic [31:0] value);
    write_okay(CONTROL_ADDRESS, value);
    model_table_adapt = value[2];
    if (value[8])
      model_swap_pending = 1'b1;
  endtask

  function automatic int table_delta(input int sum, input int hits, input int step);
    int n = 0;
    longint shifted;
    while ((2 << n) <= hits)
      n++;
    if (step == 0)
      step = 1;
    shifted = longint'(sum) <<< 6;
    return int'(shifted >>> (n + step));
  endfunction

  function automatic int correction_of(input int word);
    return int'(signed'(16'(word))) >>> 6;
  endfunction

  // Markers during the init sweep, with TABLE_ADAPT at 0 as it must be then.
  task automatic frames_during_init();
    int offsets [$] = '{12, 60, 200, 350, 440, 462, 470, 600, 700};
    rst_ch_n = 1'b0;
    rst_sys_n = 1'b0;
    stream_random(2);
    wait_axi_cycles(8);
    rst_sys_n = 1'b1;
    wait_axi_cycles(4);
    #(random_real(0.0, ch_period));
    rst_ch_n = 1'b1;
    foreach (offsets[i])
      schedule_marker(ch_edge + offsets[i]);
    wait_channel_ready("markers during init");
    wait_edge(ch_release_edge + 700 + DECISION_DELAY + 30);
    check_frame_registers("markers during init");
    check(model_frame_count == offsets.size(), $sformatf("bench: %0d boundaries modelled for %0d markers", model_frame_count, offsets.size()));
  endtask

  // A constant asymmetry on an all-zero stream hits only row 0, so every update is known exactly.
  task automatic frames_convergence();
    localparam int OFFSET = 5;
    localparam int LENGTH = 1300;
    localparam int FRAMES = 11;
    int   word [2] = '{0, 0};
    int   corrections [2][$];
    int   marker [FRAMES + 1];
    bit   active = 1'b0;
    logic [31:0] data;
    stream_constant(1'b0, OFFSET);
    write_okay(STEP_ADDRESS, 32'h0000_0100);
    set_control(CORRECTION);
    wait_cycles(MODEL_GUARD);
    place_marker(40, marker[0]);
    wait_edge(marker[0] + DECISION_DELAY + 20);
    set_control(CORRECTION | TABLE_ADAPT);
    wait_cycles(100);
    place_marker(20, marker[1]);
    for (int k = 1; k <= FRAMES; k++) begin
      bit swap = (k >= 2);
      if (k < FRAMES) begin
        marker[k + 1] = marker[k] + LENGTH;
        schedule_marker(marker[k + 1]);
      end
      wait_edge(marker[k] - 1);
      if (swap) begin
        int sum = 0;
        int hits = 0;
        for (int e = marker[k - 1] + FIRST_ACCUMULATED; e < marker[k]; e++) begin
          sample_record_t entry = record[ring(e)];
          if (!entry.model_known || !entry.gate)
            fail($sformatf("bench: convergence frame sample %0d unknown", e));
          sum += int'(signed'(entry.err));
          hits++;
        end
        correction_old = correction_of(word[active]);
        word[active] = saturate(word[active] + table_delta(sum, hits, 1), 16);
        corrections[active].push_back(correction_of(word[active]));
        active = ~active;
        correction_new = correction_of(word[active]);
        correction_from = marker[k] + 41;
      end
      wait_edge(marker[k] + DECISION_DELAY + SWEEP_CYCLES + 30);
      check_frame_registers($sformatf("convergence frame %0d", k));
      check(model_active == active, "bench: boundary model and convergence disagree on the active table");
      if (swap)
        read_expect(TABLE_BASE, {16'h0, 16'(word[~active])}, 32'hFFFF_FFFF, OKAY,
                    $sformatf("convergence frame %0d: row 0 of the table updated from it", k));
      else
        read_expect(TABLE_BASE, 32'h0, 32'hFFFF_FFFF, OKAY, $sformatf("convergence frame %0d: row 0 after a clear-only sweep", k));
      read_expect(TABLE_BASE + 16'(4 * random_range(1, 511)), 32'h0, 32'hFFFF_FFFF, OKAY,
                  $sformatf("convergence frame %0d: a row that was never hit", k));
    end
    for (int t = 0; t < 2; t++) begin
      string history = "";
      foreach (corrections[t][i]) begin
        history = {history, $sformatf(" %0d", corrections[t][i])};
        if (i > 0 && corrections[t][i] < corrections[t][i - 1])
          fail($sformatf("table %0d: correction fell from %0d to %0d", t, corrections[t][i - 1], corrections[t][i]));
        if (corrections[t][i] > OFFSET)
          fail($sformatf("table %0d: correction %0d overshot the asymmetry %0d", t, corrections[t][i], OFFSET));
      end
      $display("table %0d row 0 corrections over its updates:%s", t, history);
      check(corrections[t].size() >= 4 && corrections[t][corrections[t].size() - 1] == OFFSET,
            $sformatf("table %0d did not settle at the asymmetry %0d", t, OFFSET));
    end
    set_control(CORRECTION);
    wait_cycles(50);
    set_control(32'h0);
    correction_old = 0;
    correction_new = 0;
    correction_from = 1 << 30;
  endtask

  // With TABLE_ADAPT set only between boundaries, every boundary leaves the collecting accumulator
  // dirty and unswitched, so row 0 collects more hits than its count holds. The first boundary with
  // TABLE_ADAPT at 1 then starts a clear-only sweep, which leaves the tables alone.
  task automatic frames_adapt_between_boundaries();
    int          boundary_edge;
    logic [31:0] row_zero;
    stream_constant(1'b0, 5);
    wait_cycles(MODEL_GUARD);
    read_okay(TABLE_BASE, row_zero, "row 0 before adaptation between boundaries");
    place_marker(40, boundary_edge);
    for (int k = 0; k < 3; k++) begin
      wait_edge(boundary_edge + DECISION_DELAY + 60);
      set_control(TABLE_ADAPT);
      boundary_edge += FRAME_LENGTH;
      wait_edge(boundary_edge + DECISION_DELAY - 150);
      set_control(32'h0);
    end
    wait_edge(boundary_edge + DECISION_DELAY + 60);
    check_frame_registers("TABLE_ADAPT between boundaries");
    set_control(TABLE_ADAPT);
    boundary_edge += FRAME_LENGTH;
    wait_edge(boundary_edge + DECISION_DELAY + SWEEP_CYCLES + 30);
    check_frame_registers("first boundary with TABLE_ADAPT after three frames");
    read_expect(TABLE_BASE, row_zero, 32'hFFFF_FFFF, OKAY, "row 0 after the clear-only sweep");
    set_control(32'h0);
  endtask

  // A marker at offsets around and inside the sweep that the marker before it started.
  task automatic frames_sweep_offsets();
    int offsets [$] = '{1, 2, 3, 4, 56, 57, 300, 519, 520, 521, 1000, 1037, 1038, 1039, 1040, 1041, 1042, 1043};
    int first_edge;
    for (int i = 0; i < 4; i++)
      offsets.push_back(random_range(5, 1100));
    stream_random(2);
    wait_cycles(MODEL_GUARD);
    set_control(TABLE_ADAPT);
    wait_cycles(60);
    foreach (offsets[i]) begin
      int last;
      place_marker(40, first_edge);
      schedule_marker(first_edge + offsets[i]);
      last = first_edge + offsets[i];
      if (i % 4 == 0) begin
        wait_edge(first_edge + DECISION_DELAY + 400);
        read_expect(STATUS_ADDRESS, {29'h0, 1'b1, model_active, 1'b1}, 32'h7, OKAY,
                    $sformatf("marker %0d after another: STATUS during the sweep", offsets[i]));
      end
      wait_edge(last + DECISION_DELAY + SWEEP_CYCLES + 30);
      check_frame_registers($sformatf("marker %0d cycles after another", offsets[i]));
    end

    // One marker on every sample of a sweep
    place_marker(40, first_edge);
    for (int k = 1; k <= SWEEP_CYCLES + 1; k++)
      schedule_marker(first_edge + k);
    wait_edge(first_edge + SWEEP_CYCLES + 1 + DECISION_DELAY + SWEEP_CYCLES + 30);
    check_frame_registers("a marker on every sample of a sweep");
    set_control(32'h0);
  endtask

  task automatic test_frames();
    frames_during_init();
    frames_convergence();
    frames_adapt_between_boundaries();
    frames_sweep_offsets();
    measure_latency("frames");
  endtask

  // COLLISIONS
  task automatic table_writes_at_loop_row(input bit value, input int row, input string what);
    int positions [$];
    stream_constant(value, 0);
    wait_cycles(MODEL_GUARD);
    for (int s = 0; s < 1024; s += 37)
      positions.push_back(s);
    fork
      capture_check(what, positions, 1'b0);
      begin
        for (int i = 0; i < 24; i++) begin
          logic [31:0] data = {random32()};
          if (data[15:6] == 10'h0)
            data[15] = 1'b1;
          write_okay(TABLE_BASE + 16'(4 * row), data);
          read_expect(TABLE_BASE + 16'(4 * row), data, 32'hFFFF_FFFF, OKAY, {what, ": shadow row at the loop index"});
          wait_axi_cycles(random_range(0, 30));
        end
      end
    join
    write_okay(TABLE_BASE + 16'(4 * row), 32'h0);
  endtask

  task automatic same_cycle_access(input logic [15:0] address, input logic [31:0] mask, input string what, inout int same);
    logic [31:0] old;
    logic [31:0] value;
    access_t     write_result;
    access_t     read_result;
    read_okay(address, old, what);
    value = (old ^ random32()) & mask;
    if (value == old)
      value = old ^ 32'h1;
    axi_drive_point();
    fork
      axi_write_access(address, value, 0, 0, 0, write_result, 1'b1);
      axi_read_access(address, 0, 0, read_result, 1'b1);
    join
    if (write_result.response !== OKAY || read_result.response !== OKAY)
      fail($sformatf("%s: write %s, read %s", what, response_name(write_result.response), response_name(read_result.response)));
    else if (read_result.request_edge >= write_result.request_edge && read_result.data !== value)
      fail($sformatf("%s: read accepted at clk_axi edge %0d with the write at %0d returned 0x%08h, expected the written 0x%08h",
                     what, read_result.request_edge, write_result.request_edge, read_result.data, value));
    else if (read_result.request_edge < write_result.request_edge && read_result.data !== old)
      fail($sformatf("%s: read accepted before the write returned 0x%08h, expected 0x%08h", what, read_result.data, old));
    else
      pass();
    if (read_result.request_edge == write_result.request_edge)
      same++;
  endtask

  task automatic test_collisions();
    logic [31:0] data;
    int          same = 0;
    int          marker_edge;
    stream_random(2);
    power_on();
    measure_latency("collisions");

    // Table writes at the row that the loop reads in every cycle
    set_control(CORRECTION);
    table_writes_at_loop_row(1'b0, 0, "writes to row 0 under an all-zero stream");
    table_writes_at_loop_row(1'b1, 511, "writes to row 511 under an all-one stream");

    // A host swap and the cycle from which the loop reads the new table
    stream_constant(1'b0, 0);
    wait_cycles(MODEL_GUARD);
    place_marker(20, marker_edge);
    wait_edge(marker_edge + DECISION_DELAY + 40);
    write_okay(TABLE_BASE, 32'hABCD_0500);
    set_control(CORRECTION | SWAP_REQUEST);
    read_expect(CONTROL_ADDRESS, 32'h108, 32'hFFFF_FFFF, OKAY, "CONTROL with a swap pending");
    begin
      int positions [$];
      for (int s = 0; s < 48; s++)
        positions.push_back(s);
      positions.push_back(500);
      positions.push_back(1023);
      capture_check("host swap", positions, 1'b1, 20);
    end
    read_expect(CONTROL_ADDRESS, 32'h008, 32'hFFFF_FFFF, OKAY, "CONTROL after the swap");
    read_expect(STATUS_ADDRESS, 32'h3, 32'h7, OKAY, "STATUS after the swap");
    wait_edge(model_copy_last + 10);
    read_expect(TABLE_BASE, 32'hABCD_0500, 32'hFFFF_FFFF, OKAY, "row 0 of the new shadow table, copied from the new active one");

    // Table accesses refused by TABLE_ADAPT and by sweeps. A marker first restarts the frame counter,
    // so that no boundary falls inside the steps below unless the bench places it.
    hold_checks();
    correction_old = 0;
    correction_new = 0;
    correction_from = 1 << 30;
    set_control(32'h0);
    place_marker(30, marker_edge);
    wait_edge(marker_edge + DECISION_DELAY + 10);
    set_control(TABLE_ADAPT);
    write_expect(TABLE_BASE + 16'h0010, 32'h1111_2222, SLVERR, "table write with TABLE_ADAPT at 1");
    read_expect(TABLE_BASE + 16'h0010, 32'h0, 32'hFFFF_FFFF, OKAY, "table read with TABLE_ADAPT at 1");
    place_marker(30, marker_edge);
    wait_edge(marker_edge + DECISION_DELAY + 100);
    read_register(TABLE_BASE + 16'h0010, data, model_response);
    check(model_response === SLVERR, $sformatf("table read during a sweep answered %s", response_name(model_response)));
    write_expect(TABLE_BASE + 16'h0010, 32'h3333_4444, SLVERR, "table write during a sweep");
    set_control(32'h0);
    write_expect(TABLE_BASE + 16'h0010, 32'h5555_6666, SLVERR, "table write during a sweep with TABLE_ADAPT at 0");
    read_expect(STATUS_ADDRESS, {29'h0, 1'b1, model_active, 1'b1}, 32'h7, OKAY, "STATUS during a sweep");
    wait_edge(marker_edge + DECISION_DELAY + SWEEP_CYCLES + 20);
    read_expect(TABLE_BASE + 16'h0010, 32'h0, 32'hFFFF_FFFF, OKAY, "table row after refused writes");
    write_okay(TABLE_BASE + 16'h0010, 32'h7777_8888);
    read_expect(TABLE_BASE + 16'h0010, 32'h7777_8888, 32'hFFFF_FFFF, OKAY, "table row after the sweep");
    check_frame_registers("after the refused table accesses");

    // A swap request stays pending through boundaries with TABLE_ADAPT at 1, and through a sweep
    set_control(TABLE_ADAPT | SWAP_REQUEST);
    place_marker(30, marker_edge);
    wait_edge(marker_edge + DECISION_DELAY + 300);
    set_control(32'h0);
    place_marker(30, marker_edge);
    wait_edge(marker_edge + DECISION_DELAY + 30);
    read_expect(CONTROL_ADDRESS, 32'h100, 32'hFFFF_FFFF, OKAY, "CONTROL with the swap pending through a sweep");
    check_frame_registers("swap pending through a sweep");
    wait_edge(model_sweep_last + 10);
    place_marker(30, marker_edge);
    wait_edge(marker_edge + DECISION_DELAY + 30);
    read_expect(CONTROL_ADDRESS, 32'h0, 32'hFFFF_FFFF, OKAY, "CONTROL after the pending swap");
    check_frame_registers("pending swap applied");
    resume_checks();

    // Histogram reads while counting, and a frozen frame read in full
    stream_random(3);
    wait_cycles(MODEL_GUARD);
    write_okay(IRQ_ENABLE_ADDRESS, 32'h2);
    histogram_check("histogram, cut frame", 1400, 1'b1, 12);
    wait_axi_cycles(3);
    check(irq === 1'b1, "irq low with IRQ_STATUS.HISTOGRAM and its enable set");
    write_okay(STEP_ADDRESS, STEP_RESET);
    write_okay(IRQ_ENABLE_ADDRESS, 32'h2);
    place_marker(30, marker_edge);
    wait_edge(marker_edge + DECISION_DELAY + 200);
    for (int i = 0; i < 8; i++) begin
      int bin = int'(record[ring(frozen_frame_edge + 1 + 2 * random_range(0, 500))].metric_difference);
      read_expect(HISTOGRAM_BASE + 16'(4 * bin), 32'(histogram_count(frozen_frame_edge, frozen_frame_length, bin, 1 << 30)),
                  32'hFFFF_FFFF, OKAY, $sformatf("bin %0d a frame after the freeze", bin));
    end
    write_okay(IRQ_STATUS_ADDRESS, 32'h2);
    wait_axi_cycles(3);
    check(irq === 1'b0, "irq high after IRQ_STATUS was cleared");
    write_okay(IRQ_ENABLE_ADDRESS, 32'h0);
    histogram_release("histogram");
    histogram_check("histogram, full frame", FRAME_LENGTH, 1'b0, 6);
    histogram_release("histogram, full frame");

    // Write and read in the same cycle
    for (int i = 0; i < 4; i++) begin
      same_cycle_access(IRQ_ENABLE_ADDRESS, 32'h3, "IRQ_ENABLE written and read together", same);
      same_cycle_access(STEP_ADDRESS, 32'h777, "STEP written and read together", same);
      same_cycle_access(TABLE_BASE + 16'(4 * random_range(0, 511)), 32'hFFFF_FFFF, "table row written and read together", same);
    end
    check(same > 0, "no write and read were accepted in the same cycle");
    $display("write and read accepted in the same cycle %0d times of 12", same);
    write_okay(IRQ_ENABLE_ADDRESS, 32'h0);
    write_okay(STEP_ADDRESS, STEP_RESET);

    // A whole capture, with its interrupt
    write_okay(IRQ_ENABLE_ADDRESS, 32'h1);
    begin
      int positions [$];
      for (int s = 0; s < 1024; s++)
        positions.push_back(s);
      capture_check("full capture", positions);
    end
    wait_axi_cycles(3);
    check(irq === 1'b0, "irq high after IRQ_STATUS.CAPTURE was cleared");
    write_okay(IRQ_ENABLE_ADDRESS, 32'h0);

    // Coefficient and level writes against their adaptation, with the gate low so nothing adapts
    stream_gate = 1'b0;
    wait_cycles(LATENCY + 20);
    set_control(EQ_ADAPT);
    write_expect(LINEAR_BASE + 16'h8, 32'd77, SLVERR, "LINEAR write with EQ_ADAPT at 1");
    read_expect(LINEAR_BASE + 16'h8, 32'd0, 32'hFFFF_FFFF, OKAY, "LINEAR after a refused write");
    write_expect(QUAD_BASE + 16'h4, 32'd9, SLVERR, "QUAD write with EQ_ADAPT at 1");
    read_expect(QUAD_BASE + 16'h4, 32'd0, 32'hFFFF_FFFF, OKAY, "QUAD after a refused write");
    write_expect(LEVEL_BASE + 16'h18, 32'd70, OKAY, "LEVEL write with EQ_ADAPT at 1");
    read_expect(LEVEL_BASE + 16'h18, 32'd70, 32'hFFFF_FFFF, OKAY, "LEVEL after a write");
    set_control(LEVEL_ADAPT);
    write_expect(LEVEL_BASE + 16'h18, 32'd64, SLVERR, "LEVEL write with LEVEL_ADAPT at 1");
    read_expect(LEVEL_BASE + 16'h18, 32'd70, 32'hFFFF_FFFF, OKAY, "LEVEL after a refused write");
    write_expect(LINEAR_BASE + 16'h8, 32'd0, OKAY, "LINEAR write with LEVEL_ADAPT at 1");
    set_control(32'h0);
    write_okay(LEVEL_BASE + 16'h18, 32'd64);
    stream_gate = 1'b1;

    // Shadow reads and writes around a swap boundary and an update-sweep boundary
    collisions_at_boundaries();
  endtask

  logic [1:0] model_response;

  // SHADOW ACCESS AT A BOUNDARY
  // The bridge crossing hides the cycle R in which the channel side takes an access. Each try
  // therefore puts the AXI handshake at a chosen offset from the boundary cycle Dm, and the tries
  // are judged together in order of that offset, where the outcome may only move forward.
  localparam int BOUNDARY_BEFORE  = 0;   // port request before Dm, on the old shadow
  localparam int BOUNDARY_AT      = 1;   // port request in Dm, on the new shadow
  localparam int BOUNDARY_REFUSED = 2;

  typedef struct {
    bit  sweep;
    bit  writing;
    real offset;   // handshake after the start of cycle Dm, in clk_ch cycles
    int  outcome;
  } boundary_try_t;

  boundary_try_t boundary_tries [$];
  logic [31:0]   table_row_word [2][512];
  real           axi_rise_time = 0.0;

  always @(posedge clk_axi)
    axi_rise_time = $realtime;

  // Picks the marker among the next 60 samples whose boundary cycle has a clk_axi edge closest to
  // the wanted offset, and returns the time of that edge.
  task automatic boundary_marker(input real offset, output int marker_edge, output real handshake_time);
    real best = 1.0e9;
    for (int m = ch_edge + 30; m < ch_edge + 90; m++) begin
      real wanted = edge_time(m + DECISION_DELAY) + offset * ch_period;
      real rise = axi_rise_time + AXI_PERIOD * $ceil((wanted - axi_rise_time) / AXI_PERIOD - 0.5);
      real distance = (rise > wanted) ? rise - wanted : wanted - rise;
      if (distance < best) begin
        best = distance;
        marker_edge = m;
        handshake_time = rise;
      end
    end
    schedule_marker(marker_edge);
  endtask

  function automatic string boundary_name(input int outcome);
    case (outcome)
      BOUNDARY_BEFORE: return "before";
      BOUNDARY_AT:     return "at";
      default:         return "refused";
    endcase
  endfunction

  // One shadow read or write whose handshake lies offset cycles after the start of cycle Dm.
  task automatic boundary_try(input bit sweep, input bit writing, input real offset);
    int            marker_edge;
    int            boundary_edge;
    int            row = random_range(1, 511);
    bit            table_before = model_active;
    real           handshake_time;
    logic [31:0]   shadow_word = random32();
    logic [31:0]   write_word = random32();
    logic [31:0]   active_word;
    logic [31:0]   expected;
    access_t       result;
    boundary_try_t entry;
    string         what;
    string         boundary_kind = "swap";
    string         access_kind = "read";
    string         finished = "copy";
    if (sweep) begin
      boundary_kind = "update-sweep";
      finished = "sweep";
    end
    if (writing)
      access_kind = "write";
    what = $sformatf("%s boundary: %s at offset %0.2f", boundary_kind, access_kind, offset);

    // Shadow row set apart from the active one, with no boundary before the planned one
    if (ch_edge < model_copy_last + 5 || ch_edge < model_sweep_last + 5)
      wait_edge(((model_copy_last > model_sweep_last) ? model_copy_last : model_sweep_last) + 5);
    if (samples_to_auto_boundary() < 400) begin
      if (sweep)
        fail($sformatf("bench: %s: a boundary of the stream's own would come first", what));
      restart_frames();
    end
    active_word = table_row_word[model_active][row];
    if (shadow_word == active_word)
      shadow_word = ~shadow_word;
    if (sweep)
      set_control(32'h0);
    write_okay(TABLE_BASE + 16'(4 * row), shadow_word);
    table_row_word[!model_active][row] = shadow_word;
    set_control(sweep ? TABLE_ADAPT : SWAP_REQUEST);

    // The access, with its handshake at the chosen clk_axi edge
    boundary_marker(offset, marker_edge, handshake_time);
    boundary_edge = marker_edge + DECISION_DELAY;
    #(handshake_time - AXI_PERIOD - 0.5 - $realtime);
    if (writing)
      axi_write_access(TABLE_BASE + 16'(4 * row), write_word, 0, 0, 0, result);
    else
      axi_read_access(TABLE_BASE + 16'(4 * row), 0, 0, result);
    if (result.status != ACCESS_DONE) begin
      fail($sformatf("%s: the access did not complete", what));
      return;
    end

    // The boundary and what the two tables hold after its sweep or copy
    wait_edge(boundary_edge + 5);
    check(model_active != table_before, $sformatf("bench: %s: the boundary was not modelled as a swap", what));
    wait_edge(((model_copy_last > model_sweep_last) ? model_copy_last : model_sweep_last) + 5);
    entry.sweep = sweep;
    entry.writing = writing;
    entry.offset = (result.request_time - edge_time(boundary_edge)) / ch_period;
    entry.outcome = BOUNDARY_REFUSED;
    if (writing) begin
      if (sweep)
        check(result.response === SLVERR, $sformatf("%s: answered %s with TABLE_ADAPT at 1", what, response_name(result.response)));
      else if (result.response === OKAY)
        entry.outcome = BOUNDARY_BEFORE;
      else
        check(result.response === SLVERR, $sformatf("%s: answered %s", what, response_name(result.response)));
      if (entry.outcome == BOUNDARY_BEFORE)
        table_row_word[model_active][row] = write_word;
      if (!sweep)
        table_row_word[!model_active][row] = table_row_word[model_active][row];
    end else begin
      if (result.response === OKAY && result.data === shadow_word)
        entry.outcome = BOUNDARY_BEFORE;
      else if (result.response === OKAY && result.data === active_word)
        entry.outcome = BOUNDARY_AT;
      else if (result.response !== SLVERR || result.data !== 32'h0)
        fail($sformatf("%s: answered %s with 0x%08h, expected 0x%08h from the old shadow, 0x%08h from the new one, or SLVERR with 0",
                       what, response_name(result.response), result.data, shadow_word, active_word));
      if (!sweep)
        table_row_word[!model_active][row] = table_row_word[model_active][row];
    end
    expected = table_row_word[!model_active][row];
    read_expect(TABLE_BASE + 16'(4 * row), expected, 32'hFFFF_FFFF, OKAY,
                $sformatf("%s (%s): shadow row %0d after the %s", what, response_name(result.response), row, finished));
    check_frame_registers(what);
    boundary_tries.push_back(entry);
  endtask

  // Outcomes of one kind of try, in order of offset
  task automatic boundary_order(input bit sweep, input bit writing, input bit [2:0] wanted);
    boundary_try_t tries [$];
    bit [2:0]      seen = 3'b000;
    real           at_low = 1.0e9;
    real           at_high = -1.0e9;
    string         what = "swap boundary";
    string         kind = "reads";
    string         line = "";
    if (sweep)
      what = "update-sweep boundary";
    if (writing)
      kind = "writes";
    what = {what, " ", kind};
    foreach (boundary_tries[i])
      if (boundary_tries[i].sweep == sweep && boundary_tries[i].writing == writing)
        tries.push_back(boundary_tries[i]);
    tries.sort() with (item.offset);
    foreach (tries[i]) begin
      seen[tries[i].outcome] = 1'b1;
      line = {line, $sformatf(" %0.2f:%s", tries[i].offset, boundary_name(tries[i].outcome))};
      if (i > 0 && tries[i].outcome < tries[i - 1].outcome)
        fail($sformatf("%s: %s at offset %0.2f after %s at %0.2f", what, boundary_name(tries[i].outcome), tries[i].offset,
                       boundary_name(tries[i - 1].outcome), tries[i - 1].offset));
      if (tries[i].outcome == BOUNDARY_AT) begin
        at_low = (tries[i].offset < at_low) ? tries[i].offset : at_low;
        at_high = (tries[i].offset > at_high) ? tries[i].offset : at_high;
      end
    end
    $display("%s, offset:outcome%s", what, line);
    check(seen == wanted, $sformatf("%s: outcomes seen %b, expected %b (bit 0 before, 1 at, 2 refused)", what, seen, wanted));
    check(at_high - at_low < 1.0, $sformatf("%s: new shadow read from offset %0.2f to %0.2f, more than one cycle", what, at_low, at_high));
  endtask

  task automatic collisions_at_boundaries();
    real offsets [$];
    int  marker_edge;
    hold_checks();
    correction_old = 0;
    correction_new = 0;
    correction_from = 1 << 30;
    set_control(32'h0);
    stream_constant(1'b0, 0);
    resume_checks();

    // Known rows in both tables: a host load and the copy after its swap
    wait_edge(((model_copy_last > model_sweep_last) ? model_copy_last : model_sweep_last) + 5);
    restart_frames();
    for (int row = 0; row < 512; row++)
      table_row_word[0][row] = 32'h0;
    for (int row = 1; row < 512; row++) begin
      table_row_word[!model_active][row] = {row[15:0], row[15:0]} ^ 32'h5A5A_0000;
      write_okay(TABLE_BASE + 16'(4 * row), table_row_word[!model_active][row]);
    end
    set_control(SWAP_REQUEST);
    place_marker(30, marker_edge);
    wait_edge(marker_edge + DECISION_DELAY + 5);
    wait_edge(model_copy_last + 5);
    check_frame_registers("boundary accesses: host load");
    for (int row = 1; row < 512; row++)
      table_row_word[!model_active][row] = table_row_word[model_active][row];

    // Host swaps. The port request comes about ten cycles after the handshake, so these offsets put
    // it from three cycles before Dm to three after.
    for (real offset = -13.5; offset <= -6.49; offset += 0.5)
      offsets.push_back(offset);
    foreach (offsets[i]) begin
      boundary_try(1'b0, 1'b0, offsets[i]);
      boundary_try(1'b0, 1'b1, offsets[i]);
    end

    // Update sweeps: boundaries with TABLE_ADAPT at 1 until the collecting accumulator is clean
    set_control(TABLE_ADAPT);
    for (int k = 0; k < 3 && model_dirty[model_collecting]; k++) begin
      place_marker(30, marker_edge);
      wait_edge(marker_edge + DECISION_DELAY + 5);
      wait_edge(model_sweep_last + 5);
    end
    check(!model_dirty[model_collecting], "bench: boundary accesses: the collecting accumulator stays dirty");
    foreach (offsets[i]) begin
      boundary_try(1'b1, 1'b0, offsets[i]);
      boundary_try(1'b1, 1'b0, offsets[i] + 0.25);
    end
    for (int i = 0; i < offsets.size(); i += 4)
      boundary_try(1'b1, 1'b1, offsets[i]);
    set_control(32'h0);

    boundary_order(1'b0, 1'b0, 3'b101);
    boundary_order(1'b0, 1'b1, 3'b101);
    boundary_order(1'b1, 1'b0, 3'b111);
    boundary_order(1'b1, 1'b1, 3'b100);

    // A swap read in the cycle whose sweep read returns the new shadow is refused
    begin
      real before_high = -1.0e9;
      real after_low = 1.0e9;
      foreach (boundary_tries[i])
        if (!boundary_tries[i].writing) begin
          if (boundary_tries[i].outcome == BOUNDARY_BEFORE && boundary_tries[i].offset > before_high)
            before_high = boundary_tries[i].offset;
          if (boundary_tries[i].outcome != BOUNDARY_BEFORE && boundary_tries[i].offset < after_low)
            after_low = boundary_tries[i].offset;
        end
      check(before_high < after_low, $sformatf("boundary reads: swap and update-sweep reads disagree on the boundary cycle (%0.2f, %0.2f)",
                                               before_high, after_low));
    end
  endtask

  // TEST MODE
  task automatic scan_shift(input int cycles);
    scan_clock_on = 1'b1;
    repeat (cycles) begin
      @(negedge scan_clk);
      scan_in = 8'(random32());
    end
    @(negedge scan_clk);
    scan_clock_on = 1'b0;
    #(SCAN_PERIOD);
  endtask

  // Changes of the decision outputs, seen on the raw clk_ch, which keeps running in test mode
  logic [2:0] last_decision = 3'b000;
  int         decision_changes = 0;

  always @(negedge clk_ch) begin
    if ({dec_frame, dec_gate, dec_bit} !== last_decision)
      decision_changes++;
    last_decision = {dec_frame, dec_gate, dec_bit};
  end

  // A capture of one domain. The clk_ch port registers may move only on the two pulses of a clk_ch capture,
  // and with a gate that alternates in the pipeline, dec_gate then changes on each of them.
  task automatic scan_capture(input bit channel, input int channel_changes);
    int changes;
    wait_axi_cycles(20);
    if (channel)
      test_capture_ch = 1'b1;
    else
      test_capture_sys = 1'b1;
    wait_axi_cycles(10);
    changes = decision_changes;
    scan_en = 1'b0;
    wait_axi_cycles(40);
    scan_en = 1'b1;
    wait_axi_cycles(10);
    changes = decision_changes - changes;
    if (channel)
      check(changes <= 2 && changes >= channel_changes,
            $sformatf("decision outputs changed %0d times in a clk_ch capture of two pulses", changes));
    else
      check(changes == 0, $sformatf("decision outputs changed %0d times in a clk_sys capture", changes));
    test_capture_ch = 1'b0;
    test_capture_sys = 1'b0;
    wait_axi_cycles(20);
  endtask

  task automatic test_testmode();
    access_t result;
    stream_random(2);
    power_on();
    measure_latency("before test mode");
    capture_check("before test mode", '{0, 1, 2, 3, 700, 1023});

    // Enter test mode with scan_clk held low and a pipeline of alternating gates
    gate_toggles = 1'b1;
    wait_cycles(LATENCY + 20);
    hold_checks();
    monitor_off = 1'b1;
    axi_monitor_off = 1'b1;
    scan_en = 1'b1;
    wait_axi_cycles(20);
    test_mode = 1'b1;
    wait_axi_cycles(20);
    begin
      int changes = decision_changes;
      wait_axi_cycles(40);
      check(decision_changes == changes, $sformatf("decision outputs changed %0d times in shift mode with scan_clk stopped",
                                                   decision_changes - changes));
    end
    scan_capture(1'b1, 2);
    gate_toggles = 1'b0;
    scan_shift(64);
    scan_capture(1'b0, 0);
    scan_shift(40);
    scan_capture(1'b1, 0);
    scan_shift(40);

    // Leave test mode, then reset with scan_clk still stopped
    wait_axi_cycles(20);
    scan_en = 1'b0;
    wait_axi_cycles(20);
    test_mode = 1'b0;
    wait_axi_cycles(20);
    fork
      pulse_channel_reset(CH_RESET_MIN);
      pulse_system_reset(SYS_RESET_MIN);
    join
    axi_monitor_off = 1'b0;
    first_cycle_read(ID_ADDRESS, result);
    if (result.status != ACCESS_DONE || result.response !== OKAY || result.data !== ID_VALUE || result.cycles > 4)
      fail($sformatf("first access after test mode: %s with 0x%08h after waiting %0d cycles", response_name(result.response),
                     result.data, result.cycles));
    else
      pass();
    $display("first access after test mode waited %0d clk_axi cycles", result.cycles);
    wait_cycles(LATENCY + 4);
    monitor_off = 1'b0;
    resume_checks();
    wait_channel_ready("after test mode");
    check_system_defaults("after test mode");
    check_channel_defaults("after test mode", 1'b1);
    measure_latency("after test mode");
    capture_check("after test mode", '{});
    histogram_check("after test mode", 1000, 1'b0, 2);
  endtask

  // FIXED REFERENCE FOR THE ADAPTIVE LOOPS
  // Every table row is loaded LOAD_OFFSET steps high and every level LOAD_OFFSET below its target,
  // so that z(m) matches the levels from the start. Only an error taken against the fixed PR target
  // can then move the rows and, behind them, the levels.
  localparam int LOAD_OFFSET   = 12;
  localparam int CHECKED_ROWS  = 20;
  localparam int CHECKED_SATURATED_ROWS = 4;
  localparam int REFERENCE_BOUNDARIES = 11;

  int row_hits [512];

  // idx(m) as the loop forms it while trim and coefficients hold their reset values (y = x = sample)
  function automatic int index_of(input int m);
    int index = 0;
    for (int k = 0; k < 6; k++)
      if (signed'(record[ring(m - k + 2)].sample) > 0)
        index |= 1 << (8 - k);
    for (int k = 6; k < 9; k++)
      if (record[ring(m - k)].bit_value)
        index |= 1 << (8 - k);
    return index;
  endfunction

  task automatic count_row_hits(input int first, input int last);
    foreach (row_hits[r])
      row_hits[r] = 0;
    for (int e = first; e <= last; e++)
      if (record[ring(e)].gate)
        row_hits[index_of(e)]++;
  endtask

  // A true 11111 always slices as 11111, and its sample saturates at 127 against a target of 128,
  // so these rows settle one step below zero.
  function automatic int row_target(input int row);
    return (row[8:4] == 5'h1F) ? -1 : 0;
  endfunction

  // With TABLE_STEP 1, sum / 2^n between the mean error and twice it makes a hit row move by
  // between half and all of its error e: delta in [32e, 64e - 1] for e > 0 and [64e, 32e] for e < 0.
  function automatic bit update_allowed(input int old_word, input int new_word, input int target, input int hits);
    int error = target - (old_word >>> 6);
    if (hits == 0 || error == 0)
      return new_word == old_word;
    if (error > 0)
      return new_word >= old_word + 32 * error && new_word <= old_word + 64 * error - 1;
    return new_word >= old_word + 64 * error && new_word <= old_word + 32 * error;
  endfunction

  // Slowest approach that the step rule allows: each update removes half the error, so from 12 steps
  // the word falls 768, 384, 192, 96, 64, 32 and the correction reaches 0 at the fifth update.
  function automatic int slowest_correction(input int updates, input int target);
    int word = LOAD_OFFSET * 64;
    for (int i = 0; i < updates; i++)
      word = word + 32 * (target - (word >>> 6));
    return word >>> 6;
  endfunction

  task automatic load_table_rows(input int word, input string what);
    for (int row = 0; row < 512; row++)
      write_expect(TABLE_BASE + 16'(4 * row), 32'(word), OKAY, $sformatf("%s: row %0d", what, row));
    for (int i = 0; i < 6; i++) begin
      int row = random_range(0, 511);
      read_expect(TABLE_BASE + 16'(4 * row), 32'(word), 32'hFFFF_FFFF, OKAY, $sformatf("%s: row %0d read back", what, row));
    end
  endtask

  // Levels only step toward z(m), which stays between target - LOAD_OFFSET and the target while the rows
  // settle (one lower for branch 15, whose saturated rows start at 115 against a level of 116).
  task automatic check_levels(input string what, input int margin, output int distance);
    logic [31:0] data;
    distance = 0;
    for (int b = 0; b < 16; b++) begin
      int level;
      int low = RESET_LEVEL[b] - margin - ((b == 15 && margin == LOAD_OFFSET) ? 1 : 0);
      read_okay(LEVEL_BASE + 16'(4 * b), data, what);
      level = int'(signed'(data));
      distance += RESET_LEVEL[b] - level;
      if (level < low || level > RESET_LEVEL[b])
        fail($sformatf("%s: LEVEL[%0d] at %0d, outside %0d to %0d", what, b, level, low, RESET_LEVEL[b]));
      else
        pass();
    end
  endtask

  task automatic test_fixed_reference();
    int          swap_edge;
    int          boundary [REFERENCE_BOUNDARIES + 2];
    int          rows [$];
    int          word [2][$];
    int          updates [2][$];
    int          level_distance [$];
    int          distance;
    int          settled = 0;
    logic [31:0] data;
    stream_random(0);
    power_on();
    measure_latency("fixed reference");
    model_hold = 1'b1;

    // Host load of the tables and the levels. The copy after the swap loads table 0.
    load_table_rows(LOAD_OFFSET * 64, "fixed reference: shadow load of table 1");
    restart_frames();
    set_control(SWAP_REQUEST);
    place_marker(30, swap_edge);
    wait_edge(swap_edge + DECISION_DELAY + 20);
    check_frame_registers("fixed reference: host swap");
    check(model_active == 1'b1, "bench: fixed reference: the host swap was not modelled");
    wait_edge(model_copy_last + 20);
    check_frame_registers("fixed reference: after the copy");
    for (int i = 0; i < 6; i++) begin
      int row = (i == 0) ? 0 : (i == 1) ? 511 : random_range(1, 510);
      read_expect(TABLE_BASE + 16'(4 * row), 32'(LOAD_OFFSET * 64), 32'hFFFF_FFFF, OKAY,
                  $sformatf("fixed reference: row %0d of table 0 after the copy", row));
    end
    for (int b = 0; b < 16; b++) begin
      write_okay(LEVEL_BASE + 16'(4 * b), 32'(RESET_LEVEL[b] - LOAD_OFFSET));
      read_expect(LEVEL_BASE + 16'(4 * b), 32'(RESET_LEVEL[b] - LOAD_OFFSET), 32'hFFFF_FFFF, OKAY,
                  $sformatf("fixed reference: LEVEL[%0d] as loaded", b));
    end
    write_okay(STEP_ADDRESS, 32'h0000_0140);
    set_control(CORRECTION);

    // Rows that the stream hits most, a few of them with saturated samples
    wait_cycles(FRAME_LENGTH);
    count_row_hits(ch_edge - FRAME_LENGTH + 50, ch_edge - 10);
    for (int round = 0; round < 2; round++) begin
      int wanted = (round == 0) ? CHECKED_ROWS : CHECKED_SATURATED_ROWS;
      for (int n = 0; n < wanted; n++) begin
        int best = -1;
        for (int row = 0; row < 512; row++)
          if ((row_target(row) == -round) && row_hits[row] >= 16 && (best < 0 || row_hits[row] > row_hits[best]))
            best = row;
        if (best < 0)
          break;
        rows.push_back(best);
        row_hits[best] = 0;
      end
    end
    if (rows.size() < 12) begin
      fail($sformatf("bench: fixed reference: only %0d rows are hit often enough", rows.size()));
      return;
    end
    foreach (rows[i]) begin
      word[0].push_back(LOAD_OFFSET * 64);
      word[1].push_back(LOAD_OFFSET * 64);
      updates[0].push_back(0);
      updates[1].push_back(0);
    end

    // Adaptation from the loaded state
    restart_frames();
    set_control(CORRECTION | TABLE_ADAPT | LEVEL_ADAPT);
    place_marker(40, boundary[1]);
    for (int k = 2; k <= REFERENCE_BOUNDARIES + 1; k++)
      boundary[k] = boundary[k - 1] + FRAME_LENGTH;
    for (int k = 1; k <= REFERENCE_BOUNDARIES; k++) begin
      bit    table_used = model_active;
      int    decision_edge = boundary[k] + DECISION_DELAY;
      string what = $sformatf("fixed reference, boundary %0d", k);

      wait_edge(decision_edge + 30);
      check_frame_registers(what);
      if (k == 1)
        check(model_active == table_used, $sformatf("bench: %s: the boundary model gives no clear-only sweep", what));
      else
        check(model_active != table_used, $sformatf("bench: %s: the boundary model gives no swap", what));
      check_levels({what, ": levels"}, LOAD_OFFSET, distance);
      level_distance.push_back(distance);

      // The sweep of boundary k updated the table that was active in frame k - 1
      if (k >= 2)
        count_row_hits(boundary[k - 1] + FIRST_ACCUMULATED, boundary[k] - 1);
      wait_edge(decision_edge + SWEEP_CYCLES + 20);
      foreach (rows[i]) begin
        int new_word;
        int old_word = word[(k == 1) ? !table_used : table_used][i];
        if (ch_edge + 40 >= boundary[k + 1] + DECISION_DELAY) begin
          fail($sformatf("bench: %s: rows still being read at the next boundary", what));
          break;
        end
        read_okay(TABLE_BASE + 16'(4 * rows[i]), data, what);
        new_word = int'(signed'(data[15:0]));
        if (data[31:16] !== 16'h0)
          fail($sformatf("%s: row %0d reads 0x%08h, bits 31:16 not 0", what, rows[i], data));
        if (k == 1) begin
          check(new_word == old_word, $sformatf("%s: row %0d of table %0d at %0d after the clear-only sweep, expected %0d",
                                           what, rows[i], !table_used, new_word, old_word));
          continue;
        end
        if (!update_allowed(old_word, new_word, row_target(rows[i]), row_hits[rows[i]]))
          fail($sformatf("%s: row %0d of table %0d went from %0d to %0d with %0d hits, outside the step rule toward %0d",
                         what, rows[i], table_used, old_word, new_word, row_hits[rows[i]], row_target(rows[i]) * 64));
        else
          pass();
        word[table_used][i] = new_word;
        if (row_hits[rows[i]] > 0)
          updates[table_used][i]++;
      end
    end

    // Both tables end at the channel's own corrections, the levels at their targets
    for (int t = 0; t < 2; t++)
      foreach (rows[i]) begin
        int correction = word[t][i] >>> 6;
        int limit = slowest_correction(updates[t][i], row_target(rows[i]));
        if (limit == row_target(rows[i]))
          settled++;
        check(correction >= row_target(rows[i]) && correction <= limit,
              $sformatf("fixed reference: row %0d of table %0d ends at correction %0d (word %0d) after %0d updates, expected %0d to %0d",
                        rows[i], t, correction, word[t][i], updates[t][i], row_target(rows[i]), limit));
      end
    check(settled >= 24, $sformatf("bench: fixed reference: only %0d row trajectories had enough updates to settle", settled));
    check_levels("fixed reference: final levels", 1, distance);
    begin
      string trace = "";
      foreach (level_distance[i])
        trace = {trace, $sformatf(" %0d", level_distance[i])};
      $display("fixed reference: %0d rows checked, summed level distance to target %0d as loaded, then%s, finally %0d",
               rows.size(), 16 * LOAD_OFFSET, trace, distance);
    end
    set_control(CORRECTION);
    set_control(32'h0);
  endtask

  // FREEZE DURING A SWEEP
  // An all-one stream hits row 511 alone, which the sweep reaches last, so the freeze lands before
  // the sweep writes that row.
  task automatic test_freeze();
    localparam int OFFSET = -5;
    localparam int ROW = 511;
    int          first_edge;
    int          second_edge;
    int          sum = 0;
    int          hits = 0;
    int          expected;
    int          other = random_range(1, 510);
    logic [31:0] host_word = random32();
    logic [31:0] other_word = random32();
    logic [31:0] data;
    logic [1:0]  response;
    bit          busy = 1'b0;
    stream_constant(1'b1, OFFSET);
    power_on();
    wait_cycles(MODEL_GUARD);
    write_okay(STEP_ADDRESS, 32'h0000_0100);
    restart_frames();
    set_control(CORRECTION | TABLE_ADAPT);
    place_marker(40, first_edge);
    second_edge = first_edge + FRAME_LENGTH;

    // Sweep of the first update
    wait_edge(second_edge - 1);
    for (int e = first_edge + FIRST_ACCUMULATED; e < second_edge; e++) begin
      if (!record[ring(e)].model_known || !record[ring(e)].gate)
        fail($sformatf("bench: freeze: sample %0d has no model value", e));
      sum += int'(signed'(record[ring(e)].err));
      hits++;
    end
    expected = saturate(table_delta(sum, hits, 1), 16);
    while (!busy && ch_edge < second_edge + DECISION_DELAY + 200) begin
      read_register(STATUS_ADDRESS, data, response);
      busy = response === OKAY && data[2];
    end
    if (!busy) begin
      fail("freeze: STATUS.SWEEP_BUSY never rose after the boundary");
      return;
    end
    wait_cycles(random_range(0, 300));

    // Freeze while the sweep runs
    set_control(CORRECTION);
    $display("freeze: TABLE_ADAPT cleared %0d cycles before the sweep ends, row %0d due to become %0d from %0d hits",
             model_sweep_last - ch_edge, ROW, expected, hits);
    read_expect(STATUS_ADDRESS, {29'h0, 1'b1, model_active, 1'b1}, 32'h7, OKAY, "freeze: STATUS just after the freeze");
    check(ch_edge + 40 < model_sweep_last, "bench: freeze: the freeze came too late in the sweep");
    write_expect(TABLE_BASE + 16'(4 * ROW), host_word, SLVERR, "freeze: write of the swept row during the sweep");
    write_expect(TABLE_BASE + 16'(4 * other), other_word, SLVERR, "freeze: write of another row during the sweep");
    read_expect(TABLE_BASE + 16'(4 * ROW), 32'h0, 32'hFFFF_FFFF, SLVERR, "freeze: read during the sweep");
    wait_edge(model_sweep_last - 60);
    read_expect(STATUS_ADDRESS, {29'h0, 1'b1, model_active, 1'b1}, 32'h7, OKAY, "freeze: STATUS near the end of the sweep");
    wait_edge(model_sweep_last + 10);
    read_expect(STATUS_ADDRESS, {29'h0, 1'b0, model_active, 1'b1}, 32'h7, OKAY, "freeze: STATUS after the sweep");

    // The sweep finished its row, and the refused writes left nothing
    read_expect(TABLE_BASE + 16'(4 * ROW), {16'h0, 16'(expected)}, 32'hFFFF_FFFF, OKAY,
                $sformatf("freeze: row %0d as the sweep left it (%0d hits, sum %0d)", ROW, hits, sum));
    read_expect(TABLE_BASE + 16'(4 * other), 32'h0, 32'hFFFF_FFFF, OKAY, $sformatf("freeze: row %0d after its refused write", other));
    write_expect(TABLE_BASE + 16'(4 * ROW), host_word, OKAY, "freeze: write of the swept row after the sweep");
    write_expect(TABLE_BASE + 16'(4 * other), other_word, OKAY, "freeze: write of another row after the sweep");

    // Host values through later boundaries, frozen and then with a clear-only sweep
    for (int k = 1; k <= 4; k++) begin
      int    boundary_edge = second_edge + k * FRAME_LENGTH;
      string what = $sformatf("freeze: %0d boundaries later", k);
      if (k == 4)
        set_control(CORRECTION | TABLE_ADAPT);
      wait_edge(boundary_edge + DECISION_DELAY + ((k == 4) ? SWEEP_CYCLES + 20 : 30));
      check_frame_registers(what);
      read_expect(TABLE_BASE + 16'(4 * ROW), host_word, 32'hFFFF_FFFF, OKAY, $sformatf("%s: row %0d", what, ROW));
      read_expect(TABLE_BASE + 16'(4 * other), other_word, 32'hFFFF_FFFF, OKAY, $sformatf("%s: row %0d", what, other));
    end
    set_control(CORRECTION);
    set_control(32'h0);
  endtask

  // MEMORY TEST
  // Macros 0 to 3 are the channel side's MACRO 0 to 3, and 4 to 6 the system side's MACRO 0 to 2.
  localparam int MACROS           = 7;
  localparam int HOST_CORRECTION  = 3;

  logic [31:0] macro_word [MACROS][512];
  bit          macro_known [MACROS][512];

  function automatic string macro_name(input int macro);
    case (macro)
      0:       return "u_corr_table_0";
      1:       return "u_corr_table_1";
      2:       return "u_error_acc_0";
      3:       return "u_error_acc_1";
      4:       return "u_capture_0";
      5:       return "u_capture_1";
      default: return "u_histogram";
    endcase
  endfunction

  function automatic bit macro_channel(input int macro);
    return macro < 4;
  endfunction

  function automatic logic [15:0] macro_base(input int macro);
    return macro_channel(macro) ? CHANNEL_MEMORY_TEST_BASE : SYSTEM_MEMORY_TEST_BASE;
  endfunction

  function automatic logic [31:0] macro_select(input int macro, input int row);
    logic [1:0] select = 2'(macro_channel(macro) ? macro : macro - 4);
    return {14'h0, select, 7'h0, 9'(row)};
  endfunction

  function automatic int macro_rows(input int macro);
    return (macro == 6) ? 256 : 512;
  endfunction

  // Rows 0 and the last, then every address bit set alone and cleared alone, so that an address bit
  // that is stuck or shorted lands two of them on one row.
  task automatic memory_test_rows(input int macro, output int rows [$]);
    int last = macro_rows(macro) - 1;
    rows = '{0, last};
    for (int b = 0; (1 << b) < macro_rows(macro); b++) begin
      rows.push_back(1 << b);
      rows.push_back(last ^ (1 << b));
    end
  endtask

  task automatic memory_enter(input bit channel, input string what);
    logic [15:0] base = channel ? CHANNEL_MEMORY_TEST_BASE : SYSTEM_MEMORY_TEST_BASE;
    if (channel && ch_edge < model_copy_last + 20)
      wait_edge(model_copy_last + 20);
    write_expect(base, 32'h1, OKAY, {what, ": setting MEMORY_TEST.ENABLE"});
    if (channel)
      model_memory_test = 1'b1;
    read_expect(base, 32'h1, 32'hFFFF_FFFF, OKAY, {what, ": MEMORY_TEST in memory test"});
  endtask

  // Leaving channel memory test dirties both accumulators and copies the active table into the shadow.
  // The copy ends 1,040 cycles after the cycle in which the channel side took the write, which lies
  // before the response, so the bench's end is late by the response's crossing at most.
  task automatic memory_leave(input bit channel, input string what);
    logic [15:0] base = channel ? CHANNEL_MEMORY_TEST_BASE : SYSTEM_MEMORY_TEST_BASE;
    write_expect(base, 32'h0, OKAY, {what, ": clearing MEMORY_TEST.ENABLE"});
    if (channel) begin
      model_memory_test = 1'b0;
      model_dirty[0] = 1'b1;
      model_dirty[1] = 1'b1;
      model_copy_last = ch_edge + SWEEP_CYCLES;
      for (int row = 0; row < 512; row++) begin
        macro_word[!model_active][row] = macro_word[model_active][row];
        macro_known[!model_active][row] = macro_known[model_active][row];
      end
    end else begin
      for (int row = 0; row < 256; row++)
        macro_known[6][row] = 1'b0;
    end
  endtask

  task automatic memory_write(input int macro, input int row, input logic [31:0] value, input string what);
    write_okay(macro_base(macro) + MEMORY_SELECT_OFFSET, macro_select(macro, row));
    write_expect(macro_base(macro) + MEMORY_RW_OFFSET, value, OKAY, what);
    macro_word[macro][row % macro_rows(macro)] = value;
    macro_known[macro][row % macro_rows(macro)] = 1'b1;
  endtask

  task automatic memory_read(input int macro, input int row, input bit r_port, input string what);
    write_okay(macro_base(macro) + MEMORY_SELECT_OFFSET, macro_select(macro, row));
    read_expect(macro_base(macro) + (r_port ? MEMORY_R_OFFSET : MEMORY_RW_OFFSET), macro_word[macro][row % macro_rows(macro)],
                32'hFFFF_FFFF, OKAY, what);
  endtask

  // One port of one macro: refused outside memory test, then a pattern written through RW and read
  // back through the port, with the domain's other macros left as they were.
  task automatic memory_part(input int macro, input bit r_port);
    string       port_name = "RW";
    string       what;
    logic [15:0] base = macro_base(macro);
    logic [15:0] data_address = base + (r_port ? MEMORY_R_OFFSET : MEMORY_RW_OFFSET);
    int          rows [$];
    int          probe;
    int          first = macro_channel(macro) ? 0 : 4;
    int          last = macro_channel(macro) ? 3 : 6;
    if (r_port)
      port_name = "R";
    what = $sformatf("memory test %s %s port", macro_name(macro), port_name);
    memory_test_rows(macro, rows);
    probe = rows[2];

    // Outside memory test
    write_okay(base + MEMORY_SELECT_OFFSET, macro_select(macro, probe));
    read_expect(base + MEMORY_SELECT_OFFSET, macro_select(macro, probe), 32'hFFFF_FFFF, OKAY, {what, ": MEMORY_ADDRESS"});
    read_expect(data_address, 32'h0, 32'hFFFF_FFFF, SLVERR, {what, ": read outside memory test"});
    write_expect(base + MEMORY_RW_OFFSET, ~macro_word[macro][probe], SLVERR, {what, ": write outside memory test"});
    if (r_port)
      write_expect(base + MEMORY_R_OFFSET, random32(), OKAY, {what, ": write of the read-only MEMORY_R_DATA"});

    memory_enter(macro_channel(macro), what);
    if (macro_known[macro][probe])
      memory_read(macro, probe, 1'b0, $sformatf("%s: row %0d after the write refused outside memory test", what, probe));

    // Pattern
    foreach (rows[i]) begin
      logic [31:0] value = random32();
      if (i < 2)
        value = (i == 0) ^ r_port ? 32'hFFFF_FFFF : 32'h0;
      memory_write(macro, rows[i], value, $sformatf("%s: write of row %0d", what, rows[i]));
    end
    foreach (rows[i])
      memory_read(macro, rows[i], r_port, $sformatf("%s: row %0d", what, rows[i]));
    read_expect(base + MEMORY_SELECT_OFFSET, macro_select(macro, rows[rows.size() - 1]), 32'hFFFF_FFFF, OKAY,
                {what, ": MEMORY_ADDRESS after test accesses"});
    if (macro == 6) begin
      memory_write(macro, 256 + 5, random32(), {what, ": write of row 5 with ROW bit 8 set"});
      memory_read(macro, 5, r_port, {what, ": row 5 written with ROW bit 8 set"});
    end

    // The domain's other macros
    for (int other = first; other <= last; other++)
      if (other != macro)
        for (int i = 0; i < 2; i++)
          if (macro_known[other][rows[i] % macro_rows(other)])
            memory_read(other, rows[i] % macro_rows(other), 1'b0,
                        $sformatf("%s: row %0d of %s", what, rows[i] % macro_rows(other), macro_name(other)));

    memory_leave(macro_channel(macro), what);
  endtask

  task automatic memory_test_channel();
    string       what = "memory test channel side";
    int          boundary [4];
    int          rows [$];
    int          word;
    int          sum = 0;
    int          hits = 0;
    logic [31:0] host_word = {16'(random32()), 16'(HOST_CORRECTION * 64)};

    // Shadow table refused in memory test, and entering refused during the copy that leaving starts
    memory_enter(1'b1, what);
    read_expect(TABLE_BASE + 16'h1C, 32'h0, 32'hFFFF_FFFF, SLVERR, {what, ": shadow table read in memory test"});
    write_expect(TABLE_BASE + 16'h1C, random32(), SLVERR, {what, ": shadow table write in memory test"});
    memory_leave(1'b1, what);
    write_expect(CHANNEL_MEMORY_TEST_BASE, 32'h1, SLVERR, {what, ": setting ENABLE during the copy"});
    read_expect(CHANNEL_MEMORY_TEST_BASE, 32'h0, 32'hFFFF_FFFF, OKAY, {what, ": MEMORY_TEST after the refused write"});
    read_expect(STATUS_ADDRESS, {28'h0, 1'b1, 1'b0, model_active, 1'b1}, 32'hF, OKAY, {what, ": STATUS during the copy"});
    read_expect(TABLE_BASE + 16'h1C, 32'h0, 32'hFFFF_FFFF, SLVERR, {what, ": shadow table read during the copy"});
    read_expect(CHANNEL_MEMORY_TEST_BASE + MEMORY_RW_OFFSET, 32'h0, 32'hFFFF_FFFF, SLVERR,
                {what, ": test read after the refused ENABLE"});

    for (int macro = 0; macro < 4; macro++) begin
      memory_part(macro, 1'b0);
      memory_part(macro, 1'b1);
    end

    // The copy leaves the shadow holding the active table's words
    wait_edge(model_copy_last + 20);
    check_frame_registers({what, ": after the last copy"});
    memory_test_rows(0, rows);
    foreach (rows[i])
      read_expect(TABLE_BASE + 16'(4 * rows[i]), macro_word[!model_active][rows[i]], 32'hFFFF_FFFF, OKAY,
                  $sformatf("%s: shadow row %0d after the copy", what, rows[i]));

    // The loop reads the active table as the host left it
    memory_enter(1'b1, what);
    memory_write(int'(model_active), 0, host_word, {what, ": active row 0 for the loop"});
    set_control(CORRECTION);
    hold_checks();
    memory_leave(1'b1, what);
    correction_old = HOST_CORRECTION;
    correction_new = HOST_CORRECTION;
    correction_from = 1 << 30;
    resume_checks();
    wait_cycles(MODEL_GUARD);
    restart_frames();
    capture_check({what, ": correction from the active table left in memory test"}, '{0, 1, 2, 3, 400, 1023});

    // Both accumulators dirty: two clear-only sweeps, then an update of the table
    wait_edge(model_copy_last + 20);
    restart_frames();
    set_control(CORRECTION | TABLE_ADAPT);
    place_marker(40, boundary[1]);
    for (int k = 2; k <= 3; k++) begin
      boundary[k] = boundary[k - 1] + SWEEP_CYCLES + 60;
      schedule_marker(boundary[k]);
    end
    word = int'(signed'(host_word[15:0]));
    for (int k = 1; k <= 3; k++) begin
      bit table_used = model_active;
      wait_edge(boundary[k] + DECISION_DELAY + 30);
      check_frame_registers($sformatf("%s: boundary %0d after memory test", what, k));
      check((model_active != table_used) == (k == 3), $sformatf("bench: %s: boundary %0d not modelled as planned", what, k));
    end
    for (int e = boundary[2] + FIRST_ACCUMULATED; e < boundary[3]; e++) begin
      if (!record[ring(e)].model_known)
        fail($sformatf("bench: %s: sample %0d has no model value", what, e));
      sum += int'(signed'(record[ring(e)].err));
      hits++;
    end
    word = saturate(word + table_delta(sum, hits, 2), 16);
    wait_edge(model_sweep_last + 20);
    read_expect(TABLE_BASE, {16'h0, 16'(word)}, 32'hFFFF_FFFF, OKAY,
                $sformatf("%s: row 0 updated from %0d hits at the third boundary", what, hits));

    // The other rows hold test patterns, so the correction goes off before the stream changes
    hold_checks();
    set_control(32'h0);
    correction_old = 0;
    correction_new = 0;
    resume_checks();
  endtask

  task automatic memory_test_system();
    string       what = "memory test system side";
    logic [31:0] capture_state;
    for (int macro = 4; macro < MACROS; macro++) begin
      memory_part(macro, 1'b0);
      memory_part(macro, 1'b1);
    end

    // Capture and histogram refused in memory test, and MACRO 3 names no macro
    memory_enter(1'b0, what);
    read_expect(CAPTURE_BASE + 16'(4 * random_range(0, 1023)), 32'h0, 32'hFFFF_FFFF, SLVERR, {what, ": capture read in memory test"});
    read_expect(HISTOGRAM_BASE + 16'(4 * random_range(0, 255)), 32'h0, 32'hFFFF_FFFF, SLVERR,
                {what, ": histogram read in memory test"});
    read_okay(CAPTURE_CONTROL_ADDRESS, capture_state, what);
    write_expect(CAPTURE_CONTROL_ADDRESS, 32'h1, SLVERR, {what, ": START in memory test"});
    read_expect(CAPTURE_CONTROL_ADDRESS, capture_state & 32'h4, 32'h7, OKAY, {what, ": CAPTURE_CONTROL after the refused START"});
    for (int macro = 4; macro < MACROS; macro++)
      memory_write(macro, 5, random32(), $sformatf("%s: row 5 of %s", what, macro_name(macro)));
    write_okay(SYSTEM_MEMORY_TEST_BASE + MEMORY_SELECT_OFFSET, {14'h0, 2'd3, 16'h5});
    read_expect(SYSTEM_MEMORY_TEST_BASE + MEMORY_RW_OFFSET, 32'h0, 32'hFFFF_FFFF, SLVERR, {what, ": RW read with MACRO 3"});
    write_expect(SYSTEM_MEMORY_TEST_BASE + MEMORY_RW_OFFSET, random32(), SLVERR, {what, ": RW write with MACRO 3"});
    read_expect(SYSTEM_MEMORY_TEST_BASE + MEMORY_R_OFFSET, 32'h0, 32'hFFFF_FFFF, SLVERR, {what, ": R read with MACRO 3"});
    write_expect(SYSTEM_MEMORY_TEST_BASE + MEMORY_R_OFFSET, random32(), OKAY, {what, ": R write with MACRO 3"});
    for (int macro = 4; macro < MACROS; macro++)
      memory_read(macro, 5, 1'b0, $sformatf("%s: row 5 of %s after the accesses with MACRO 3", what, macro_name(macro)));
    memory_leave(1'b0, what);
    write_expect(SYSTEM_MEMORY_TEST_BASE + MEMORY_R_OFFSET, random32(), OKAY, {what, ": R write with ENABLE 0 and MACRO 3"});
    write_expect(SYSTEM_MEMORY_TEST_BASE + MEMORY_RW_OFFSET, random32(), SLVERR, {what, ": RW write with ENABLE 0 and MACRO 3"});

    // Entering refused while a capture is armed, then capture and histogram in normal use
    write_okay(CAPTURE_CONTROL_ADDRESS, 32'h1);
    write_expect(SYSTEM_MEMORY_TEST_BASE, 32'h1, SLVERR, {what, ": setting ENABLE with a capture armed"});
    read_expect(SYSTEM_MEMORY_TEST_BASE, 32'h0, 32'hFFFF_FFFF, OKAY, {what, ": MEMORY_TEST after the refused write"});
    capture_check({what, ": capture after memory test"}, '{});
    histogram_check({what, ": histogram after memory test"}, 1000, 1'b1, 2);
    histogram_release({what, ": histogram after memory test"});
    memory_enable_with_read();
  endtask

  // LEAVING MEMORY TEST WITH TABLE ADAPTATION ON
  // No frame may be corrected with the words left in the shadow, also after the third boundary
  // swaps to the copy. The gate pattern hits one accumulator row at gaps of one to four cycles.
  localparam int          PATTERN_CORRECTION = -24;
  localparam logic [15:0] GATE_GAPS = 16'h1C4B;   // gated positions 0, 1, 3, 6, 10, 11, 12

  function automatic int last_boundary(input int first, input int last);
    for (int e = last; e >= first; e--)
      if (record[ring(e)].boundary)
        return e;
    return -1;
  endfunction

  task automatic memory_leave_adapting();
    string       what = "leaving memory test with TABLE_ADAPT at 1";
    int          rows [$];
    int          boundary [4];
    int          skipped;
    int          word;
    int          sum = 0;
    int          hits = 0;
    int          last_gated;
    bit          table_used;
    logic [31:0] host_word = {16'(random32()), 16'(HOST_CORRECTION * 64)};
    logic [31:0] pattern_word = {16'(random32()), 16'(PATTERN_CORRECTION * 64)};
    logic [31:0] accumulated;
    gate_pattern = GATE_GAPS;
    wait_edge(((model_copy_last > model_sweep_last) ? model_copy_last : model_sweep_last) + 20);

    // Different words in the two tables, row 0 being the one that the all-zero stream reads
    memory_enter(1'b1, what);
    memory_test_rows(0, rows);
    foreach (rows[i]) begin
      memory_write(int'(model_active), rows[i], (rows[i] == 0) ? host_word : random32(),
                   $sformatf("%s: active row %0d", what, rows[i]));
      memory_write(int'(!model_active), rows[i], (rows[i] == 0) ? pattern_word : ~macro_word[model_active][rows[i]],
                   $sformatf("%s: shadow row %0d", what, rows[i]));
    end
    set_control(CORRECTION | TABLE_ADAPT);
    hold_checks();
    memory_leave(1'b1, what);
    correction_old = HOST_CORRECTION;
    correction_new = HOST_CORRECTION;
    correction_from = 1 << 30;
    resume_checks();

    // The copy counts as busy: status, host access and a boundary
    read_expect(STATUS_ADDRESS, {28'h0, 1'b1, 1'b0, model_active, 1'b1}, 32'hF, OKAY, {what, ": STATUS during the copy"});
    read_expect(TABLE_BASE + 16'(4 * rows[2]), 32'h0, 32'hFFFF_FFFF, SLVERR, {what, ": shadow read during the copy"});
    skipped = model_skipped;
    place_marker(40, boundary[0]);
    wait_edge(boundary[0] + DECISION_DELAY + 20);
    check(model_skipped == skipped + 1, $sformatf("bench: %s: the boundary in the copy was not modelled as skipped", what));
    check_frame_registers({what, ": boundary during the copy"});
    wait_edge(model_copy_last + 20);
    foreach (rows[i])
      read_expect(TABLE_BASE + 16'(4 * rows[i]), macro_word[model_active][rows[i]], 32'hFFFF_FFFF, OKAY,
                  $sformatf("%s: shadow row %0d after the copy", what, rows[i]));

    // Two clear-only sweeps, then the capture's marker swaps to the copy
    place_marker(40, boundary[1]);
    boundary[2] = boundary[1] + SWEEP_CYCLES + 60;
    schedule_marker(boundary[2]);
    table_used = model_active;
    for (int k = 1; k <= 2; k++) begin
      wait_edge(boundary[k] + DECISION_DELAY + 30);
      check_frame_registers($sformatf("%s: boundary %0d after memory test", what, k));
    end
    check(model_active == table_used, $sformatf("bench: %s: a clear-only boundary was modelled as a swap", what));
    wait_edge(model_sweep_last + 20);
    capture_check({what, ": frame after the swap to the copy"}, '{0, 1, 40, 41, 42, 43, 44, 45, 46, 47, 300, 1023}, 1'b0);
    boundary[3] = last_boundary(boundary[2] + 1, ch_edge);
    check(model_active != table_used, $sformatf("bench: %s: the third boundary was not modelled as a swap", what));

    // The update at the third boundary, from the frame before it
    for (int e = boundary[2] + FIRST_ACCUMULATED; e < boundary[3]; e++)
      if (record[ring(e)].gate) begin
        if (!record[ring(e)].model_known)
          fail($sformatf("bench: %s: sample %0d has no model value", what, e));
        sum += int'(signed'(record[ring(e)].err));
        hits++;
      end
    word = saturate(int'(signed'(host_word[15:0])) + table_delta(sum, hits, 2), 16);
    wait_edge(model_sweep_last + 20);
    read_expect(TABLE_BASE, {16'h0, 16'(word)}, 32'hFFFF_FFFF, OKAY,
                $sformatf("%s: row 0 of the table used before the swap, updated from %0d hits", what, hits));

    // The accumulator collecting since the third boundary, read in memory test after the gate falls
    stream_gate = 1'b0;
    last_gated = ch_edge + 1;
    wait_cycles(DECISION_DELAY + 10);
    check(last_boundary(boundary[3] + 1, ch_edge) < 0, $sformatf("bench: %s: a boundary came after the swap", what));
    sum = 0;
    hits = 0;
    for (int e = boundary[3] + FIRST_ACCUMULATED; e < last_gated; e++)
      if (record[ring(e)].gate) begin
        if (!record[ring(e)].model_known)
          fail($sformatf("bench: %s: accumulated sample %0d has no model value", what, e));
        sum += int'(signed'(record[ring(e)].err));
        hits++;
      end
    accumulated = {12'(hits), 20'(sum)};
    $display("%s: accumulator %0d row 0 expected with %0d hits and a sum of %0d", what, model_collecting, hits, sum);
    memory_enter(1'b1, what);
    write_okay(CHANNEL_MEMORY_TEST_BASE + MEMORY_SELECT_OFFSET, macro_select(2 + int'(model_collecting), 0));
    read_expect(CHANNEL_MEMORY_TEST_BASE + MEMORY_RW_OFFSET, accumulated, 32'hFFFF_FFFF, OKAY,
                $sformatf("%s: accumulator %0d row 0 through RW after %0d hits at gaps of 1 to 4", what, model_collecting, hits));
    read_expect(CHANNEL_MEMORY_TEST_BASE + MEMORY_R_OFFSET, accumulated, 32'hFFFF_FFFF, OKAY,
                $sformatf("%s: accumulator %0d row 0 through R", what, model_collecting));
    write_okay(CHANNEL_MEMORY_TEST_BASE + MEMORY_SELECT_OFFSET, macro_select(2 + int'(model_collecting), 1));
    read_expect(CHANNEL_MEMORY_TEST_BASE + MEMORY_RW_OFFSET, 32'h0, 32'hFFFF_FFFF, OKAY,
                $sformatf("%s: accumulator %0d row 1, never hit", what, model_collecting));
    gate_pattern = 16'h0;
    stream_gate = 1'b1;
    hold_checks();
    set_control(32'h0);
    memory_leave(1'b1, what);
    correction_old = 0;
    correction_new = 0;
    resume_checks();
  endtask

  // ENABLE WRITTEN WITH A TEST READ
  // A histogram test read accepted with the write that sets the system ENABLE, while every word
  // increments the same bin, must return the final count.
  task automatic memory_enable_with_read();
    string what = "system ENABLE written with a test read";
    int    same [2] = '{0, 0};
    for (int attempt = 0; attempt < 12 && (same[0] == 0 || same[1] == 0); attempt++) begin
      bit          r_port = attempt[0];
      int          frame_edge;
      int          bin;
      int          low;
      int          high;
      access_t     write_result;
      access_t     read_result;
      logic [31:0] final_count;
      string       port = "RW";
      if (r_port)
        port = "R";
      place_marker(20, frame_edge);
      wait_edge(frame_edge + DECISION_DELAY + 150 + random_range(0, 40));
      bin = int'(record[ring(ch_edge - 80)].metric_difference);
      write_okay(SYSTEM_MEMORY_TEST_BASE + MEMORY_SELECT_OFFSET, macro_select(6, bin));
      axi_drive_point();
      fork
        axi_write_access(SYSTEM_MEMORY_TEST_BASE, 32'h1, 0, 0, 0, write_result, 1'b1);
        axi_read_access(SYSTEM_MEMORY_TEST_BASE + (r_port ? MEMORY_R_OFFSET : MEMORY_RW_OFFSET), 0, 0, read_result, 1'b1);
      join
      check(write_result.response === OKAY, $sformatf("%s: ENABLE write answered %s", what, response_name(write_result.response)));
      read_okay(SYSTEM_MEMORY_TEST_BASE + MEMORY_RW_OFFSET, final_count, {what, ": final count through RW"});
      read_expect(SYSTEM_MEMORY_TEST_BASE + MEMORY_R_OFFSET, final_count, 32'hFFFF_FFFF, OKAY, {what, ": final count through R"});
      low = histogram_count(frame_edge, FRAME_LENGTH, bin, edge_at(write_result.request_time) - 40);
      high = histogram_count(frame_edge, FRAME_LENGTH, bin, edge_at(write_result.request_time) + 2);
      check(int'(final_count) >= low && int'(final_count) <= high && low > 0,
            $sformatf("%s: bin %0d holds %0d after ENABLE, expected %0d to %0d", what, bin, final_count, low, high));
      if (read_result.request_edge < write_result.request_edge) begin
        check(read_result.response === SLVERR && read_result.data === 32'h0,
              $sformatf("%s: %s read accepted before the write answered %s with 0x%08h", what, port,
                        response_name(read_result.response), read_result.data));
      end else begin
        check(read_result.response === OKAY && read_result.data === final_count,
              $sformatf("%s: %s read of bin %0d accepted %0d clk_axi edges after the write answered %s with %0d, expected the final count %0d",
                        what, port, bin, read_result.request_edge - write_result.request_edge, response_name(read_result.response),
                        read_result.data, final_count));
        if (read_result.request_edge == write_result.request_edge)
          same[r_port]++;
        $display("%s: %s read of bin %0d accepted %0d clk_axi edges after the write returned %0d, final count %0d", what, port, bin,
                 read_result.request_edge - write_result.request_edge, read_result.data, final_count);
      end
      memory_leave(1'b0, what);
    end
    check(same[0] > 0 && same[1] > 0, $sformatf("%s: accepted in the same cycle %0d times through RW and %0d through R", what,
                                                 same[0], same[1]));
  endtask

  task automatic test_memory();
    stream_random(2);
    power_on();
    for (int macro = 0; macro < MACROS; macro++)
      for (int row = 0; row < 512; row++) begin
        macro_word[macro][row] = 32'h0;
        macro_known[macro][row] = macro_channel(macro);
      end
    measure_latency("memory test");
    stream_constant(1'b0, 5);
    memory_test_channel();
    memory_leave_adapting();
    memory_test_system();
    stream_random(2);
    measure_latency("after memory test");
  endtask

  // HOST LOAD
  // A host load reaches the shadow, a swap makes it active, and the copy that follows gives the
  // other table the same words, so adaptation goes on from the load whichever table is active.
  task automatic test_host_load();
    localparam int OFFSET = 5;
    localparam int CHECKED = 16;
    int          swap_edge;
    int          boundary [6];
    int          refused = random_range(1, 511);
    int          rows [$];
    int          word [2];
    int          table_step;
    logic [31:0] host [512];
    stream_random(2);
    power_on();

    // scan_en in functional mode
    scan_en = 1'b1;
    measure_latency("scan_en high in functional mode");
    wait_cycles(MODEL_GUARD);
    capture_check("scan_en high in functional mode", '{0, 1, 2, 3, 700, 1023});
    scan_en = 1'b0;
    stream_constant(1'b0, OFFSET);

    // Copy length: a boundary in the first cycle after the copy is not skipped
    restart_frames();
    set_control(SWAP_REQUEST);
    place_marker(30, swap_edge);
    wait_edge(swap_edge + DECISION_DELAY + 40);
    read_expect(CONTROL_ADDRESS, 32'h0, 32'h100, OKAY, "copy length: SWAP_REQUEST after the swap");
    check_frame_registers("copy length: during the copy");
    set_control(TABLE_ADAPT);
    schedule_marker(swap_edge + SWEEP_CYCLES + 1);
    wait_edge(swap_edge + SWEEP_CYCLES + 1 + DECISION_DELAY + 30);
    check_frame_registers("copy length: boundary in the first cycle after the copy");
    check(model_skipped == 0 && ch_edge <= model_sweep_last, "bench: copy length: the boundary was not modelled as a clear-only sweep");
    set_control(32'h0);
    wait_edge(model_sweep_last + 20);

    // Host load of every row of the shadow table
    foreach (host[row])
      host[row] = random32();
    host[0][15:0] = 16'(HOST_CORRECTION * 64);
    for (int row = 0; row < 512; row++)
      write_expect(TABLE_BASE + 16'(4 * row), host[row], OKAY, $sformatf("host load: row %0d", row));
    restart_frames();
    set_control(CORRECTION | SWAP_REQUEST);
    place_marker(30, swap_edge);
    correction_new = HOST_CORRECTION;
    correction_from = swap_edge + FIRST_ACCUMULATED;
    wait_edge(swap_edge + DECISION_DELAY + 40);
    check_frame_registers("host load: copy after the swap");
    read_expect(CONTROL_ADDRESS, 32'h8, 32'h10F, OKAY, "host load: CONTROL after the swap");

    // Busy window: table accesses refused, and a boundary in its last cycle skipped
    for (int i = 0; i < 3; i++) begin
      write_expect(TABLE_BASE + 16'(4 * refused), ~host[refused], SLVERR, $sformatf("host load: write %0d during the copy", i));
      read_expect(TABLE_BASE + 16'(4 * refused), 32'h0, 32'hFFFF_FFFF, SLVERR, $sformatf("host load: read %0d during the copy", i));
      wait_cycles(random_range(50, 150));
    end
    set_control(CORRECTION | TABLE_ADAPT);
    if (ch_edge + 20 >= swap_edge + SWEEP_CYCLES)
      fail("bench: host load: too late for a marker in the last cycle of the copy");
    schedule_marker(swap_edge + SWEEP_CYCLES);
    wait_edge(swap_edge + SWEEP_CYCLES + DECISION_DELAY + 30);
    check_frame_registers("host load: boundary in the last cycle of the copy");
    check(model_skipped == 1, "bench: host load: the boundary in the copy was not modelled as skipped");

    // Every row of the new shadow holds the host's word
    set_control(CORRECTION);
    for (int row = 0; row < 512; row++)
      read_expect(TABLE_BASE + 16'(4 * row), host[row], 32'hFFFF_FFFF, OKAY, $sformatf("host load: row %0d of the copy", row));

    // Adaptive swaps from the load. Only row 0 is hit, so every other row keeps the host's word.
    rows.push_back(511);
    for (int i = 1; i < CHECKED; i++)
      rows.push_back(random_range(1, 510));
    word[0] = int'(signed'(host[0][15:0]));
    word[1] = word[0];
    table_step = 2;
    restart_frames();
    set_control(CORRECTION | TABLE_ADAPT);
    place_marker(40, boundary[1]);
    for (int k = 2; k <= 5; k++)
      boundary[k] = boundary[k - 1] + FRAME_LENGTH;
    for (int k = 1; k <= 4; k++) begin
      bit    table_used = model_active;
      string what = $sformatf("host load: adaptive boundary %0d", k);
      wait_edge(boundary[k] - 1);
      if (k >= 2) begin
        int sum = 0;
        int hits = 0;
        for (int e = boundary[k - 1] + FIRST_ACCUMULATED; e < boundary[k]; e++) begin
          if (!record[ring(e)].model_known)
            fail($sformatf("bench: %s: sample %0d has no model value", what, e));
          sum += int'(signed'(record[ring(e)].err));
          hits++;
        end
        word[table_used] = saturate(word[table_used] + table_delta(sum, hits, table_step), 16);
        correction_old = correction_of(word[table_used]);
        correction_new = correction_of(word[!table_used]);
        correction_from = boundary[k] + FIRST_ACCUMULATED;
      end
      wait_edge(boundary[k] + DECISION_DELAY + SWEEP_CYCLES + 20);
      check_frame_registers(what);
      check((model_active != table_used) == (k >= 2), $sformatf("bench: %s: swap not as planned", what));
      if (k >= 2)
        read_expect(TABLE_BASE, {16'h0, 16'(word[table_used])}, 32'hFFFF_FFFF, OKAY,
                    $sformatf("%s: row 0 of table %0d, updated from the host's correction", what, table_used));
      else
        read_expect(TABLE_BASE, host[0], 32'hFFFF_FFFF, OKAY, $sformatf("%s: row 0 after the clear-only sweep", what));
      foreach (rows[i])
        read_expect(TABLE_BASE + 16'(4 * rows[i]), host[rows[i]], 32'hFFFF_FFFF, OKAY,
                    $sformatf("%s: row %0d of table %0d", what, rows[i], !model_active));
    end
    $display("host load: row 0 corrections %0d in table 0 and %0d in table 1 after four boundaries",
             correction_of(word[0]), correction_of(word[1]));
    set_control(CORRECTION);
  endtask

  // CASES
  // A comma-separated list of case folders, each played from its own reset before the test itself.
  task automatic play_cases(input string list, input bit print_figures);
    string name = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (name != "")
          play_case(name, print_figures && name == "workload");
        name = "";
      end else begin
        name = {name, string'(list[i])};
      end
    end
  endtask

  // MAIN
  initial begin
    read_options();
    #2;
    $display("test %s, seed %0d, clk_ch period %0.3f ns", test_name, seed, ch_period);
    if (case_name != "")
      play_cases(case_name, 1'b1);
    case (test_name)
      "workload":      ;
      "cases":         ;
      "resets":        test_resets();
      "resets_bridge": test_resets_bridge();
      "resets_fifo":   test_resets_fifo();
      "frames":        test_frames();
      "collisions":    test_collisions();
      "testmode":      test_testmode();
      "fixed_reference": test_fixed_reference();
      "freeze":        test_freeze();
      "memory_test":   test_memory();
      "host_load":     test_host_load();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(LATENCY + 10);
    $display("%0d AXI accesses, the longest took %0d clk_axi cycles", axi_accesses, axi_max_cycles);
    finish_run();
  end

endmodule
