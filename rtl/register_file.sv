// System registers, interrupt logic and the control toggles to the clk_sys units.
module register_file (
  input  logic        clk,
  input  logic        rst_n,

  // ACCESS
  input  logic        request,
  input  logic        write,
  input  logic [5:0]  word,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  output logic        error,

  // STATUS
  input  logic        channel_ready,
  input  logic        capture_busy,
  input  logic        capture_done,
  input  logic        histogram_armed,
  input  logic        histogram_frozen,

  // CONTROL TOGGLES
  output logic        capture_start_toggle,
  output logic        histogram_arm_toggle,
  output logic        histogram_release_toggle,

  // MEMORY TEST
  output logic        memory_test,
  output logic [1:0]  memory_macro,
  output logic [8:0]  memory_row,

  output logic        irq
);

  localparam logic [31:0] BLOCK_ID = 32'h4544_0001;

  localparam logic [5:0] WORD_ID                = 6'd0;
  localparam logic [5:0] WORD_IRQ_STATUS        = 6'd1;
  localparam logic [5:0] WORD_IRQ_ENABLE        = 6'd2;
  localparam logic [5:0] WORD_CAPTURE_CONTROL   = 6'd3;
  localparam logic [5:0] WORD_HISTOGRAM_CONTROL = 6'd4;
  localparam logic [5:0] WORD_CHANNEL_STATUS    = 6'd5;
  localparam logic [5:0] WORD_MEMORY_TEST       = 6'd6;
  localparam logic [5:0] WORD_MEMORY_ADDRESS    = 6'd7;

  logic [1:0] irq_status;
  logic [1:0] irq_enable;
  logic [1:0] irq_set;
  logic [1:0] irq_clear;
  logic       capture_done_seen;
  logic       histogram_frozen_seen;
  logic       write_strobe;

  // START is refused in memory test, and ENABLE while a capture runs.
  assign error        = (word > WORD_MEMORY_ADDRESS)
                      | write & wdata[0] & (word == WORD_CAPTURE_CONTROL) & memory_test
                      | write & wdata[0] & (word == WORD_MEMORY_TEST) & capture_busy;
  assign write_strobe = request & write & ~error;

  // READ MUX
  always_comb begin
    case (word)
      WORD_ID:                rdata = BLOCK_ID;
      WORD_IRQ_STATUS:        rdata = {30'h0, irq_status};
      WORD_IRQ_ENABLE:        rdata = {30'h0, irq_enable};
      WORD_CAPTURE_CONTROL:   rdata = {29'h0, capture_done, capture_busy, 1'b0};
      WORD_HISTOGRAM_CONTROL: rdata = {29'h0, 1'b0, histogram_frozen, histogram_armed};
      WORD_CHANNEL_STATUS:    rdata = {31'h0, channel_ready};
      WORD_MEMORY_TEST:       rdata = {31'h0, memory_test};
      WORD_MEMORY_ADDRESS:    rdata = {14'h0, memory_macro, 7'h0, memory_row};
      default:                rdata = 32'h0;
    endcase
  end

  // INTERRUPTS
  // A new event wins over a clear written in the same cycle.
  assign irq_set[0] = capture_done & ~capture_done_seen;
  assign irq_set[1] = histogram_frozen & ~histogram_frozen_seen;
  assign irq_clear  = (write_strobe && word == WORD_IRQ_STATUS) ? wdata[1:0] : 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_done_seen     <= 1'b0;
      histogram_frozen_seen <= 1'b0;
      irq_status            <= 2'b00;
      irq_enable            <= 2'b00;
      irq                   <= 1'b0;
    end else begin
      capture_done_seen     <= capture_done;
      histogram_frozen_seen <= histogram_frozen;
      irq_status            <= (irq_status & ~irq_clear) | irq_set;
      if (write_strobe && word == WORD_IRQ_ENABLE) begin
        irq_enable <= wdata[1:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // CONTROL TOGGLES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_start_toggle     <= 1'b0;
      histogram_arm_toggle     <= 1'b0;
      histogram_release_toggle <= 1'b0;
    end else begin
      if (write_strobe && word == WORD_CAPTURE_CONTROL && wdata[0]) begin
        capture_start_toggle <= ~capture_start_toggle;
      end
      if (write_strobe && word == WORD_HISTOGRAM_CONTROL && wdata[0]) begin
        histogram_arm_toggle <= ~histogram_arm_toggle;
      end
      if (write_strobe && word == WORD_HISTOGRAM_CONTROL && wdata[2]) begin
        histogram_release_toggle <= ~histogram_release_toggle;
      end
    end
  end

  // MEMORY TEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_test  <= 1'b0;
      memory_macro <= 2'd0;
      memory_row   <= 9'd0;
    end else begin
      if (write_strobe && word == WORD_MEMORY_TEST) begin
        memory_test <= wdata[0];
      end
      if (write_strobe && word == WORD_MEMORY_ADDRESS) begin
        memory_macro <= wdata[17:16];
        memory_row   <= wdata[8:0];
      end
    end
  end

endmodule
