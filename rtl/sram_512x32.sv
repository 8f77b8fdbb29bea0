// 512-word by 32-bit SRAM with one read-write and one read port.
module sram_512x32 (
  input  logic        clk,

  // READ-WRITE PORT
  input  logic        rw_enable,
  input  logic        rw_write,
  input  logic [8:0]  rw_address,
  input  logic [31:0] rw_wdata,
  output logic [31:0] rw_rdata,

  // READ PORT
  input  logic        r_enable,
  input  logic [8:0]  r_address,
  output logic [31:0] r_rdata
);

  // Read data is valid from shortly after the falling edge of the cycle after the request
  // until the next rising edge. The user registers the R port's data at that edge.
  logic [31:0] rw_dout;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (!rw_enable),
    .web0   (!rw_write),
    .wmask0 (4'b1111),
    .addr0  (rw_address),
    .din0   (rw_wdata),
    .dout0  (rw_dout),
    .clk1   (clk),
    .csb1   (!r_enable),
    .addr1  (r_address),
    .dout1  (r_rdata)
  );

  // RW READ REGISTER
  // Loads only at the edge where dout0 is valid and holds until the next read,
  // so a user that selects between macros does so after this register.
  logic rw_read;  // RW read requested in the previous cycle

  always_ff @(posedge clk) begin
    rw_read <= rw_enable & ~rw_write;
    if (rw_read) begin
      rw_rdata <= rw_dout;
    end
  end

endmodule
