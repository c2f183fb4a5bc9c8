// =====================================================================
// correlation_accumulator.sv   Correlation sums per subblock window
// =====================================================================

module correlation_accumulator #(
  parameter  int LANES  = 4,
  localparam int PIXELS = (LANES > 4) ? 4 : LANES,
  localparam int TERMS  = PIXELS + 1
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           in_valid,
  input  logic                           in_first,
  input  logic [TERMS-1:0][7:0]          term_abs_x,
  input  logic [TERMS-1:0][7:0]          term_abs_y,
  input  logic [TERMS-1:0][8:0]          term_mixed,
  input  logic [TERMS-1:0][10:0]         term_diff_x,
  input  logic [TERMS-1:0][10:0]         term_diff_y,
  output logic                           beat_strip,
  output logic                           sum_valid,
  output logic [3:0]                     sum_index,
  output logic [13:0]                    sum_abs_x,
  output logic [13:0]                    sum_abs_y,
  output logic signed [14:0]             sum_mixed,
  output logic signed [16:0]             sum_diff_x,
  output logic signed [16:0]             sum_diff_y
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

  assign beat       = in_first ? '0 : beat_count;
  assign group      = beat[GROUP_BITS-1:0];
  assign row        = beat[GROUP_BITS+3:GROUP_BITS];
  assign strip      = beat[BEAT_BITS-1];
  assign beat_strip = strip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (in_valid) begin
      beat_count <= beat + BEAT_BITS'(1);
    end
  end

  // -------------------------------------------------------------------
  // Stage 1: sums of a beat
  // -------------------------------------------------------------------

  // Term lane l forms column PIXELS * group + l in strip 0 and column
  // PIXELS * group + l + 7 in strip 1. A beat owns the columns of its
  // pixels, and also the neighbour column (8 or 7) in the strip's last or
  // first group. The main sum of the owned columns belongs to the subblock
  // column of the beat's pixels. The shared term is the one owned column
  // (3 or 4, 11 or 12) that the window of the strip's other subblock
  // column also covers. Columns 0 and 15 count twice, and so do rows 0
  // and 15, whose sums are doubled here.
  typedef struct packed {
    logic [11:0]        abs_x;
    logic [11:0]        abs_y;
    logic signed [12:0] mixed;
    logic signed [14:0] diff_x;
    logic signed [14:0] diff_y;
  } beat_t;

  typedef struct packed {
    logic [8:0]         abs_x;
    logic [8:0]         abs_y;
    logic signed [9:0]  mixed;
    logic signed [11:0] diff_x;
    logic signed [11:0] diff_y;
  } share_t;

  function automatic beat_t widen(input logic [7:0] abs_x, input logic [7:0] abs_y, input logic [8:0] mixed,
                                  input logic [10:0] diff_x, input logic [10:0] diff_y);
    beat_t result;
    result.abs_x  = 12'(abs_x);
    result.abs_y  = 12'(abs_y);
    result.mixed  = 13'($signed(mixed));
    result.diff_x = 15'($signed(diff_x));
    result.diff_y = 15'($signed(diff_y));
    return result;
  endfunction

  function automatic beat_t add(input beat_t a, input beat_t b);
    beat_t result;
    result.abs_x  = a.abs_x + b.abs_x;
    result.abs_y  = a.abs_y + b.abs_y;
    result.mixed  = a.mixed + b.mixed;
    result.diff_x = a.diff_x + b.diff_x;
    result.diff_y = a.diff_y + b.diff_y;
    return result;
  endfunction

  // weight 0, 1 or 2
  function automatic beat_t weigh(input beat_t term, input logic [1:0] weight);
    beat_t result;
    result = '0;
    if (weight == 2'd1) begin
      result = term;
    end else if (weight == 2'd2) begin
      result.abs_x  = term.abs_x << 1;
      result.abs_y  = term.abs_y << 1;
      result.mixed  = term.mixed <<< 1;
      result.diff_x = term.diff_x <<< 1;
      result.diff_y = term.diff_y <<< 1;
    end
    return result;
  endfunction

  beat_t [TERMS-1:0] terms;

  always_comb begin
    for (int lane = 0; lane < TERMS; lane++) begin
      terms[lane] = widen(term_abs_x[lane], term_abs_y[lane], term_mixed[lane], term_diff_x[lane],
                          term_diff_y[lane]);
    end
  end

  logic       first_group;
  logic       last_group;
  logic       before_middle;
  logic       after_middle;
  logic       edge_row;
  logic [1:0] weight_first;
  logic [1:0] weight_last;

  assign first_group   = (group == '0);
  assign last_group    = (group == GROUP_BITS'(GROUPS - 1));
  assign before_middle = (group == GROUP_BITS'(GROUPS / 2 - 1));
  assign after_middle  = (group == GROUP_BITS'(GROUPS / 2));
  assign edge_row      = (row == 4'd0) || (row == 4'd15);
  assign weight_first  = 2'(!strip) + 2'(first_group);
  assign weight_last   = 2'(strip) + 2'(last_group);

  beat_t  main_sum;
  beat_t  shared_term;
  share_t shared_sum;

  always_comb begin
    main_sum = add(weigh(terms[0], weight_first), weigh(terms[TERMS-1], weight_last));
    for (int lane = 1; lane < TERMS - 1; lane++) begin
      main_sum = add(main_sum, terms[lane]);
    end
    main_sum = weigh(main_sum, edge_row ? 2'd2 : 2'd1);
  end

  always_comb begin
    if (before_middle) begin
      shared_term = strip ? terms[TERMS-1] : terms[TERMS-2];
    end else if (after_middle) begin
      shared_term = strip ? terms[1] : terms[0];
    end else begin
      shared_term = '0;
    end
    shared_term = weigh(shared_term, edge_row ? 2'd2 : 2'd1);
  end

  assign shared_sum.abs_x  = 9'(shared_term.abs_x);
  assign shared_sum.abs_y  = 9'(shared_term.abs_y);
  assign shared_sum.mixed  = 10'(shared_term.mixed);
  assign shared_sum.diff_x = 12'(shared_term.diff_x);
  assign shared_sum.diff_y = 12'(shared_term.diff_y);

  logic       valid_1;
  logic       right_1;
  logic       first_1;
  logic       last_1;
  logic       strip_1;
  logic [3:0] row_1;
  beat_t      main_1;
  share_t     shared_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    right_1 <= group[GROUP_BITS-1];
    first_1 <= first_group;
    last_1  <= last_group;
    strip_1 <= strip;
    row_1   <= row;
    main_1  <= main_sum;
    shared_1 <= shared_sum;
  end

  // -------------------------------------------------------------------
  // Stage 2: window sums
  // -------------------------------------------------------------------

  // Two running sums per subblock column, one for the even and one for
  // the odd subblock rows. Window row 4j + 3 starts the sums of subblock
  // row j + 1 beside those of row j, and row 4j + 4 ends those of row j.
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

  beat_t            shared_wide;
  beat_t [1:0]      contribution;
  sums_t [1:0][1:0] window_sum;

  assign shared_wide.abs_x  = 12'(shared_1.abs_x);
  assign shared_wide.abs_y  = 12'(shared_1.abs_y);
  assign shared_wide.mixed  = 13'(shared_1.mixed);
  assign shared_wide.diff_x = 15'(shared_1.diff_x);
  assign shared_wide.diff_y = 15'(shared_1.diff_y);

  assign contribution[0] = right_1 ? shared_wide : main_1;
  assign contribution[1] = right_1 ? main_1 : shared_wide;

  for (genvar side = 0; side < 2; side++) begin : g_side
    for (genvar parity = 0; parity < 2; parity++) begin : g_parity
      logic  own;
      logic  enable;
      logic  clear;
      beat_t addend;
      sums_t current;
      sums_t next;
      sums_t held;
      logic  sum_clk;

      assign own    = (block_row[0] == 1'(parity));
      assign enable = valid_1 && (own || starts_next || ends_previous);
      assign clear  = first_1 && (own ? (row_1 == 4'd0) : starts_next);
      assign addend = contribution[side];

      always_comb begin
        current     = clear ? '0 : window_sum[side][parity];
        next.abs_x  = current.abs_x + 14'(addend.abs_x);
        next.abs_y  = current.abs_y + 14'(addend.abs_y);
        next.mixed  = current.mixed + 15'(addend.mixed);
        next.diff_x = current.diff_x + 17'(addend.diff_x);
        next.diff_y = current.diff_y + 17'(addend.diff_y);
      end

      clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
      );

      always_ff @(posedge sum_clk) begin
        held <= next;
      end

      assign window_sum[side][parity] = held;
    end
  end

  // -------------------------------------------------------------------
  // Hand-off to the solver
  // -------------------------------------------------------------------

  // Both subblocks of a strip finish on the last beat of a row. The left
  // one leaves in the next cycle and the right one a cycle later. Neither
  // sum changes before the row that restarts it, three rows on.
  logic       finish;
  logic       deliver_left;
  logic       deliver_right;
  logic       done_parity;
  logic [1:0] done_row;
  logic       done_strip;

  assign finish = valid_1 && last_1 && (ends_previous || (row_1 == 4'd15));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deliver_left  <= 1'b0;
      deliver_right <= 1'b0;
    end else begin
      deliver_left  <= finish;
      deliver_right <= deliver_left;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      done_parity <= (row_1 == 4'd15) ? 1'b1 : !block_row[0];
      done_row    <= (row_1 == 4'd15) ? 2'd3 : block_row - 2'd1;
      done_strip  <= strip_1;
    end
  end

  sums_t delivered;

  assign delivered = window_sum[deliver_right][done_parity];

  assign sum_valid  = deliver_left || deliver_right;
  assign sum_index  = {done_row, done_strip, deliver_right};
  assign sum_abs_x  = delivered.abs_x;
  assign sum_abs_y  = delivered.abs_y;
  assign sum_mixed  = delivered.mixed;
  assign sum_diff_x = delivered.diff_x;
  assign sum_diff_y = delivered.diff_y;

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
