// Memory test access to the capture and histogram macros on clk_sys.
module system_memory_test (
  input  logic        clk,
  input  logic        rst_n,

  // TEST ACCESS FROM CLK_AXI
  input  logic        memory_test,            // ENABLE, timed from clk_axi
  input  logic [1:0]  macro,
  input  logic [8:0]  row,
  input  logic        write,
  input  logic        r_port,                 // MEMORY_R_DATA, else MEMORY_RW_DATA
  input  logic [31:0] wdata,
  input  logic        request_toggle,
  output logic        ack,
  output logic [31:0] read_data,

  // FUNCTIONAL PORT REQUESTS
  input  logic        capture_rw_enable,
  input  logic [8:0]  capture_rw_address,
  input  logic [31:0] capture_wdata_0,
  input  logic [31:0] capture_wdata_1,
  input  logic        capture_r_enable_0,
  input  logic        capture_r_enable_1,
  input  logic [8:0]  capture_r_address,
  input  logic        histogram_rw_enable,
  input  logic [7:0]  histogram_rw_address,
  input  logic [31:0] histogram_wdata,
  input  logic        histogram_r_enable,
  input  logic [7:0]  histogram_r_address,

  // CAPTURE MACROS
  output logic        capture_rw_enable_0,
  output logic        capture_rw_enable_1,
  output logic        capture_rw_write_0,
  output logic        capture_rw_write_1,
  output logic [8:0]  capture_rw_address_out,
  output logic [31:0] capture_rw_wdata_0,
  output logic [31:0] capture_rw_wdata_1,
  input  logic [31:0] capture_rw_rdata_0,
  input  logic [31:0] capture_rw_rdata_1,
  output logic        capture_r_enable_out_0,
  output logic        capture_r_enable_out_1,
  output logic [8:0]  capture_r_address_out,
  input  logic [31:0] capture_r_rdata_0,
  input  logic [31:0] capture_r_rdata_1,

  // HISTOGRAM MACRO
  output logic        histogram_rw_enable_out,
  output logic        histogram_rw_write,
  output logic [7:0]  histogram_rw_address_out,
  output logic [31:0] histogram_rw_wdata,
  input  logic [31:0] histogram_rw_rdata,
  output logic        histogram_r_enable_out,
  output logic [7:0]  histogram_r_address_out,
  input  logic [31:0] histogram_r_rdata
);

  // REQUEST
  // The last counted histogram word makes its write request two cycles after ENABLE
  // is set. A test request waits until ENABLE has been seen at four edges, so that a
  // test read always comes two cycles after that write.
  logic [3:0] enable_history;
  logic       request_seen;
  logic       request;
  logic       in_flight;

  assign request = (request_toggle ^ request_seen) & enable_history[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_history <= '0;
      request_seen   <= 1'b0;
      in_flight      <= 1'b0;
      ack            <= 1'b0;
    end else begin
      enable_history <= memory_test ? {enable_history[2:0], 1'b1} : 4'd0;
      if (request) begin
        request_seen <= request_toggle;
      end
      in_flight <= request;
      if (in_flight) begin
        ack <= request_seen;
      end
    end
  end

  // PORT REQUESTS
  logic [2:0] test_rw;  // by macro: u_capture_0, u_capture_1, u_histogram
  logic [2:0] test_r;
  logic [2:0] test_read;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      test_rw[i] = request & ~r_port & (macro == 2'(i));
      test_r[i]  = request & r_port & (macro == 2'(i));
    end
  end

  assign test_read = test_rw & {3{~write}};

  // The functional users are stopped in memory test, except the histogram's last
  // write, which the wait above keeps apart from every test request.
  assign capture_rw_enable_0    = capture_rw_enable | test_rw[0];
  assign capture_rw_enable_1    = capture_rw_enable | test_rw[1];
  assign capture_rw_write_0     = ~test_read[0];
  assign capture_rw_write_1     = ~test_read[1];
  assign capture_rw_address_out = request ? row : capture_rw_address;
  assign capture_rw_wdata_0     = request ? wdata : capture_wdata_0;
  assign capture_rw_wdata_1     = request ? wdata : capture_wdata_1;
  assign capture_r_enable_out_0 = capture_r_enable_0 | test_r[0];
  assign capture_r_enable_out_1 = capture_r_enable_1 | test_r[1];
  assign capture_r_address_out  = request ? row : capture_r_address;

  assign histogram_rw_enable_out  = histogram_rw_enable | test_rw[2];
  assign histogram_rw_write       = ~test_read[2];
  assign histogram_rw_address_out = request ? row[7:0] : histogram_rw_address;
  assign histogram_rw_wdata       = request ? wdata : histogram_wdata;
  assign histogram_r_enable_out   = histogram_r_enable | test_r[2];
  assign histogram_r_address_out  = request ? row[7:0] : histogram_r_address;

  // ANSWER
  // MACRO and the access stay fixed until the slave has taken the answer. RW reads
  // come from the wrappers' registers, R reads from this register.
  logic [31:0] r_word;

  always_ff @(posedge clk) begin
    if (in_flight) begin
      case (macro)
        2'd0:    r_word <= capture_r_rdata_0;
        2'd1:    r_word <= capture_r_rdata_1;
        default: r_word <= histogram_r_rdata;
      endcase
    end
  end

  always_comb begin
    if (r_port) begin
      read_data = r_word;
    end else begin
      case (macro)
        2'd0:    read_data = capture_rw_rdata_0;
        2'd1:    read_data = capture_rw_rdata_1;
        default: read_data = histogram_rw_rdata;
      endcase
    end
  end

endmodule
