// Asynchronous FIFO that carries decision-stage sample pairs from clk_ch to clk_sys.
module capture_fifo (
  // WRITE SIDE
  input  logic        clk_ch,
  input  logic        rst_ch_n,
  input  logic        frame_start,
  input  logic        sample_odd,
  input  logic [9:0]  decision_sample,
  input  logic [10:0] decision_error,
  input  logic [7:0]  decision_metric_diff,

  // READ SIDE
  input  logic        clk_sys,
  input  logic        rst_sys_n,
  output logic        word_valid,
  output logic [50:0] word
);

  logic [50:0] storage [8];

  logic        write_running;
  logic        read_alive;
  logic [3:0]  write_binary;
  logic [3:0]  write_gray;
  logic [3:0]  write_binary_next;
  logic [3:0]  read_gray_sync;
  logic        full;
  logic        push;
  logic        even_valid;
  logic        even_frame_start;
  logic [9:0]  even_sample;
  logic [10:0] even_error;
  logic        read_running;
  logic        write_alive;
  logic [3:0]  read_binary;
  logic [3:0]  read_gray;
  logic [3:0]  read_binary_next;
  logic [3:0]  write_gray_sync;
  logic        pop;

  // WRITE SIDE
  synchronizer #(.STAGES(2)) u_read_alive_sync (
    .clk   (clk_ch),
    .rst_n (rst_ch_n),
    .d     (read_running),
    .q     (read_alive)
  );

  for (genvar i = 0; i < 4; i++) begin : g_read_pointer_sync
    synchronizer #(.STAGES(3)) u_sync (
      .clk   (clk_ch),
      .rst_n (rst_ch_n),
      .d     (read_gray[i]),
      .q     (read_gray_sync[i])
    );
  end

  assign full              = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign push              = sample_odd & even_valid & read_alive & ~full;
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge clk_ch or negedge rst_ch_n) begin
    if (!rst_ch_n) begin
      write_running <= 1'b0;
      even_valid    <= 1'b0;
      write_binary  <= 4'd0;
      write_gray    <= 4'd0;
    end else begin
      write_running <= 1'b1;
      even_valid    <= ~sample_odd;
      if (!read_alive) begin
        write_binary <= 4'd0;
        write_gray   <= 4'd0;
      end else if (push) begin
        write_binary <= write_binary_next;
        write_gray   <= write_binary_next ^ (write_binary_next >> 1);
      end
    end
  end

  // Even sample of the pair
  always_ff @(posedge clk_ch) begin
    if (!sample_odd) begin
      even_frame_start <= frame_start;
      even_sample      <= decision_sample;
      even_error       <= decision_error;
    end
  end

  always_ff @(posedge clk_ch) begin
    if (push) begin
      storage[write_binary[2:0]] <= {even_frame_start, decision_metric_diff, decision_error, decision_sample,
                                     even_error, even_sample};
    end
  end

  // READ SIDE
  synchronizer #(.STAGES(2)) u_write_alive_sync (
    .clk   (clk_sys),
    .rst_n (rst_sys_n),
    .d     (write_running),
    .q     (write_alive)
  );

  for (genvar i = 0; i < 4; i++) begin : g_write_pointer_sync
    synchronizer #(.STAGES(3)) u_sync (
      .clk   (clk_sys),
      .rst_n (rst_sys_n),
      .d     (write_gray[i]),
      .q     (write_gray_sync[i])
    );
  end

  assign pop              = write_alive & (read_gray != write_gray_sync);
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      read_running <= 1'b0;
      word_valid   <= 1'b0;
      read_binary  <= 4'd0;
      read_gray    <= 4'd0;
    end else begin
      read_running <= 1'b1;
      word_valid   <= pop;
      if (!write_alive) begin
        read_binary <= 4'd0;
        read_gray   <= 4'd0;
      end else if (pop) begin
        read_binary <= read_binary_next;
        read_gray   <= read_binary_next ^ (read_binary_next >> 1);
      end
    end
  end

  always_ff @(posedge clk_sys) begin
    if (pop) begin
      word <= storage[read_binary[2:0]];
    end
  end

endmodule
