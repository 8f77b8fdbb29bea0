// ADC port register with offset and gain trim.
module input_trim (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] adc_sample,
  input  logic       adc_gate,
  input  logic       adc_frame,
  input  logic [7:0] offset,
  input  logic [7:0] gain,
  output logic [7:0] sample,
  output logic       sample_gate,
  output logic       sample_frame
);

  // PORT REGISTER
  logic [7:0] adc_q;
  logic       adc_gate_q;
  logic       adc_frame_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_q       <= '0;
      adc_gate_q  <= 1'b0;
      adc_frame_q <= 1'b0;
    end else begin
      adc_q       <= adc_sample;
      adc_gate_q  <= adc_gate;
      adc_frame_q <= adc_frame;
    end
  end

  // OFFSET
  logic signed [8:0] offset_sum;
  logic signed [8:0] offset_sum_q;
  logic              offset_gate_q;
  logic              offset_frame_q;

  assign offset_sum = $signed({adc_q[7], adc_q}) + $signed({offset[7], offset});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_sum_q   <= '0;
      offset_gate_q  <= 1'b0;
      offset_frame_q <= 1'b0;
    end else begin
      offset_sum_q   <= offset_sum;
      offset_gate_q  <= adc_gate_q;
      offset_frame_q <= adc_frame_q;
    end
  end

  // GAIN AND SATURATION
  logic signed [16:0] gain_product;  // -65280 to 64770
  logic signed [10:0] gain_scaled;
  logic               gain_overflow;
  logic        [7:0]  trimmed;

  assign gain_product = offset_sum_q * $signed({1'b0, gain});
  assign gain_scaled  = gain_product[16:6];

  assign gain_overflow = gain_scaled[10:7] != {4{gain_scaled[10]}};
  assign trimmed       = gain_overflow ? {gain_scaled[10], {7{!gain_scaled[10]}}} : gain_scaled[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample       <= '0;
      sample_gate  <= 1'b0;
      sample_frame <= 1'b0;
    end else begin
      sample       <= trimmed;
      sample_gate  <= offset_gate_q;
      sample_frame <= offset_frame_q;
    end
  end

endmodule
