// Channel control registers, coefficient and level access, and host access to the tables and macros.
module channel_registers #(
  parameter int LINEAR_TAPS = 15
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // ACCESS FROM THE BRIDGE
  input  logic                      request,
  input  logic                      write,
  input  logic [9:0]                word,      // address bits 11:2
  input  logic [31:0]               wdata,
  output logic                      done,
  output logic                      error,
  output logic [31:0]               rdata,

  // CONTROL
  output logic                      eq_adapt_enable,
  output logic                      level_adapt_enable,
  output logic                      table_adapt_enable,
  output logic                      correction_enable,
  output logic                      swap_request,
  output logic [7:0]                trim_offset,
  output logic [7:0]                trim_gain,
  output logic [2:0]                eq_step,
  output logic [2:0]                level_step,
  output logic [2:0]                table_step,

  // COEFFICIENTS AND LEVELS
  output logic                      linear_write,
  output logic                      quad_write,
  output logic                      level_write,
  output logic [4:0]                coef_index,
  output logic [9:0]                coef_wdata,
  input  logic [LINEAR_TAPS*10-1:0] linear_coef,
  input  logic [6*8-1:0]            quad_coef,
  input  logic [16*10-1:0]          branch_levels,

  // SHADOW TABLE AND MEMORY TEST ACCESS
  output logic                      table_request,
  output logic                      table_write,
  output logic                      table_test,       // memory test access, else shadow table
  output logic                      table_r_port,
  output logic [1:0]                table_macro,
  output logic [8:0]                table_row,
  output logic [31:0]               table_wdata,
  input  logic                      table_done,
  input  logic                      table_error,
  input  logic [31:0]               table_rdata,

  // MEMORY TEST
  output logic                      memory_test,
  output logic                      memory_test_end,  // ENABLE is cleared at the end of this cycle

  // STATUS
  input  logic                      init_done,
  input  logic                      active_table,
  input  logic                      sweep_busy,
  input  logic                      copy_busy,
  input  logic                      table_busy,
  input  logic                      swap_pending,
  input  logic [31:0]               frame_count,
  input  logic [15:0]               skipped_frames
);

  // DECODE
  logic region_control;
  logic region_coef;
  logic region_table;
  logic select_control;
  logic select_status;
  logic select_trim;
  logic select_step;
  logic select_frame_count;
  logic select_skipped;
  logic select_memory_test;
  logic select_memory_address;
  logic select_memory_rw;
  logic select_memory_r;
  logic select_linear;
  logic select_quad;
  logic select_level;
  logic mapped;
  logic table_path;
  logic write_blocked;
  logic register_error;
  logic register_write;
  logic [1:0] memory_macro;  // MEMORY_ADDRESS
  logic [8:0] memory_row;

  assign region_control = word[9:6] == 4'h1;
  assign region_coef    = word[9:6] == 4'h2;
  assign region_table   = word[9];

  assign select_control        = region_control & (word[5:0] == 6'd0);
  assign select_status         = region_control & (word[5:0] == 6'd1);
  assign select_trim           = region_control & (word[5:0] == 6'd2);
  assign select_step           = region_control & (word[5:0] == 6'd3);
  assign select_frame_count    = region_control & (word[5:0] == 6'd4);
  assign select_skipped        = region_control & (word[5:0] == 6'd5);
  assign select_memory_test    = region_control & (word[5:0] == 6'd6);
  assign select_memory_address = region_control & (word[5:0] == 6'd7);
  assign select_memory_rw      = region_control & (word[5:0] == 6'd8);
  assign select_memory_r       = region_control & (word[5:0] == 6'd9);
  assign select_linear         = region_coef & ~word[5] & (32'(word[4:0]) < LINEAR_TAPS);
  assign select_quad           = region_coef & (word[5:4] == 2'b10) & (word[3:0] < 4'd6);
  assign select_level          = region_coef & (word[5:4] == 2'b11);

  assign mapped = select_control | select_status | select_trim | select_step | select_frame_count
                | select_skipped | select_memory_test | select_memory_address | select_memory_rw
                | select_memory_r | select_linear | select_quad | select_level;

  // Table and test accesses run in table_adapt. A write of MEMORY_R_DATA is a read-only register write.
  assign table_path = region_table | select_memory_rw | (select_memory_r & ~write);

  // ENABLE is not set while a sweep, copy or init sweep runs or starts in this cycle.
  assign write_blocked  = write & (((select_linear | select_quad) & eq_adapt_enable)
                                 | (select_level & level_adapt_enable)
                                 | (select_memory_test & wdata[0] & table_busy));
  assign register_error = ~mapped | write_blocked;
  assign register_write = request & ~table_path & write & ~register_error;

  assign memory_test_end = register_write & select_memory_test & ~wdata[0] & memory_test;

  // COEFFICIENT READ
  logic [32*10-1:0] linear_padded;
  logic [8*8-1:0]   quad_padded;
  logic [9:0]       coefficient;

  assign linear_padded = {{(32 - LINEAR_TAPS) * 10{1'b0}}, linear_coef};
  assign quad_padded   = {16'h0, quad_coef};

  always_comb begin
    if (!word[5]) begin
      coefficient = linear_padded[10 * word[4:0] +: 10];
    end else if (!word[4]) begin
      coefficient = {{2{quad_padded[8 * word[2:0] + 7]}}, quad_padded[8 * word[2:0] +: 8]};
    end else begin
      coefficient = branch_levels[10 * word[3:0] +: 10];
    end
  end

  // REGISTER READ
  logic [31:0] register_value;

  always_comb begin
    register_value = 32'h0;
    if (region_coef) begin
      register_value = {{22{coefficient[9]}}, coefficient};
    end else begin
      case (word[2:0])
        3'd0: register_value = {23'h0, swap_pending, 4'h0, correction_enable, table_adapt_enable,
                                level_adapt_enable, eq_adapt_enable};
        3'd1: register_value = {28'h0, copy_busy, sweep_busy, active_table, init_done};
        3'd2: register_value = {16'h0, trim_gain, trim_offset};
        3'd3: register_value = {21'h0, table_step, 1'b0, level_step, 1'b0, eq_step};
        3'd4: register_value = frame_count;
        3'd5: register_value = {16'h0, skipped_frames};
        3'd6: register_value = {31'h0, memory_test};
        3'd7: register_value = {14'h0, memory_macro, 7'h0, memory_row};
        default: register_value = 32'h0;
      endcase
    end
  end

  // RESPONSE
  // error resets to 1, so an access answered before init_done reads as SLVERR.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done          <= 1'b0;
      error         <= 1'b1;
      table_request <= 1'b0;
    end else begin
      done          <= (request & ~table_path) | table_done;
      table_request <= request & table_path;
      if (request & ~table_path) begin
        error <= register_error;
      end else if (table_done) begin
        error <= table_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request & ~table_path) begin
      rdata <= register_value;
    end else if (table_done) begin
      rdata <= table_rdata;
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_adapt_enable    <= 1'b0;
      level_adapt_enable <= 1'b0;
      table_adapt_enable <= 1'b0;
      correction_enable  <= 1'b0;
      swap_request       <= 1'b0;
      trim_offset        <= 8'h00;
      trim_gain          <= 8'h40;
      eq_step            <= 3'd0;
      level_step         <= 3'd0;
      table_step         <= 3'd2;
      linear_write       <= 1'b0;
      quad_write         <= 1'b0;
      level_write        <= 1'b0;
      memory_test        <= 1'b0;
      memory_macro       <= 2'd0;
      memory_row         <= 9'd0;
    end else begin
      swap_request <= register_write & select_control & wdata[8];
      linear_write <= register_write & select_linear;
      quad_write   <= register_write & select_quad;
      level_write  <= register_write & select_level;
      if (register_write & select_control) begin
        eq_adapt_enable    <= wdata[0];
        level_adapt_enable <= wdata[1];
        table_adapt_enable <= wdata[2];
        correction_enable  <= wdata[3];
      end
      if (register_write & select_trim) begin
        trim_offset <= wdata[7:0];
        trim_gain   <= wdata[15:8];
      end
      if (register_write & select_step) begin
        eq_step    <= wdata[2:0];
        level_step <= wdata[6:4];
        table_step <= wdata[10:8];
      end
      if (register_write & select_memory_test) begin
        memory_test <= wdata[0];
      end
      if (register_write & select_memory_address) begin
        memory_macro <= wdata[17:16];
        memory_row   <= wdata[8:0];
      end
    end
  end

  // The bridge holds word and wdata from the request until the answer, so
  // they stay valid with the write pulses and the table request.
  assign coef_index  = word[4:0];
  assign coef_wdata  = wdata[9:0];
  assign table_write  = write;
  assign table_test   = ~region_table;
  assign table_r_port = word[0];
  assign table_macro  = memory_macro;
  assign table_row    = region_table ? word[8:0] : memory_row;
  assign table_wdata  = wdata;

endmodule
