// =====================================================================
// wide_correlation_accumulator.sv   Subblock sums at eight pixels a beat
// =====================================================================

module wide_correlation_accumulator (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       in_valid,
  input  logic                       in_first,
  input  logic [7:0][19:0]           prod_uu,
  input  logic [7:0][19:0]           prod_vv,
  input  logic signed [7:0][20:0]    prod_uv,
  input  logic signed [7:0][20:0]    prod_uw,
  input  logic signed [7:0][20:0]    prod_vw,
  output logic                       sum_valid,
  output logic [3:0]                 sum_index,
  output logic [23:0]                sum_uu,
  output logic [23:0]                sum_vv,
  output logic signed [24:0]         sum_uv,
  output logic signed [24:0]         sum_uw,
  output logic signed [24:0]         sum_vw
);

  // -------------------------------------------------------------------
  // Beat position
  // -------------------------------------------------------------------

  // Beat 2y + h carries pixels 8h to 8h + 7 of row y. Lanes 0 to 3 are in
  // subblock column 2h and lanes 4 to 7 in column 2h + 1.
  logic [4:0] beat_count;
  logic [4:0] beat;
  logic [3:0] row;

  assign beat = in_first ? '0 : beat_count;
  assign row  = beat[4:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (in_valid) begin
      beat_count <= beat + 5'd1;
    end
  end

  // -------------------------------------------------------------------
  // Stage 1: sums over each group of four lanes
  // -------------------------------------------------------------------

  typedef struct packed {
    logic [21:0]        uu;
    logic [21:0]        vv;
    logic signed [22:0] uv;
    logic signed [22:0] uw;
    logic signed [22:0] vw;
  } lanes_t;

  lanes_t [1:0] lanes;

  always_comb begin
    for (int group = 0; group < 2; group++) begin
      lanes[group] = '0;
      for (int lane = 4 * group; lane < 4 * group + 4; lane++) begin
        lanes[group].uu = lanes[group].uu + 22'(prod_uu[lane]);
        lanes[group].vv = lanes[group].vv + 22'(prod_vv[lane]);
        lanes[group].uv = lanes[group].uv + 23'($signed(prod_uv[lane]));
        lanes[group].uw = lanes[group].uw + 23'($signed(prod_uw[lane]));
        lanes[group].vw = lanes[group].vw + 23'($signed(prod_vw[lane]));
      end
    end
  end

  logic         valid_1;
  logic         clear_1;
  logic         last_1;
  logic         half_1;
  logic [1:0]   block_row_1;
  lanes_t [1:0] lanes_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    clear_1     <= (row[1:0] == 2'd0);
    last_1      <= (row[1:0] == 2'd3);
    half_1      <= beat[0];
    block_row_1 <= row[3:2];
    lanes_1     <= lanes;
  end

  // -------------------------------------------------------------------
  // Stage 2: accumulation
  // -------------------------------------------------------------------

  // Each group's running sums circulate in a delay line. The halves of a
  // row alternate, so the previous beat of the same subblock is two
  // cycles back.
  typedef struct packed {
    logic [23:0]        uu;
    logic [23:0]        vv;
    logic signed [24:0] uv;
    logic signed [24:0] uw;
    logic signed [24:0] vw;
  } sums_t;

  sums_t [1:0] previous;
  sums_t [1:0] current;
  sums_t [1:0] line_low;
  sums_t [2:0] line_high;

  assign previous[0] = clear_1 ? '0 : line_low[1];
  assign previous[1] = clear_1 ? '0 : line_high[1];

  always_comb begin
    for (int group = 0; group < 2; group++) begin
      current[group].uu = previous[group].uu + 24'(lanes_1[group].uu);
      current[group].vv = previous[group].vv + 24'(lanes_1[group].vv);
      current[group].uv = previous[group].uv + 25'(lanes_1[group].uv);
      current[group].uw = previous[group].uw + 25'(lanes_1[group].uw);
      current[group].vw = previous[group].vw + 25'(lanes_1[group].vw);
    end
  end

  always_ff @(posedge clk) begin
    line_low  <= {line_low[0], current[0]};
    line_high <= {line_high[1:0], current[1]};
  end

  // -------------------------------------------------------------------
  // Hand-off to the solver
  // -------------------------------------------------------------------

  // The four subblocks of a subblock row finish two in one cycle and two
  // in the next. The delay lines hold them long enough to leave one a
  // cycle in column order, so the solver needs no queue of its own. The
  // high line's third tap serves only column 3.
  logic [3:0] deliver;
  logic [1:0] block_row;
  sums_t      delivered;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deliver <= 4'd0;
    end else begin
      deliver <= {deliver[2:0], valid_1 && last_1 && !half_1};
    end
  end

  always_ff @(posedge clk) begin
    if (valid_1 && last_1 && !half_1) begin
      block_row <= block_row_1;
    end
  end

  always_comb begin
    delivered = ({$bits(sums_t){deliver[0]}} & line_low[0])
              | ({$bits(sums_t){deliver[1]}} & line_high[1])
              | ({$bits(sums_t){deliver[2]}} & line_low[1])
              | ({$bits(sums_t){deliver[3]}} & line_high[2]);
  end

  assign sum_valid = |deliver;
  assign sum_index = {block_row, deliver[2] | deliver[3], deliver[1] | deliver[3]};
  assign sum_uu    = delivered.uu;
  assign sum_vv    = delivered.vv;
  assign sum_uv    = delivered.uv;
  assign sum_uw    = delivered.uw;
  assign sum_vw    = delivered.vw;

  // -------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------

  // The running sums and the hand-off assume that a pair's beats arrive
  // without a gap.
  always_ff @(posedge clk) begin
    if (rst_n && (beat_count != '0)) begin
      assert (in_valid && !in_first)
        else $error("beat missing inside a pair");
    end
  end

endmodule
