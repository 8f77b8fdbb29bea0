// Toggle handshake that carries channel register accesses between clk_axi and clk_ch.
module register_bridge (
  // HOST SIDE
  input  logic        clk_axi,
  input  logic        rst_axi_n,
  input  logic        host_request,
  input  logic        host_write,
  input  logic [9:0]  host_word,
  input  logic [31:0] host_wdata,
  output logic        host_done,
  output logic        host_error,
  output logic [31:0] host_rdata,
  output logic        host_ready,

  // CHANNEL SIDE
  input  logic        clk_ch,
  input  logic        rst_ch_n,
  input  logic        init_done,
  output logic        channel_request,
  output logic        channel_write,
  output logic [9:0]  channel_word,
  output logic [31:0] channel_wdata,
  input  logic        channel_done,
  input  logic        channel_error,
  input  logic [31:0] channel_rdata
);

  // HOST SIDE
  logic host_running;
  logic host_busy;
  logic request_toggle;
  logic ack_toggle;
  logic ack_sync;
  logic channel_ready;

  // channel_ready falls whenever the channel side is reset, so it also
  // serves as the flush that ends a request the channel side has lost.
  synchronizer #(.STAGES(2)) u_ready_sync (
    .clk   (clk_axi),
    .rst_n (rst_axi_n),
    .d     (channel_ready),
    .q     (host_ready)
  );

  synchronizer #(.STAGES(3)) u_ack_sync (
    .clk   (clk_axi),
    .rst_n (rst_axi_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  assign host_done  = host_busy & (~host_ready | (ack_sync == request_toggle));
  assign host_error = ~host_ready | channel_error;
  assign host_rdata = channel_rdata;

  always_ff @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      host_running   <= 1'b0;
      host_busy      <= 1'b0;
      request_toggle <= 1'b0;
    end else begin
      host_running <= 1'b1;
      if (host_request) begin
        host_busy      <= 1'b1;
        request_toggle <= ~request_toggle;
      end else if (host_done) begin
        host_busy <= 1'b0;
      end
    end
  end

  // CHANNEL SIDE
  logic host_alive;
  logic request_sync;
  logic request_seen;
  logic channel_busy;
  logic drop;
  logic start;
  logic finish;

  synchronizer #(.STAGES(2)) u_flush_sync (
    .clk   (clk_ch),
    .rst_n (rst_ch_n),
    .d     (host_running),
    .q     (host_alive)
  );

  synchronizer #(.STAGES(3)) u_request_sync (
    .clk   (clk_ch),
    .rst_n (rst_ch_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  assign start  = host_alive & init_done & ~channel_busy & (request_sync != request_seen);
  assign finish = channel_busy & channel_done;

  // While the host side is in reset both toggles return to 0 with it, and an
  // access still running is finished without an answer. Before init_done a
  // request is answered at once without an access, and the error flag of
  // channel_registers still holds its reset value of 1, so the host sees SLVERR.
  always_ff @(posedge clk_ch or negedge rst_ch_n) begin
    if (!rst_ch_n) begin
      channel_ready   <= 1'b0;
      channel_request <= 1'b0;
      channel_busy    <= 1'b0;
      drop            <= 1'b0;
      request_seen    <= 1'b0;
      ack_toggle      <= 1'b0;
    end else begin
      channel_ready   <= init_done;
      channel_request <= start;

      if (start) begin
        channel_busy <= 1'b1;
      end else if (channel_done) begin
        channel_busy <= 1'b0;
      end

      if (start) begin
        drop <= 1'b0;
      end else if (!host_alive) begin
        drop <= 1'b1;
      end

      if (!host_alive) begin
        request_seen <= 1'b0;
        ack_toggle   <= 1'b0;
      end else if (!init_done) begin
        request_seen <= request_sync;
        ack_toggle   <= request_sync;
      end else begin
        if (start) begin
          request_seen <= request_sync;
        end
        if (finish && !drop) begin
          ack_toggle <= ~ack_toggle;
        end
      end
    end
  end

  // Held host data is captured once the request toggle has been synchronized.
  // Write data is taken only for a write, since the slave may already accept
  // the next write's data while a read crosses.
  always_ff @(posedge clk_ch) begin
    if (start) begin
      channel_write <= host_write;
      channel_word  <= host_word;
    end
    if (start && host_write) begin
      channel_wdata <= host_wdata;
    end
  end

endmodule
