// =====================================================================
// wide_correlation_accumulator.sv   Subblock sums at eight pixels a beat
// =====================================================================

module wide_correlation_accumulator (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic                 in_first,
  input  logic [8:0][7:0]      term_abs_x,
  input  logic [8:0][7:0]      term_abs_y,
  input  logic [8:0][8:0]      term_mixed,
  input  logic [8:0][10:0]     term_diff_x,
  input  logic [8:0][10:0]     term_diff_y,
  output logic                 beat_half,
  output logic                 sum_valid,
  output logic [3:0]           sum_index,
  output logic [13:0]          sum_abs_x,
  output logic [13:0]          sum_abs_y,
  output logic signed [14:0]   sum_mixed,
  output logic signed [16:0]   sum_diff_x,
  output logic signed [16:0]   sum_diff_y
);

  // -------------------------------------------------------------------
  // Beat position
  // -------------------------------------------------------------------

  // Beat 2y + h carries the terms of row y, columns 0 to 8 for h = 0 and
  // 7 to 15 for h = 1, one column a lane. Its two row sums belong to
  // subblock columns 2h and 2h + 1.
  logic [4:0] beat_count;
  logic [4:0] beat;
  logic       half;

  assign beat      = in_first ? '0 : beat_count;
  assign half      = beat[0];
  assign beat_half = half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (in_valid) begin
      beat_count <= beat + 5'd1;
    end
  end

  // -------------------------------------------------------------------
  // Stage 1: row sums of the two subblock columns
  // -------------------------------------------------------------------

  typedef struct packed {
    logic [11:0]        abs_x;
    logic [11:0]        abs_y;
    logic signed [12:0] mixed;
    logic signed [14:0] diff_x;
    logic signed [14:0] diff_y;
  } row_t;

  function automatic row_t widen(input logic [7:0] abs_x, input logic [7:0] abs_y, input logic [8:0] mixed,
                                 input logic [10:0] diff_x, input logic [10:0] diff_y);
    row_t result;
    result.abs_x  = 12'(abs_x);
    result.abs_y  = 12'(abs_y);
    result.mixed  = 13'($signed(mixed));
    result.diff_x = 15'($signed(diff_x));
    result.diff_y = 15'($signed(diff_y));
    return result;
  endfunction

  function automatic row_t add(input row_t a, input row_t b);
    row_t result;
    result.abs_x  = a.abs_x + b.abs_x;
    result.abs_y  = a.abs_y + b.abs_y;
    result.mixed  = a.mixed + b.mixed;
    result.diff_x = a.diff_x + b.diff_x;
    result.diff_y = a.diff_y + b.diff_y;
    return result;
  endfunction

  function automatic row_t double(input row_t term);
    row_t result;
    result.abs_x  = term.abs_x << 1;
    result.abs_y  = term.abs_y << 1;
    result.mixed  = term.mixed <<< 1;
    result.diff_x = term.diff_x <<< 1;
    result.diff_y = term.diff_y <<< 1;
    return result;
  endfunction

  row_t [8:0] terms;

  always_comb begin
    for (int lane = 0; lane < 9; lane++) begin
      terms[lane] = widen(term_abs_x[lane], term_abs_y[lane], term_mixed[lane], term_diff_x[lane],
                          term_diff_y[lane]);
    end
  end

  // Left window: columns 0, 0 to 4 or 7 to 12. Right window: columns 3 to
  // 8 or 11 to 15, 15. The sixth term of each is chosen by the half. Rows
  // 0 and 15 count twice, and their sums are doubled here.
  logic edge_row;
  row_t left_sum;
  row_t right_sum;

  assign edge_row = (beat[4:1] == 4'd0) || (beat[4:1] == 4'd15);

  always_comb begin
    left_sum  = add(terms[0], half ? terms[5] : terms[0]);
    right_sum = half ? terms[8] : terms[3];
    for (int lane = 1; lane < 5; lane++) begin
      left_sum = add(left_sum, terms[lane]);
    end
    for (int lane = 4; lane < 9; lane++) begin
      right_sum = add(right_sum, terms[lane]);
    end
    if (edge_row) begin
      left_sum  = double(left_sum);
      right_sum = double(right_sum);
    end
  end

  logic          valid_1;
  logic          half_1;
  logic [3:0]    row_1;
  row_t [1:0]    rows_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    half_1 <= half;
    row_1  <= beat[4:1];
    rows_1 <= {right_sum, left_sum};
  end

  // -------------------------------------------------------------------
  // Stage 2: window sums
  // -------------------------------------------------------------------

  // Two running sums per subblock column, one for the even and one for
  // the odd subblock rows. Window row 4j + 3 starts the sums of subblock
  // row j + 1 beside those of row j, and row 4j + 4 ends those of row j.
  // The halves of a row take turns on one adder per side and parity.
  typedef struct packed {
    logic [13:0]        abs_x;
    logic [13:0]        abs_y;
    logic signed [14:0] mixed;
    logic signed [16:0] diff_x;
    logic signed [16:0] diff_y;
  } sums_t;

  logic [1:0] quarter;
  logic [1:0] block_row;
  logic       starts_next;
  logic       ends_previous;

  assign quarter       = row_1[1:0];
  assign block_row     = row_1[3:2];
  assign starts_next   = (quarter == 2'd3) && (row_1 != 4'd15);
  assign ends_previous = (quarter == 2'd0) && (row_1 != 4'd0);

  // index [column][parity]
  sums_t [3:0][1:0] window_sum;

  for (genvar side = 0; side < 2; side++) begin : g_side
    for (genvar parity = 0; parity < 2; parity++) begin : g_parity
      logic  own;
      logic  enable;
      logic  clear;
      row_t  addend;
      sums_t current;
      sums_t next;

      assign own    = (block_row[0] == 1'(parity));
      assign enable = valid_1 && (own || starts_next || ends_previous);
      assign clear  = own ? (row_1 == 4'd0) : starts_next;
      assign addend = rows_1[side];

      always_comb begin
        if (clear) begin
          current = '0;
        end else begin
          current = half_1 ? window_sum[side + 2][parity] : window_sum[side][parity];
        end
        next.abs_x  = current.abs_x + 14'(addend.abs_x);
        next.abs_y  = current.abs_y + 14'(addend.abs_y);
        next.mixed  = current.mixed + 15'(addend.mixed);
        next.diff_x = current.diff_x + 17'(addend.diff_x);
        next.diff_y = current.diff_y + 17'(addend.diff_y);
      end

      for (genvar h = 0; h < 2; h++) begin : g_half
        logic  sum_clk;
        sums_t held;

        clock_gate u_sum_gate (
          .clk         (clk),
          .enable      (enable && (half_1 == 1'(h))),
          .test_enable (scan_en),
          .gated_clk   (sum_clk)
        );

        always_ff @(posedge sum_clk) begin
          held <= next;
        end

        assign window_sum[2 * h + side][parity] = held;
      end
    end
  end

  // -------------------------------------------------------------------
  // Hand-off to the solver
  // -------------------------------------------------------------------

  // The four subblocks of a subblock row finish two with the row's first
  // half and two with its second. They leave one a cycle in column
  // order, and none of the four sums changes before the row that
  // restarts it, three rows on.
  logic       finish;
  logic [3:0] deliver;
  logic       done_parity;
  logic [1:0] done_row;

  assign finish = valid_1 && !half_1 && (ends_previous || (row_1 == 4'd15));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deliver <= 4'd0;
    end else begin
      deliver <= {deliver[2:0], finish};
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      done_parity <= (row_1 == 4'd15) ? 1'b1 : !block_row[0];
      done_row    <= (row_1 == 4'd15) ? 2'd3 : block_row - 2'd1;
    end
  end

  logic [1:0] done_column;
  sums_t      delivered;

  always_comb begin
    done_column = 2'd0;
    for (int column = 1; column < 4; column++) begin
      if (deliver[column]) begin
        done_column = 2'(column);
      end
    end
  end

  assign delivered = window_sum[done_column][done_parity];

  assign sum_valid  = |deliver;
  assign sum_index  = {done_row, done_column};
  assign sum_abs_x  = delivered.abs_x;
  assign sum_abs_y  = delivered.abs_y;
  assign sum_mixed  = delivered.mixed;
  assign sum_diff_x = delivered.diff_x;
  assign sum_diff_y = delivered.diff_y;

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
