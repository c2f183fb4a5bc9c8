// =====================================================================
// correlation_accumulator.sv   Correlation sums per 4x4 subblock
// =====================================================================

module correlation_accumulator #(
  parameter  int LANES  = 4,
  localparam int PIXELS = (LANES > 4) ? 4 : LANES
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            in_valid,
  input  logic                            in_first,
  input  logic [PIXELS-1:0][19:0]         prod_uu,
  input  logic [PIXELS-1:0][19:0]         prod_vv,
  input  logic signed [PIXELS-1:0][20:0]  prod_uv,
  input  logic signed [PIXELS-1:0][20:0]  prod_uw,
  input  logic signed [PIXELS-1:0][20:0]  prod_vw,
  output logic                            sum_valid,
  output logic [3:0]                      sum_index,
  output logic [23:0]                     sum_uu,
  output logic [23:0]                     sum_vv,
  output logic signed [24:0]              sum_uv,
  output logic signed [24:0]              sum_uw,
  output logic signed [24:0]              sum_vw
);

  localparam int BEATS      = 256 / PIXELS;
  localparam int GROUPS     = 8 / PIXELS;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int BEAT_BITS  = $clog2(BEATS);

  // -------------------------------------------------------------------
  // Beat position
  // -------------------------------------------------------------------

  logic [BEAT_BITS-1:0]  beat_count;
  logic [BEAT_BITS-1:0]  beat;
  logic [GROUP_BITS-1:0] group;
  logic [3:0]            row;
  logic                  strip;
  logic                  half;
  logic                  half_start;
  logic                  half_end;

  assign beat       = in_first ? '0 : beat_count;
  assign group      = beat[GROUP_BITS-1:0];
  assign row        = beat[GROUP_BITS+3:GROUP_BITS];
  assign strip      = beat[BEAT_BITS-1];
  assign half       = group[GROUP_BITS-1];
  assign half_start = (GROUP_BITS == 1) || (group[0] == 1'b0);
  assign half_end   = (GROUP_BITS == 1) || (group[0] == 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (in_valid) begin
      beat_count <= beat + BEAT_BITS'(1);
    end
  end

  // -------------------------------------------------------------------
  // Stage 1: sums over the lanes
  // -------------------------------------------------------------------

  logic [21:0]        lanes_uu;
  logic [21:0]        lanes_vv;
  logic signed [22:0] lanes_uv;
  logic signed [22:0] lanes_uw;
  logic signed [22:0] lanes_vw;

  always_comb begin
    lanes_uu = '0;
    lanes_vv = '0;
    lanes_uv = '0;
    lanes_uw = '0;
    lanes_vw = '0;
    for (int lane = 0; lane < PIXELS; lane++) begin
      lanes_uu = lanes_uu + 22'(prod_uu[lane]);
      lanes_vv = lanes_vv + 22'(prod_vv[lane]);
      lanes_uv = lanes_uv + 23'($signed(prod_uv[lane]));
      lanes_uw = lanes_uw + 23'($signed(prod_uw[lane]));
      lanes_vw = lanes_vw + 23'($signed(prod_vw[lane]));
    end
  end

  logic               valid_1;
  logic               clear_1;
  logic               last_1;
  logic               adjacent_1;
  logic [3:0]         index_1;
  logic [21:0]        lanes_uu_1;
  logic [21:0]        lanes_vv_1;
  logic signed [22:0] lanes_uv_1;
  logic signed [22:0] lanes_uw_1;
  logic signed [22:0] lanes_vw_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    clear_1    <= (row[1:0] == 2'd0) && half_start;
    last_1     <= (row[1:0] == 2'd3) && half_end;
    adjacent_1 <= !half_start;
    index_1    <= {row[3:2], strip, half};
    lanes_uu_1 <= lanes_uu;
    lanes_vv_1 <= lanes_vv;
    lanes_uv_1 <= lanes_uv;
    lanes_uw_1 <= lanes_uw;
    lanes_vw_1 <= lanes_vw;
  end

  // -------------------------------------------------------------------
  // Stage 2: accumulation
  // -------------------------------------------------------------------

  // The running sums circulate in a short delay line instead of one
  // register per subblock. The beats of a row alternate between the two
  // subblocks of the strip, so the previous beat of the same subblock is
  // two cycles back at four pixels a beat, and one or three cycles back
  // at two pixels a beat.
  localparam int TAPS = (GROUPS == 2) ? 2 : 3;

  typedef struct packed {
    logic [23:0]        uu;
    logic [23:0]        vv;
    logic signed [24:0] uv;
    logic signed [24:0] uw;
    logic signed [24:0] vw;
  } sums_t;

  sums_t [TAPS-1:0] line;
  sums_t            previous;
  sums_t            current;

  always_comb begin
    if (clear_1) begin
      previous = '0;
    end else if (GROUPS == 2) begin
      previous = line[1];
    end else if (adjacent_1) begin
      previous = line[0];
    end else begin
      previous = line[TAPS-1];
    end
    current.uu = previous.uu + 24'(lanes_uu_1);
    current.vv = previous.vv + 24'(lanes_vv_1);
    current.uv = previous.uv + 25'(lanes_uv_1);
    current.uw = previous.uw + 25'(lanes_uw_1);
    current.vw = previous.vw + 25'(lanes_vw_1);
  end

  always_ff @(posedge clk) begin
    line <= {line[TAPS-2:0], current};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= valid_1 && last_1;
    end
  end

  always_ff @(posedge clk) begin
    sum_index <= index_1;
  end

  assign sum_uu = line[0].uu;
  assign sum_vv = line[0].vv;
  assign sum_uv = line[0].uv;
  assign sum_uw = line[0].uw;
  assign sum_vw = line[0].vw;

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
