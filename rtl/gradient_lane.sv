// =====================================================================
// gradient_lane.sv   Gradients and correlation products of one pixel
// =====================================================================

module gradient_lane (
  input  logic               clk,
  input  logic               in_valid,
  input  logic [9:0]         p0_left,
  input  logic [9:0]         p0_center,
  input  logic [9:0]         p0_right,
  input  logic [9:0]         p0_up,
  input  logic [9:0]         p0_down,
  input  logic [9:0]         p1_left,
  input  logic [9:0]         p1_center,
  input  logic [9:0]         p1_right,
  input  logic [9:0]         p1_up,
  input  logic [9:0]         p1_down,
  output logic               out_valid,
  output logic [63:0]        grad_word,
  output logic [19:0]        prod_uu,
  output logic [19:0]        prod_vv,
  output logic signed [20:0] prod_uv,
  output logic signed [20:0] prod_uw,
  output logic signed [20:0] prod_vw
);

  // -------------------------------------------------------------------
  // Gradients and correlation terms
  // -------------------------------------------------------------------

  logic signed [10:0] gradient_x0;
  logic signed [10:0] gradient_y0;
  logic signed [10:0] gradient_x1;
  logic signed [10:0] gradient_y1;
  logic signed [11:0] sum_x;
  logic signed [11:0] sum_y;
  logic signed [10:0] difference;

  assign gradient_x0 = $signed({1'b0, p0_right}) - $signed({1'b0, p0_left});
  assign gradient_y0 = $signed({1'b0, p0_down}) - $signed({1'b0, p0_up});
  assign gradient_x1 = $signed({1'b0, p1_right}) - $signed({1'b0, p1_left});
  assign gradient_y1 = $signed({1'b0, p1_down}) - $signed({1'b0, p1_up});

  // both gradients summed straight from the samples, one carry chain
  assign sum_x = $signed({2'b0, p0_right}) + $signed({2'b0, p1_right}) - $signed({2'b0, p0_left}) - $signed({2'b0, p1_left});
  assign sum_y = $signed({2'b0, p0_down}) + $signed({2'b0, p1_down}) - $signed({2'b0, p0_up}) - $signed({2'b0, p1_up});

  assign difference = $signed({1'b0, p1_center}) - $signed({1'b0, p0_center});

  logic               valid_1;
  logic signed [10:0] term_u;
  logic signed [10:0] term_v;
  logic signed [10:0] term_w;
  logic [63:0]        word_1;

  always_ff @(posedge clk) begin
    valid_1 <= in_valid;
    term_u  <= 11'(sum_x >>> 1);
    term_v  <= 11'(sum_y >>> 1);
    term_w  <= difference;
    word_1  <= {p0_center, p1_center, gradient_x0, gradient_y0, gradient_x1, gradient_y1};
  end

  // -------------------------------------------------------------------
  // Products
  // -------------------------------------------------------------------

  logic [19:0]        square_u;
  logic [19:0]        square_v;
  logic signed [20:0] cross_uv;
  logic signed [20:0] cross_uw;
  logic signed [20:0] cross_vw;

  assign square_u = term_u * term_u;
  assign square_v = term_v * term_v;
  assign cross_uv = term_u * term_v;
  assign cross_uw = term_u * term_w;
  assign cross_vw = term_v * term_w;

  always_ff @(posedge clk) begin
    out_valid <= valid_1;
    grad_word <= word_1;
    prod_uu   <= square_u;
    prod_vv   <= square_v;
    prod_uv   <= cross_uv;
    prod_uw   <= cross_uw;
    prod_vw   <= cross_vw;
  end

endmodule
