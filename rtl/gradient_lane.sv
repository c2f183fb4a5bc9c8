// =====================================================================
// gradient_lane.sv   Gradients and correlation terms of one pixel
// =====================================================================

module gradient_lane (
  input  logic               clk,
  input  logic               in_valid,
  input  logic [7:0]         p0_left,
  input  logic [9:0]         p0_center,
  input  logic [7:0]         p0_right,
  input  logic [7:0]         p0_up,
  input  logic [7:0]         p0_down,
  input  logic [7:0]         p1_left,
  input  logic [9:0]         p1_center,
  input  logic [7:0]         p1_right,
  input  logic [7:0]         p1_up,
  input  logic [7:0]         p1_down,
  output logic               out_valid,
  output logic [63:0]        grad_word,
  output logic [7:0]         term_abs_x,
  output logic [7:0]         term_abs_y,
  output logic signed [8:0]  term_mixed,
  output logic signed [10:0] term_diff_x,
  output logic signed [10:0] term_diff_y
);

  // The neighbour samples arrive without their two low bits, which the
  // gradients drop.

  // -------------------------------------------------------------------
  // Stage 1: gradients
  // -------------------------------------------------------------------

  logic              valid_1;
  logic [9:0]        sample_0_1;
  logic [9:0]        sample_1_1;
  logic signed [8:0] gradient_x0_1;
  logic signed [8:0] gradient_y0_1;
  logic signed [8:0] gradient_x1_1;
  logic signed [8:0] gradient_y1_1;

  always_ff @(posedge clk) begin
    valid_1       <= in_valid;
    sample_0_1    <= p0_center;
    sample_1_1    <= p1_center;
    gradient_x0_1 <= $signed({1'b0, p0_right}) - $signed({1'b0, p0_left});
    gradient_y0_1 <= $signed({1'b0, p0_down}) - $signed({1'b0, p0_up});
    gradient_x1_1 <= $signed({1'b0, p1_right}) - $signed({1'b0, p1_left});
    gradient_y1_1 <= $signed({1'b0, p1_down}) - $signed({1'b0, p1_up});
  end

  // -------------------------------------------------------------------
  // Stage 2: terms
  // -------------------------------------------------------------------

  logic signed [9:0]  sum_x;
  logic signed [9:0]  sum_y;
  logic signed [8:0]  temp_x;
  logic signed [8:0]  temp_y;
  logic signed [10:0] difference;
  logic signed [10:0] negated;

  assign sum_x      = 10'(gradient_x0_1) + 10'(gradient_x1_1);
  assign sum_y      = 10'(gradient_y0_1) + 10'(gradient_y1_1);
  assign temp_x     = 9'(sum_x >>> 1);
  assign temp_y     = 9'(sum_y >>> 1);
  assign difference = $signed({1'b0, sample_0_1}) - $signed({1'b0, sample_1_1});
  assign negated    = $signed({1'b0, sample_1_1}) - $signed({1'b0, sample_0_1});

  // signs of the temporaries
  logic negative_x;
  logic negative_y;
  logic zero_x;
  logic zero_y;

  assign negative_x = temp_x[8];
  assign negative_y = temp_y[8];
  assign zero_x     = (temp_x == 9'sd0);
  assign zero_y     = (temp_y == 9'sd0);

  logic signed [8:0] minus_x;
  logic signed [8:0] minus_y;

  assign minus_x = -temp_x;
  assign minus_y = -temp_y;

  logic [9:0]        sample_0_2;
  logic [9:0]        sample_1_2;
  logic signed [8:0] gradient_x0_2;
  logic signed [8:0] gradient_y0_2;
  logic signed [8:0] gradient_x1_2;
  logic signed [8:0] gradient_y1_2;

  always_ff @(posedge clk) begin
    out_valid     <= valid_1;
    sample_0_2    <= sample_0_1;
    sample_1_2    <= sample_1_1;
    gradient_x0_2 <= gradient_x0_1;
    gradient_y0_2 <= gradient_y0_1;
    gradient_x1_2 <= gradient_x1_1;
    gradient_y1_2 <= gradient_y1_1;
    term_abs_x    <= negative_x ? minus_x[7:0] : temp_x[7:0];
    term_abs_y    <= negative_y ? minus_y[7:0] : temp_y[7:0];
    term_mixed    <= zero_y ? 9'sd0 : (negative_y ? minus_x : temp_x);
    term_diff_x   <= zero_x ? 11'sd0 : (negative_x ? difference : negated);
    term_diff_y   <= zero_y ? 11'sd0 : (negative_y ? difference : negated);
  end

  // Each gradient field of the buffer word holds the gradient sign-extended
  // to 11 bits.
  assign grad_word = {sample_0_2, sample_1_2,
                      11'(gradient_x0_2), 11'(gradient_y0_2), 11'(gradient_x1_2), 11'(gradient_y1_2)};

endmodule
