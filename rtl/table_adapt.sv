// Pattern error accumulation, frame boundaries, table sweeps and copies, and host access to the macros.
module table_adapt (
  input  logic        clk,
  input  logic        rst_n,

  // CONTROL AND STATUS
  input  logic        adapt_enable,
  input  logic [2:0]  table_step,
  input  logic        swap_request,
  output logic        swap_pending,
  output logic        init_done,
  output logic        active_table,
  output logic        sweep_busy,
  output logic        copy_busy,
  output logic        table_busy,      // busy, or a sweep or copy starts in this cycle
  output logic [31:0] frame_count,
  output logic [15:0] skipped_frames,

  // DECISION RECORD
  input  logic        decision_gate,
  input  logic        decision_frame,
  input  logic [8:0]  decision_index,
  input  logic [10:0] decision_error,
  output logic        frame_start,
  output logic        sample_odd,

  // MEMORY TEST
  input  logic        memory_test,
  input  logic        memory_test_end,  // the write that clears ENABLE is taken in this cycle

  // HOST ACCESS
  // A shadow table access, or a memory test access when host_test is 1.
  input  logic        host_request,
  input  logic        host_write,
  input  logic        host_test,
  input  logic        host_r_port,
  input  logic [1:0]  host_macro,
  input  logic [8:0]  host_row,
  input  logic [31:0] host_wdata,
  output logic        host_done,
  output logic        host_error,
  output logic [31:0] host_rdata,

  // TEST READS OF THE TABLES' R PORTS
  output logic        test_table_read_0,
  output logic        test_table_read_1,
  input  logic [31:0] table_word,

  // CORRECTION TABLES, RW PORTS
  output logic        corr_rw_enable_0,
  output logic        corr_rw_enable_1,
  output logic        corr_rw_write,
  output logic [8:0]  corr_rw_address,
  output logic [31:0] corr_rw_wdata,
  input  logic [31:0] corr_rw_rdata_0,
  input  logic [31:0] corr_rw_rdata_1,

  // ERROR ACCUMULATORS
  output logic        acc_r_enable_0,
  output logic        acc_r_enable_1,
  output logic [8:0]  acc_r_address_0,
  output logic [8:0]  acc_r_address_1,
  input  logic [31:0] acc_r_rdata_0,
  input  logic [31:0] acc_r_rdata_1,
  output logic        acc_rw_enable_0,
  output logic        acc_rw_enable_1,
  output logic [8:0]  acc_rw_address_0,
  output logic [8:0]  acc_rw_address_1,
  output logic        acc_rw_write_0,
  output logic        acc_rw_write_1,
  output logic [31:0] acc_rw_wdata_0,
  output logic [31:0] acc_rw_wdata_1,
  input  logic [31:0] acc_rw_rdata_0,
  input  logic [31:0] acc_rw_rdata_1
);

  localparam int FRAME_LENGTH = 1932;
  localparam int SWEEP_CYCLES = 1040;
  localparam int INIT_CYCLES  = 520;
  localparam int FIRST_ACCUMULATED = 41;

  // FRAME COUNTER
  logic [10:0] frame_position;  // position of the previous record
  logic        frame_end;       // previous record was the last of its frame
  logic [10:0] position_next;
  logic        settled;         // next record lies at position 41 or later

  assign frame_start   = decision_frame | frame_end;
  assign sample_odd    = ~frame_start & ~frame_position[0];
  assign position_next = frame_start ? 11'd0 : frame_position + 11'd1;

  // The position resets to all ones, so the first record after reset is number 0 without a boundary.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_position <= '1;
      frame_end      <= 1'b0;
      settled        <= 1'b0;
    end else begin
      frame_position <= position_next;
      frame_end      <= position_next == 11'(FRAME_LENGTH - 1);
      settled        <= position_next >= 11'(FIRST_ACCUMULATED - 1);
    end
  end

  // BOUNDARIES
  logic       busy;
  logic       boundary;            // a boundary outside memory test
  logic       swap_wanted;
  logic       host_swap;
  logic       skip_frame;
  logic       switch_accumulators;
  logic       start_update;
  logic       start_copy;
  logic       active_next;
  logic       collecting;          // accumulator of the current frame
  logic [1:0] dirty;               // may hold sums other than those of one whole frame under one table

  assign busy                = sweep_busy | copy_busy | ~init_done;
  assign boundary            = frame_start & ~memory_test;
  assign swap_wanted         = swap_pending | swap_request;
  assign skip_frame          = boundary & adapt_enable & busy;
  assign switch_accumulators = boundary & adapt_enable & ~busy;
  assign start_update        = switch_accumulators & ~dirty[collecting];
  assign active_next         = active_table ^ (host_swap | start_update);
  assign start_copy          = host_swap | memory_test_end;
  assign table_busy          = busy | switch_accumulators | host_swap;

  // A host swap waits for the end of a running sweep, because the table under update must never become
  // the one that the loop reads.
  assign host_swap = boundary & ~adapt_enable & ~busy & swap_wanted;

  // Accumulator 0 collects the frame in progress at reset, which did not start at a boundary.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_table   <= 1'b0;
      swap_pending   <= 1'b0;
      collecting     <= 1'b0;
      dirty          <= 2'b01;
      frame_count    <= '0;
      skipped_frames <= '0;
    end else begin
      active_table <= active_next;
      swap_pending <= swap_wanted & ~host_swap;
      if (switch_accumulators)
        collecting <= ~collecting;
      if (memory_test_end)
        dirty <= 2'b11;
      else if (frame_start)
        dirty[collecting] <= ~switch_accumulators;
      if (frame_start)
        frame_count <= frame_count + 32'd1;
      if (skip_frame)
        skipped_frames <= skipped_frames + 16'd1;
    end
  end

  // INIT SWEEP
  logic [9:0] init_count;
  logic       init_write;  // row init_count of every macro is written in the next cycle

  assign init_write = ~init_done & ~init_count[9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_count <= '0;
      init_done  <= 1'b0;
    end else if (!init_done) begin
      init_count <= init_count + 10'd1;
      init_done  <= init_count == 10'(INIT_CYCLES - 1);
    end
  end

  // SWEEP AND COPY SCHEDULE
  // In sweep cycle k (0 at the first busy cycle), row r has its accumulator read registered at k = 3 + 2r,
  // its table read at k = 4 + 2r, and both writes at k = 7 + 2r. Table reads and writes alternate on
  // the RW ports. The first read comes after the last accumulation write of the finished frame has landed.
  // A copy reads the active table where an update sweep reads the shadow, and writes every row.
  logic [10:0] sweep_count;
  logic        sweep_update;  // update sweep, else clear-only
  logic        run_busy;
  logic        run_last;
  logic [9:0]  sweep_half;
  logic        read_window;
  logic        write_window;
  logic        acc_sweep_read;
  logic        table_sweep_read;
  logic        sweep_write;
  logic        copy_read;
  logic        copy_write;
  logic [8:0]  sweep_read_row;
  logic [8:0]  sweep_write_row;

  assign run_busy         = sweep_busy | copy_busy;
  assign run_last         = sweep_count == 11'(SWEEP_CYCLES - 1);
  assign sweep_half       = sweep_count[10:1];
  assign read_window      = run_busy & sweep_half >= 10'd1 & sweep_half <= 10'd512;
  assign write_window     = run_busy & sweep_half >= 10'd3 & sweep_half <= 10'd514;
  assign acc_sweep_read   = read_window & sweep_busy & sweep_update & ~sweep_count[0];
  assign table_sweep_read = read_window & sweep_busy & sweep_update & sweep_count[0];
  assign sweep_write      = write_window & sweep_busy & ~sweep_count[0];
  assign copy_read        = read_window & copy_busy & sweep_count[0];
  assign copy_write       = write_window & copy_busy & ~sweep_count[0];
  assign sweep_read_row   = sweep_half[8:0] - 9'd1;
  assign sweep_write_row  = sweep_half[8:0] - 9'd3;

  // A boundary that starts one never meets the end of memory test, so at most one starts at a time.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_busy   <= 1'b0;
      copy_busy    <= 1'b0;
      sweep_count  <= '0;
      sweep_update <= 1'b0;
    end else begin
      if (switch_accumulators | start_copy) begin
        sweep_busy  <= switch_accumulators;
        copy_busy   <= start_copy;
        sweep_count <= '0;
      end else if (run_busy) begin
        sweep_busy  <= sweep_busy & ~run_last;
        copy_busy   <= copy_busy & ~run_last;
        sweep_count <= sweep_count + 11'd1;
      end
      if (switch_accumulators)
        sweep_update <= ~dirty[collecting];
    end
  end

  // ROW UPDATE
  // Nothing switches during a sweep, so the finished accumulator is the one not collecting and the
  // table under update is the shadow. The table word comes from the wrapper's read register.
  logic [31:0]        sweep_acc_word;
  logic [15:0]        sweep_table_word;
  logic [31:0]        copy_word;
  logic               acc_select;
  logic [11:0]        hits;
  logic [3:0]         hits_log2;
  logic [2:0]         step;
  logic [4:0]         shift;
  logic signed [25:0] scaled_sum;
  logic signed [25:0] delta;
  logic               row_hit;
  logic [26:0]        word_sum;
  logic [15:0]        updated_word;

  assign hits       = sweep_acc_word[31:20];
  assign step       = (table_step == 3'd0) ? 3'd1 : table_step;
  assign shift      = 5'(hits_log2) + 5'(step);
  assign scaled_sum = {sweep_acc_word[19:0], 6'd0};

  always_comb begin
    hits_log2 = '0;
    for (int b = 1; b < 12; b++) begin
      if (hits[b])
        hits_log2 = 4'(b);
    end
  end

  // The same register takes the host's test reads of the accumulators' R ports.
  assign acc_select = memory_test ? host_macro[0] : ~collecting;

  always_ff @(posedge clk) begin
    sweep_acc_word <= acc_select ? acc_r_rdata_1 : acc_r_rdata_0;
    delta          <= scaled_sum >>> shift;
    row_hit        <= hits != 12'd0;
  end

  assign sweep_table_word = active_table ? corr_rw_rdata_0[15:0] : corr_rw_rdata_1[15:0];
  assign copy_word        = active_table ? corr_rw_rdata_1 : corr_rw_rdata_0;

  assign word_sum = 27'(signed'(sweep_table_word)) + 27'(delta);

  assign updated_word = (word_sum[26:15] == {12{word_sum[26]}}) ? word_sum[15:0]
                                                                : {word_sum[26], {15{~word_sum[26]}}};

  // ACCUMULATION PIPELINE
  // A record is read in the read stage, its data arrives in the add stage, and the result is written
  // one cycle later. Reads can miss the three results before them, including one that the macro writes
  // at the falling edge where the read is taken, so those are forwarded.
  logic accumulate;
  logic accumulate_target;

  // Records at positions 0 to 40 were corrected from the previous frame's table and are left out.
  assign accumulate        = adapt_enable & init_done & ~memory_test & decision_gate & settled & ~frame_start;
  assign accumulate_target = collecting ^ switch_accumulators;

  logic        read_valid;
  logic        read_target;
  logic [8:0]  read_row;
  logic [10:0] read_error;
  logic        wait_valid;
  logic        wait_target;
  logic [8:0]  wait_row;
  logic [10:0] wait_error;
  logic        add_valid;
  logic        add_target;
  logic [8:0]  add_row;
  logic [10:0] add_error;
  logic [31:0] add_word;
  logic        forward_1;
  logic        forward_2;
  logic        forward_3;
  logic        result_valid_1;
  logic        result_target_1;
  logic [8:0]  result_row_1;
  logic [31:0] result_word_1;
  logic        result_valid_2;
  logic        result_target_2;
  logic [8:0]  result_row_2;
  logic [31:0] result_word_2;
  logic [31:0] result_word_3;

  // saturating add
  logic [31:0] base_word;
  logic [20:0] sum_wide;
  logic [19:0] sum_next;
  logic [11:0] count_next;
  logic [31:0] word_next;

  always_comb begin
    if (forward_1)
      base_word = result_word_1;
    else if (forward_2)
      base_word = result_word_2;
    else if (forward_3)
      base_word = result_word_3;
    else
      base_word = add_word;
  end

  assign sum_wide = 21'(signed'(base_word[19:0])) + 21'(signed'(add_error));

  assign sum_next = (sum_wide[20] == sum_wide[19]) ? sum_wide[19:0]
                                                   : {sum_wide[20], {19{~sum_wide[20]}}};

  // The hit count can pass 4,095 when TABLE_ADAPT falls only at boundaries, which switch nothing.
  assign count_next = (&base_word[31:20]) ? base_word[31:20] : base_word[31:20] + 12'd1;
  assign word_next  = {count_next, sum_next};

  // forwarding matches, one cycle ahead
  logic match_1;
  logic match_2;
  logic match_3;

  assign match_1 = add_valid & add_target == wait_target & add_row == wait_row;
  assign match_2 = result_valid_1 & result_target_1 == wait_target & result_row_1 == wait_row;
  assign match_3 = result_valid_2 & result_target_2 == wait_target & result_row_2 == wait_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid     <= 1'b0;
      wait_valid     <= 1'b0;
      add_valid      <= 1'b0;
      result_valid_1 <= 1'b0;
      result_valid_2 <= 1'b0;
    end else begin
      read_valid     <= accumulate;
      wait_valid     <= read_valid;
      add_valid      <= wait_valid;
      result_valid_1 <= add_valid;
      result_valid_2 <= result_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    read_target     <= accumulate_target;
    read_row        <= decision_index;
    read_error      <= decision_error;
    wait_target     <= read_target;
    wait_row        <= read_row;
    wait_error      <= read_error;
    add_target      <= wait_target;
    add_row         <= wait_row;
    add_error       <= wait_error;
    add_word        <= wait_target ? acc_r_rdata_1 : acc_r_rdata_0;
    forward_1       <= match_1;
    forward_2       <= match_2;
    forward_3       <= match_3;
    result_target_1 <= add_target;
    result_row_1    <= add_row;
    result_word_1   <= word_next;
    result_target_2 <= result_target_1;
    result_row_2    <= result_row_1;
    result_word_2   <= result_word_1;
    result_word_3   <= result_word_2;
  end

  // HOST ACCESS
  // A request that the channel registers take in cycle R arrives here in R+1 and makes its port request
  // in R+2, where every refusal and the shadow select are taken. The shadow is the table that is shadow
  // from the next cycle on, so an access is ordered after a boundary in its port request cycle and never
  // reaches a table that has just become active. The answer is read in R+4 from the port's read register.
  logic       host_port;           // cycle R+2
  logic       host_port_answer;    // cycle R+3
  logic       host_reject;
  logic       host_go;
  logic [1:0] host_corr_rw;        // port requests of this access, by macro
  logic [1:0] host_corr_r;
  logic [1:0] host_acc_rw;
  logic [1:0] host_acc_r;
  logic       host_failed;
  logic [5:0] read_select;         // table RW 0 and 1, accumulator RW 0 and 1, table R, accumulator R
  logic [5:0] read_select_wait;
  logic [5:0] answer_select;

  assign host_reject = host_test ? ~memory_test
                                 : busy | memory_test | host_swap | host_write & adapt_enable;
  assign host_go     = host_port & ~host_reject;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      host_corr_rw[i] = host_go & (host_test ? ~host_r_port & (host_macro == 2'(i)) : active_next != 1'(i));
      host_corr_r[i]  = host_go & host_test & host_r_port & (host_macro == 2'(i));
      host_acc_rw[i]  = host_go & host_test & ~host_r_port & (host_macro == 2'(2 + i));
      host_acc_r[i]   = host_go & host_test & host_r_port & (host_macro == 2'(2 + i));
    end
  end

  assign read_select = {|host_acc_r, |host_corr_r, host_acc_rw & {2{~host_write}}, host_corr_rw & {2{~host_write}}};

  assign test_table_read_0 = host_corr_r[0];
  assign test_table_read_1 = host_corr_r[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_port        <= 1'b0;
      host_port_answer <= 1'b0;
      host_done        <= 1'b0;
      host_error       <= 1'b0;
    end else begin
      host_port        <= host_request;
      host_port_answer <= host_port;
      host_done        <= host_port_answer;
      if (host_port_answer)
        host_error <= host_failed;
    end
  end

  always_ff @(posedge clk) begin
    host_failed      <= host_reject;
    read_select_wait <= read_select;
    answer_select    <= read_select_wait;
  end

  // A write or a refused access answers 0.
  always_comb begin
    host_rdata = '0;
    if (answer_select[0])
      host_rdata = corr_rw_rdata_0;
    if (answer_select[1])
      host_rdata = corr_rw_rdata_1;
    if (answer_select[2])
      host_rdata = acc_rw_rdata_0;
    if (answer_select[3])
      host_rdata = acc_rw_rdata_1;
    if (answer_select[4])
      host_rdata = table_word;
    if (answer_select[5])
      host_rdata = sweep_acc_word;
  end

  // CORRECTION TABLE PORTS
  // Init, sweep and copy requests are registered. Host requests are formed in their own cycle and
  // take the address and data that were registered for them, since nothing else uses a port then.
  logic [1:0] corr_enable;
  logic       corr_write;
  logic       table_run_read;

  assign table_run_read   = table_sweep_read | copy_read;
  assign corr_rw_enable_0 = corr_enable[0] | host_corr_rw[0];
  assign corr_rw_enable_1 = corr_enable[1] | host_corr_rw[1];
  assign corr_rw_write    = corr_write | (host_go & host_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_enable <= '0;
      corr_write  <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        corr_enable[i] <= init_write
                          | (active_table != 1'(i)) & (table_sweep_read | sweep_write & sweep_update & row_hit)
                          | (active_table == 1'(i)) & copy_read
                          | (active_table != 1'(i)) & copy_write;
      end
      corr_write <= init_write | sweep_write | copy_write;
    end
  end

  always_ff @(posedge clk) begin
    if (init_write)
      corr_rw_address <= init_count[8:0];
    else if (sweep_write | copy_write)
      corr_rw_address <= sweep_write_row;
    else if (host_request & ~table_run_read)
      corr_rw_address <= host_row;
    else
      corr_rw_address <= sweep_read_row;

    if (init_write)
      corr_rw_wdata <= '0;
    else if (copy_write)
      corr_rw_wdata <= copy_word;
    else if (host_request & ~sweep_write)
      corr_rw_wdata <= host_wdata;
    else
      corr_rw_wdata <= {16'd0, updated_word};
  end

  // ACCUMULATOR PORTS
  // In memory test only the host uses them, once the writes in flight when it began have landed.
  logic [1:0]       acc_read_enable;
  logic [1:0][8:0]  acc_read_address;
  logic [1:0]       acc_write_enable;
  logic [1:0][8:0]  acc_write_address;
  logic [1:0][31:0] acc_write_data;

  assign acc_r_enable_0   = acc_read_enable[0] | host_acc_r[0];
  assign acc_r_enable_1   = acc_read_enable[1] | host_acc_r[1];
  assign acc_r_address_0  = acc_read_address[0];
  assign acc_r_address_1  = acc_read_address[1];
  assign acc_rw_enable_0  = acc_write_enable[0] | host_acc_rw[0];
  assign acc_rw_enable_1  = acc_write_enable[1] | host_acc_rw[1];
  assign acc_rw_write_0   = ~host_acc_rw[0] | host_write;
  assign acc_rw_write_1   = ~host_acc_rw[1] | host_write;
  assign acc_rw_address_0 = acc_write_address[0];
  assign acc_rw_address_1 = acc_write_address[1];
  assign acc_rw_wdata_0   = acc_write_data[0];
  assign acc_rw_wdata_1   = acc_write_data[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_read_enable  <= '0;
      acc_write_enable <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        acc_read_enable[i]  <= accumulate & (accumulate_target == 1'(i))
                               | acc_sweep_read & (collecting != 1'(i));
        acc_write_enable[i] <= init_write
                               | add_valid & (add_target == 1'(i))
                               | sweep_write & (collecting != 1'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (memory_test)
        acc_read_address[i] <= host_row;
      else if (accumulate_target == 1'(i))
        acc_read_address[i] <= decision_index;
      else
        acc_read_address[i] <= sweep_read_row;

      if (init_write)
        acc_write_address[i] <= init_count[8:0];
      else if (add_valid & (add_target == 1'(i)))
        acc_write_address[i] <= add_row;
      else if (memory_test)
        acc_write_address[i] <= host_row;
      else
        acc_write_address[i] <= sweep_write_row;

      if (add_valid & (add_target == 1'(i)))
        acc_write_data[i] <= word_next;
      else if (memory_test)
        acc_write_data[i] <= host_wdata;
      else
        acc_write_data[i] <= '0;
    end
  end

endmodule
