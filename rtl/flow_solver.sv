// =====================================================================
// flow_solver.sv   Pipelined flow offset solve per subblock
// =====================================================================

module flow_solver (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic [3:0]         in_index,
  input  logic [23:0]        sum_uu,
  input  logic [23:0]        sum_vv,
  input  logic signed [24:0] sum_uv,
  input  logic signed [24:0] sum_uw,
  input  logic signed [24:0] sum_vw,
  output logic               out_valid,
  output logic [3:0]         out_index,
  output logic signed [5:0]  offset_x,
  output logic signed [5:0]  offset_y
);

  // -------------------------------------------------------------------
  // Functions
  // -------------------------------------------------------------------

  function automatic logic [4:0] leading_one(input logic [23:0] value);
    logic [4:0] position;
    position = 5'd0;
    for (int i = 1; i < 24; i++) begin
      if (value[i]) begin
        position = 5'(i);
      end
    end
    return position;
  endfunction

  function automatic logic signed [5:0] clip_offset(input logic signed [31:0] value);
    logic signed [5:0] result;
    if (value > 32'sd31) begin
      result = 6'sd31;
    end else if (value < -32'sd31) begin
      result = -6'sd31;
    end else begin
      result = value[5:0];
    end
    return result;
  endfunction

  // -------------------------------------------------------------------
  // Stage 1: leading ones of the squared sums
  // -------------------------------------------------------------------

  logic               valid_1;
  logic [3:0]         index_1;
  logic [4:0]         shift_x_1;
  logic [4:0]         shift_y_1;
  logic               zero_x_1;
  logic               zero_y_1;
  logic signed [24:0] sum_uv_1;
  logic signed [24:0] sum_uw_1;
  logic signed [24:0] sum_vw_1;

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
    index_1   <= in_index;
    shift_x_1 <= leading_one(sum_uu);
    shift_y_1 <= leading_one(sum_vv);
    zero_x_1  <= (sum_uu == 24'd0);
    zero_y_1  <= (sum_vv == 24'd0);
    sum_uv_1  <= sum_uv;
    sum_uw_1  <= sum_uw;
    sum_vw_1  <= sum_vw;
  end

  // -------------------------------------------------------------------
  // Stage 2: horizontal offset
  // -------------------------------------------------------------------

  logic signed [31:0] scaled_x;
  logic signed [31:0] shifted_x;

  assign scaled_x  = 32'(sum_uw_1) <<< 5;
  assign shifted_x = scaled_x >>> shift_x_1;

  logic               valid_2;
  logic [3:0]         index_2;
  logic signed [5:0]  offset_x_2;
  logic [4:0]         shift_y_2;
  logic               zero_y_2;
  logic signed [24:0] sum_uv_2;
  logic signed [24:0] sum_vw_2;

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
    index_2    <= index_1;
    offset_x_2 <= zero_x_1 ? 6'sd0 : clip_offset(shifted_x);
    shift_y_2  <= shift_y_1;
    zero_y_2   <= zero_y_1;
    sum_uv_2   <= sum_uv_1;
    sum_vw_2   <= sum_vw_1;
  end

  // -------------------------------------------------------------------
  // Stage 3: cross term as two partial products
  // -------------------------------------------------------------------

  // offset_x * sum_uv is split at bit 3 of the offset, so each half
  // is a 3 x 25 bit product and the sum is left to stage 4.
  logic signed [3:0]  offset_low;
  logic signed [2:0]  offset_high;
  logic signed [28:0] partial_low;
  logic signed [27:0] partial_high;

  assign offset_low   = {1'b0, offset_x_2[2:0]};
  assign offset_high  = offset_x_2[5:3];
  assign partial_low  = offset_low * sum_uv_2;
  assign partial_high = offset_high * sum_uv_2;

  logic               valid_3;
  logic [3:0]         index_3;
  logic signed [5:0]  offset_x_3;
  logic [4:0]         shift_y_3;
  logic               zero_y_3;
  logic signed [28:0] partial_low_3;
  logic signed [27:0] partial_high_3;
  logic signed [24:0] sum_vw_3;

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
    index_3        <= index_2;
    offset_x_3     <= offset_x_2;
    shift_y_3      <= shift_y_2;
    zero_y_3       <= zero_y_2;
    partial_low_3  <= partial_low;
    partial_high_3 <= partial_high;
    sum_vw_3       <= sum_vw_2;
  end

  // -------------------------------------------------------------------
  // Stage 4: vertical numerator
  // -------------------------------------------------------------------

  // (offset_x * sum_uv) >> 1 equals partial_high * 4 + (partial_low >> 1),
  // because partial_high carries a weight of 8 and so has no bit 0.
  logic signed [31:0] numerator;

  assign numerator = (32'(sum_vw_3) <<< 5) - (32'(partial_high_3) <<< 2) - 32'(partial_low_3 >>> 1);

  logic               valid_4;
  logic [3:0]         index_4;
  logic signed [5:0]  offset_x_4;
  logic [4:0]         shift_y_4;
  logic               zero_y_4;
  logic signed [31:0] numerator_4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
  end

  logic stage_4_clk;

  clock_gate u_stage_4_gate (
    .clk         (clk),
    .enable      (valid_3),
    .test_enable (scan_en),
    .gated_clk   (stage_4_clk)
  );

  always_ff @(posedge stage_4_clk) begin
    index_4     <= index_3;
    offset_x_4  <= offset_x_3;
    shift_y_4   <= shift_y_3;
    zero_y_4    <= zero_y_3;
    numerator_4 <= numerator;
  end

  // -------------------------------------------------------------------
  // Stage 5: vertical offset
  // -------------------------------------------------------------------

  logic signed [31:0] shifted_y;

  assign shifted_y = numerator_4 >>> shift_y_4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_4;
    end
  end

  logic stage_5_clk;

  clock_gate u_stage_5_gate (
    .clk         (clk),
    .enable      (valid_4),
    .test_enable (scan_en),
    .gated_clk   (stage_5_clk)
  );

  always_ff @(posedge stage_5_clk) begin
    out_index <= index_4;
    offset_x  <= offset_x_4;
    offset_y  <= zero_y_4 ? 6'sd0 : clip_offset(shifted_y);
  end

endmodule
