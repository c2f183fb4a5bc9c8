// =====================================================================
// distortion_accumulator.sv   Weighted difference sum over a block
// =====================================================================

module distortion_accumulator #(
  parameter  int LANES         = 4,
  parameter  int BUFFER_PIXELS = 4,
  localparam int PIXELS        = (LANES > BUFFER_PIXELS) ? BUFFER_PIXELS : LANES
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    in_valid,
  input  logic                    in_first,
  input  logic [PIXELS-1:0][15:0] weighted_difference,
  output logic                    sad_valid,
  output logic [23:0]             sad
);

  localparam int BEATS     = 256 / PIXELS;
  localparam int BEAT_BITS = $clog2(BEATS);
  localparam int SUM_WIDTH = (PIXELS > 4) ? 19 : 18;

  // -------------------------------------------------------------------
  // Beat count
  // -------------------------------------------------------------------

  logic [BEAT_BITS-1:0] beat_count;
  logic [BEAT_BITS-1:0] beat;

  assign beat = in_first ? '0 : beat_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (in_valid) begin
      beat_count <= beat + BEAT_BITS'(1);
    end
  end

  // -------------------------------------------------------------------
  // Stage 1: sum over the lanes
  // -------------------------------------------------------------------

  logic [SUM_WIDTH-1:0] lanes_sum;

  if (PIXELS == 8) begin : g_tree
    // Eight lanes are added as a balanced tree, so the sum is no more
    // adders deep than the four-lane chain.
    logic [3:0][16:0] pair_sum;
    logic [1:0][17:0] quad_sum;

    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
      assign pair_sum[pair] = 17'(weighted_difference[2*pair]) + 17'(weighted_difference[2*pair+1]);
    end

    for (genvar quad = 0; quad < 2; quad++) begin : g_quad
      assign quad_sum[quad] = 18'(pair_sum[2*quad]) + 18'(pair_sum[2*quad+1]);
    end

    assign lanes_sum = SUM_WIDTH'(quad_sum[0]) + SUM_WIDTH'(quad_sum[1]);
  end else begin : g_chain
    always_comb begin
      lanes_sum = '0;
      for (int lane = 0; lane < PIXELS; lane++) begin
        lanes_sum = lanes_sum + SUM_WIDTH'(weighted_difference[lane]);
      end
    end
  end

  logic                 valid_1;
  logic                 first_1;
  logic                 last_1;
  logic [SUM_WIDTH-1:0] lanes_sum_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_1     <= in_first;
    last_1      <= (beat == BEAT_BITS'(BEATS - 1));
    lanes_sum_1 <= lanes_sum;
  end

  // -------------------------------------------------------------------
  // Stage 2: block sum
  // -------------------------------------------------------------------

  // The sum is held only for the cycle of sad_valid, so it needs no
  // load enable, and the next pair's first beat restarts it.
  always_ff @(posedge clk) begin
    sad <= (first_1 ? 24'd0 : sad) + 24'(lanes_sum_1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sad_valid <= 1'b0;
    end else begin
      sad_valid <= valid_1 && last_1;
    end
  end

  // -------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------

  // The running sums assume that a pair's beats arrive without a gap.
  always_ff @(posedge clk) begin
    if (rst_n && (beat_count != '0)) begin
      assert (in_valid && !in_first)
        else $error("beat missing inside a pair");
    end
  end

endmodule
