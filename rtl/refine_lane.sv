// =====================================================================
// refine_lane.sv   Refined average and weighted difference of one pixel
// =====================================================================

module refine_lane (
  input  logic              clk,
  input  logic              in_valid,
  input  logic [63:0]       grad_word,
  input  logic signed [4:0] offset_x,
  input  logic signed [4:0] offset_y,
  input  logic [15:0]       source_pixel,
  output logic              out_valid,
  output logic [15:0]       weighted_difference
);

  // -------------------------------------------------------------------
  // Stage 1: gradient differences and sample sum
  // -------------------------------------------------------------------

  // Each gradient field is read as its low nine bits. The two bits above
  // them are written by pass 1 and never read.
  logic [9:0]        sample_0;
  logic [9:0]        sample_1;
  logic signed [8:0] gradient_x0;
  logic signed [8:0] gradient_y0;
  logic signed [8:0] gradient_x1;
  logic signed [8:0] gradient_y1;

  assign sample_0    = grad_word[63:54];
  assign sample_1    = grad_word[53:44];
  assign gradient_x0 = grad_word[41:33];
  assign gradient_y0 = grad_word[30:22];
  assign gradient_x1 = grad_word[19:11];
  assign gradient_y1 = grad_word[8:0];

  logic              valid_1;
  logic signed [9:0] delta_x_1;
  logic signed [9:0] delta_y_1;
  logic [10:0]       sample_sum_1;
  logic signed [4:0] offset_x_1;
  logic signed [4:0] offset_y_1;
  logic [15:0]       source_1;

  always_ff @(posedge clk) begin
    valid_1      <= in_valid;
    delta_x_1    <= 10'(gradient_x0) - 10'(gradient_x1);
    delta_y_1    <= 10'(gradient_y0) - 10'(gradient_y1);
    sample_sum_1 <= 11'(sample_0) + 11'(sample_1);
    offset_x_1   <= offset_x;
    offset_y_1   <= offset_y;
    source_1     <= source_pixel;
  end

  // -------------------------------------------------------------------
  // Stage 2: flow products
  // -------------------------------------------------------------------

  logic signed [13:0] product_x;
  logic signed [13:0] product_y;

  assign product_x = offset_x_1 * delta_x_1;
  assign product_y = offset_y_1 * delta_y_1;

  logic               valid_2;
  logic signed [13:0] product_x_2;
  logic signed [13:0] product_y_2;
  logic [10:0]        sample_sum_2;
  logic [15:0]        source_2;

  always_ff @(posedge clk) begin
    valid_2      <= valid_1;
    product_x_2  <= product_x;
    product_y_2  <= product_y;
    sample_sum_2 <= sample_sum_1;
    source_2     <= source_1;
  end

  // -------------------------------------------------------------------
  // Stage 3: rounding and clip
  // -------------------------------------------------------------------

  logic signed [16:0] refined_sum;
  logic signed [11:0] refined_shifted;
  logic [9:0]         refined;

  assign refined_sum     = $signed({2'b00, sample_sum_2, 4'b0000}) + 17'(product_x_2) + 17'(product_y_2) + 17'sd16;
  assign refined_shifted = 12'(refined_sum >>> 5);

  always_comb begin
    if (refined_shifted < 12'sd0) begin
      refined = 10'd0;
    end else if (refined_shifted > 12'sd1023) begin
      refined = 10'd1023;
    end else begin
      refined = refined_shifted[9:0];
    end
  end

  logic        valid_3;
  logic [9:0]  refined_3;
  logic [15:0] source_3;

  always_ff @(posedge clk) begin
    valid_3   <= valid_2;
    refined_3 <= refined;
    source_3  <= source_2;
  end

  // -------------------------------------------------------------------
  // Stage 4: absolute difference
  // -------------------------------------------------------------------

  logic [9:0] source_sample;
  logic [9:0] above;
  logic [9:0] below;

  assign source_sample = source_3[9:0];
  assign above         = refined_3 - source_sample;
  assign below         = source_sample - refined_3;

  logic       valid_4;
  logic [9:0] distance_4;
  logic [5:0] weight_4;

  always_ff @(posedge clk) begin
    valid_4    <= valid_3;
    distance_4 <= (refined_3 >= source_sample) ? above : below;
    weight_4   <= source_3[15:10];
  end

  // -------------------------------------------------------------------
  // Stage 5: weight
  // -------------------------------------------------------------------

  always_ff @(posedge clk) begin
    out_valid           <= valid_4;
    weighted_difference <= weight_4 * distance_4;
  end

endmodule
