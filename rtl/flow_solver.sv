// =====================================================================
// flow_solver.sv   Pipelined flow offset solve per subblock
// =====================================================================

module flow_solver (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic [3:0]         in_index,
  input  logic [13:0]        sum_abs_x,
  input  logic [13:0]        sum_abs_y,
  input  logic signed [14:0] sum_mixed,
  input  logic signed [16:0] sum_diff_x,
  input  logic signed [16:0] sum_diff_y,
  output logic               out_valid,
  output logic [3:0]         out_index,
  output logic signed [5:0]  offset_x,
  output logic signed [5:0]  offset_y
);

  // -------------------------------------------------------------------
  // Functions
  // -------------------------------------------------------------------

  function automatic logic [3:0] leading_one(input logic [13:0] value);
    logic [3:0] position;
    position = 4'd0;
    for (int i = 1; i < 14; i++) begin
      if (value[i]) begin
        position = 4'(i);
      end
    end
    return position;
  endfunction

  function automatic logic signed [4:0] clip_offset(input logic signed [19:0] value);
    logic signed [4:0] result;
    if (value > 20'sd15) begin
      result = 5'sd15;
    end else if (value < -20'sd15) begin
      result = -5'sd15;
    end else begin
      result = value[4:0];
    end
    return result;
  endfunction

  // -------------------------------------------------------------------
  // Stage 1: leading ones of the gradient sums
  // -------------------------------------------------------------------

  logic               valid_1;
  logic [3:0]         index_1;
  logic [3:0]         shift_x_1;
  logic [3:0]         shift_y_1;
  logic               zero_x_1;
  logic               zero_y_1;
  logic signed [14:0] sum_shared_1;
  logic signed [16:0] sum_diff_x_1;
  logic signed [16:0] sum_diff_y_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  // Subblocks enter at most one a cycle, with idle cycles between them,
  // so each stage's registers are clocked only in the cycles that bring
  // it a subblock.
  logic stage_1_clk;

  clock_gate u_stage_1_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_1_clk)
  );

  always_ff @(posedge stage_1_clk) begin
    index_1      <= in_index;
    shift_x_1    <= leading_one(sum_abs_x);
    shift_y_1    <= leading_one(sum_abs_y);
    zero_x_1     <= (sum_abs_x == 14'd0);
    zero_y_1     <= (sum_abs_y == 14'd0);
    sum_shared_1  <= sum_mixed;
    sum_diff_x_1 <= sum_diff_x;
    sum_diff_y_1 <= sum_diff_y;
  end

  // -------------------------------------------------------------------
  // Stage 2: horizontal offset
  // -------------------------------------------------------------------

  logic signed [19:0] scaled_x;
  logic signed [19:0] shifted_x;

  assign scaled_x  = 20'(sum_diff_x_1) <<< 2;
  assign shifted_x = scaled_x >>> shift_x_1;

  logic               valid_2;
  logic [3:0]         index_2;
  logic signed [4:0]  offset_x_2;
  logic [3:0]         shift_y_2;
  logic               zero_y_2;
  logic signed [14:0] sum_mixed_2;
  logic signed [16:0] sum_diff_y_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  logic stage_2_clk;

  clock_gate u_stage_2_gate (
    .clk         (clk),
    .enable      (valid_1),
    .test_enable (scan_en),
    .gated_clk   (stage_2_clk)
  );

  always_ff @(posedge stage_2_clk) begin
    index_2      <= index_1;
    offset_x_2   <= zero_x_1 ? 5'sd0 : clip_offset(shifted_x);
    shift_y_2    <= shift_y_1;
    zero_y_2     <= zero_y_1;
    sum_mixed_2  <= sum_shared_1;
    sum_diff_y_2 <= sum_diff_y_1;
  end

  // -------------------------------------------------------------------
  // Stage 3: vertical numerator
  // -------------------------------------------------------------------

  // (sum_diff_y << 2) - ((offset_x * sum_mixed) >> 1) equals
  // ((sum_diff_y << 3) + 1 - offset_x * sum_mixed) >> 1, a single product
  // and sum.
  logic signed [19:0] product;
  logic signed [19:0] twice_numerator;
  logic signed [18:0] numerator;

  assign product         = offset_x_2 * sum_mixed_2;
  assign twice_numerator = (20'(sum_diff_y_2) <<< 3) + 20'sd1 - product;
  assign numerator       = 19'(twice_numerator >>> 1);

  logic               valid_3;
  logic [3:0]         index_3;
  logic signed [4:0]  offset_x_3;
  logic [3:0]         shift_y_3;
  logic               zero_y_3;
  logic signed [18:0] numerator_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  logic stage_3_clk;

  clock_gate u_stage_3_gate (
    .clk         (clk),
    .enable      (valid_2),
    .test_enable (scan_en),
    .gated_clk   (stage_3_clk)
  );

  always_ff @(posedge stage_3_clk) begin
    index_3     <= index_2;
    offset_x_3  <= offset_x_2;
    shift_y_3   <= shift_y_2;
    zero_y_3    <= zero_y_2;
    numerator_3 <= numerator;
  end

  // -------------------------------------------------------------------
  // Stage 4: vertical offset
  // -------------------------------------------------------------------

  logic signed [19:0] shifted_y;

  assign shifted_y = 20'(numerator_3) >>> shift_y_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_3;
    end
  end

  logic               stage_4_clk;
  logic signed [4:0]  offset_x_4;
  logic signed [4:0]  offset_y_4;

  clock_gate u_stage_4_gate (
    .clk         (clk),
    .enable      (valid_3),
    .test_enable (scan_en),
    .gated_clk   (stage_4_clk)
  );

  always_ff @(posedge stage_4_clk) begin
    out_index  <= index_3;
    offset_x_4 <= offset_x_3;
    offset_y_4 <= zero_y_3 ? 5'sd0 : clip_offset(shifted_y);
  end

  // The offsets leave as six-bit values for the offset tables
  assign offset_x = 6'(offset_x_4);
  assign offset_y = 6'(offset_y_4);

endmodule
