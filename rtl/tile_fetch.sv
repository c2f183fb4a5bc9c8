// =====================================================================
// tile_fetch.sv    Reference reads, capture and window alignment
// =====================================================================

module tile_fetch #(
  parameter  int LANES  = 4,
  localparam int PIXELS = (LANES > 4) ? 4 : LANES
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_mode,
  input  logic                             scan_en,
  input  logic                             start,
  input  logic [27:0]                      vectors,
  input  logic                             in_range,
  input  logic                             buffer,
  output logic [1:0]                       read_enable,
  output logic [1:0][7:0]                  read_addr_even,
  output logic [1:0][7:0]                  read_addr_odd,
  output logic [1:0]                       read_buffer,
  input  logic [1:0][1:0][1:0][127:0]      read_data,
  input  logic [1:0][1:0][1:0][127:0]      bypass_data,
  output logic                             window_valid,
  output logic                             window_first,
  output logic [1:0][2:0][PIXELS+2:0][9:0] window,
  output logic                             reads_done
);

  // -------------------------------------------------------------------
  // Sizes
  // -------------------------------------------------------------------

  localparam int BEATS      = 256 / PIXELS;
  localparam int GROUPS     = 8 / PIXELS;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int BEAT_BITS  = $clog2(BEATS);
  localparam int ROWS       = 18;
  localparam int SEGMENTS   = 2 * ROWS;
  localparam int SAMPLES    = 11;
  localparam int DEPTH      = 6;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // The queue read of beat 0 happens five cycles after start: reads of
  // rows -1, 0 and 1 are issued in cycles 1 to 3 and the third one is
  // forwarded from the aligner. Slots are released to the fetch LEAD
  // cycles ahead of their last read, which the write latency of three
  // cycles covers.
  localparam int FIRST_LOAD = 5;
  localparam int LEAD       = 3;

  // -------------------------------------------------------------------
  // Segment geometry
  // -------------------------------------------------------------------

  // A segment of 11 samples starts at window column 27 + x + 7 * strip,
  // so strip 0 holds block columns -1 to 9 and strip 1 columns 6 to 16.
  // Its first word is found by comparing x itself against the word
  // boundaries, which keeps the start-cycle path to the first address
  // short.
  function automatic logic reaches(input logic [6:0] x, input logic strip, input int word);
    logic signed [7:0] boundary;
    boundary = 8'(12 * word - 27) - (strip ? 8'sd7 : 8'sd0);
    return $signed({x[6], x}) >= boundary;
  endfunction

  function automatic logic [2:0] word_of(input logic [6:0] x, input logic strip);
    return 3'(reaches(x, strip, 1)) + 3'(reaches(x, strip, 2)) + 3'(reaches(x, strip, 3))
         + 3'(reaches(x, strip, 4)) + 3'(reaches(x, strip, 5));
  endfunction

  function automatic logic [7:0] row_base(input logic [6:0] y);
    return 8'd72 + {y[6], y} + {y, 1'b0};
  endfunction

  // word boundaries 1 and 3 step the even bank, 2 and 4 the odd bank
  function automatic logic [7:0] even_address(input logic [6:0] x, input logic [6:0] y, input logic strip);
    return row_base(y) + 8'(reaches(x, strip, 1)) + 8'(reaches(x, strip, 3));
  endfunction

  function automatic logic [7:0] odd_address(input logic [6:0] x, input logic [6:0] y, input logic strip);
    return row_base(y) + 8'(reaches(x, strip, 2)) + 8'(reaches(x, strip, 4));
  endfunction

  logic [1:0][6:0] vector_x;
  logic [1:0][6:0] vector_y;

  assign vector_x[0] = vectors[27:21];
  assign vector_y[0] = vectors[20:14];
  assign vector_x[1] = vectors[13:7];
  assign vector_y[1] = vectors[6:0];

  logic            pair_in_range;
  logic            pair_buffer;
  logic [1:0][6:0] pair_x;
  logic [1:0][6:0] pair_y;

  always_ff @(posedge clk) begin
    if (start) begin
      pair_in_range <= in_range;
      pair_buffer   <= buffer;
      pair_x        <= vector_x;
      pair_y        <= vector_y;
    end
  end

  // -------------------------------------------------------------------
  // Read issue
  // -------------------------------------------------------------------

  logic                  issue;
  logic [5:0]            to_issue;
  logic [4:0]            issue_row;
  logic                  issue_strip;
  logic [COUNT_BITS-1:0] slots_used;
  logic [5:0]            to_issue_base;
  logic                  issue_next;
  logic [1:0]            release_lead;
  logic [COUNT_BITS-1:0] slots_held;

  assign to_issue_base = start ? 6'(SEGMENTS) : to_issue;
  assign slots_held    = COUNT_BITS'(slots_used - COUNT_BITS'(release_lead));
  assign issue_next    = (to_issue_base != 6'd0) && (slots_held < COUNT_BITS'(DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue       <= 1'b0;
      to_issue    <= 6'd0;
      slots_used  <= '0;
      read_enable <= 2'b00;
      reads_done  <= 1'b0;
    end else begin
      issue       <= issue_next;
      to_issue    <= to_issue_base - 6'(issue_next);
      slots_used  <= slots_held + COUNT_BITS'(issue_next);
      read_enable <= {2{issue_next && (start ? in_range : pair_in_range)}};
      reads_done  <= issue_next && (to_issue_base == 6'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_buffer <= 2'b00;
    end else if (start) begin
      read_buffer <= {2{buffer}};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      issue_row   <= 5'd0;
      issue_strip <= 1'b0;
      for (int r = 0; r < 2; r++) begin
        read_addr_even[r] <= even_address(vector_x[r], vector_y[r], 1'b0);
        read_addr_odd[r]  <= odd_address(vector_x[r], vector_y[r], 1'b0);
      end
    end else if (issue) begin
      if (issue_row == 5'(ROWS - 1)) begin
        issue_row   <= 5'd0;
        issue_strip <= 1'b1;
        for (int r = 0; r < 2; r++) begin
          read_addr_even[r] <= even_address(pair_x[r], pair_y[r], 1'b1);
          read_addr_odd[r]  <= odd_address(pair_x[r], pair_y[r], 1'b1);
        end
      end else begin
        issue_row <= issue_row + 5'd1;
        for (int r = 0; r < 2; r++) begin
          read_addr_even[r] <= read_addr_even[r] + 8'd3;
          read_addr_odd[r]  <= read_addr_odd[r] + 8'd3;
        end
      end
    end
  end

  // -------------------------------------------------------------------
  // Capture select
  // -------------------------------------------------------------------

  // One select bit per reference, word (0 low, 1 high), tile, bank and
  // source (0 macro, 1 test bypass). Exactly one bit of a word is set
  // while a read is in flight, none otherwise.
  logic [1:0][1:0][1:0][1:0][1:0] capture_select;
  logic                           write_select;
  logic [1:0][3:0]                offset_select;
  logic [1:0][2:0]                issue_word;
  logic [1:0][7:0]                issue_column;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      issue_word[r]   = word_of(pair_x[r], issue_strip);
      issue_column[r] = {pair_x[r][6], pair_x[r]} + 8'd27 + (issue_strip ? 8'd7 : 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= 1'b0;
    end else begin
      write_select <= issue;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      offset_select[r] <= 4'(issue_column[r] - 8'd12 * 8'(issue_word[r]));
      for (int word = 0; word < 2; word++) begin
        for (int tile = 0; tile < 2; tile++) begin
          for (int bank = 0; bank < 2; bank++) begin
            for (int source = 0; source < 2; source++) begin
              capture_select[r][word][tile][bank][source] <= issue && pair_in_range
                && (pair_buffer == 1'(tile))
                && ((issue_word[r][0] ^ 1'(word)) == 1'(bank))
                && (test_mode == 1'(source));
            end
          end
        end
      end
    end
  end

  // -------------------------------------------------------------------
  // Capture
  // -------------------------------------------------------------------

  // The high word only ever supplies its first ten samples.
  logic [1:0][11:0][9:0] low_next;
  logic [1:0][9:0][9:0]  high_next;
  logic [1:0][11:0][9:0] capture_low;
  logic [1:0][9:0][9:0]  capture_high;

  // Scan can load any value into the select flops, so the macro select is
  // also closed by test_mode itself. The disabled macros return unknowns,
  // which would otherwise reach the capture registers in a scan capture.
  logic [1:0][1:0][1:0][1:0] macro_select;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int word = 0; word < 2; word++) begin
        for (int tile = 0; tile < 2; tile++) begin
          for (int bank = 0; bank < 2; bank++) begin
            macro_select[r][word][tile][bank] = capture_select[r][word][tile][bank][0] & ~test_mode;
          end
        end
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      low_next[r]  = '0;
      high_next[r] = '0;
      for (int tile = 0; tile < 2; tile++) begin
        for (int bank = 0; bank < 2; bank++) begin
          low_next[r]  = low_next[r] | ({120{macro_select[r][0][tile][bank]}} & read_data[r][tile][bank][119:0]);
          low_next[r]  = low_next[r] | ({120{capture_select[r][0][tile][bank][1]}} & bypass_data[r][tile][bank][119:0]);
          high_next[r] = high_next[r] | ({100{macro_select[r][1][tile][bank]}} & read_data[r][tile][bank][99:0]);
          high_next[r] = high_next[r] | ({100{capture_select[r][1][tile][bank][1]}} & bypass_data[r][tile][bank][99:0]);
        end
      end
    end
  end

  // The capture and its alignment select are clocked only in the cycle
  // after a read, which is the only capture that the row queue takes.
  logic capture_clk;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (write_select),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_low  <= low_next;
    capture_high <= high_next;
  end

  // -------------------------------------------------------------------
  // Alignment
  // -------------------------------------------------------------------

  logic                         write_align;
  logic [1:0][11:0]             align_select;
  logic [1:0][21:0][9:0]        joined;
  logic [1:0][SAMPLES-1:0][9:0] aligned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_align <= 1'b0;
    end else begin
      write_align <= write_select;
    end
  end

  always_ff @(posedge capture_clk) begin
    for (int r = 0; r < 2; r++) begin
      for (int offset = 0; offset < 12; offset++) begin
        align_select[r][offset] <= (offset_select[r] == 4'(offset));
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      joined[r]  = {capture_high[r], capture_low[r]};
      aligned[r] = '0;
      for (int offset = 0; offset < 12; offset++) begin
        for (int i = 0; i < SAMPLES; i++) begin
          aligned[r][i] = aligned[r][i] | ({10{align_select[r][offset]}} & joined[r][offset + i]);
        end
      end
    end
  end

  // -------------------------------------------------------------------
  // Row queue
  // -------------------------------------------------------------------

  logic [DEPTH-1:0]             write_slot;
  logic [1:0][SAMPLES-1:0][9:0] queue [DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= DEPTH'(1);
    end else if (write_align) begin
      write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
    end
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic                         slot_clock;
    logic [1:0][SAMPLES-1:0][9:0] segment;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_align && write_slot[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      segment <= aligned;
    end

    assign queue[slot] = segment;
  end

  // -------------------------------------------------------------------
  // Lead stage of the window reader
  // -------------------------------------------------------------------

  logic [FIRST_LOAD-LEAD-2:0] start_delay;
  logic                       lead_active;
  logic [BEAT_BITS-1:0]       lead_beat;
  logic [GROUP_BITS-1:0]      lead_group;
  logic [3:0]                 lead_row;
  logic                       lead_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_delay <= '0;
    end else begin
      start_delay <= (FIRST_LOAD - LEAD - 1)'({start_delay, start});
    end
  end

  assign lead_group = lead_beat[GROUP_BITS-1:0];
  assign lead_row   = lead_beat[GROUP_BITS+3:GROUP_BITS];
  assign lead_last  = lead_active && (lead_beat == BEAT_BITS'(BEATS - 1));

  always_comb begin
    release_lead = 2'd0;
    if (lead_active && (lead_group == GROUP_BITS'(GROUPS - 1))) begin
      release_lead = (lead_row == 4'd15) ? 2'd3 : 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_active <= 1'b0;
      lead_beat   <= '0;
    end else if (start_delay[FIRST_LOAD-LEAD-2]) begin
      lead_active <= 1'b1;
      lead_beat   <= '0;
    end else if (lead_active) begin
      lead_active <= !lead_last;
      lead_beat   <= lead_beat + BEAT_BITS'(1);
    end
  end

  // -------------------------------------------------------------------
  // Queue read and window
  // -------------------------------------------------------------------

  logic [LEAD-1:0]                  delay_active;
  logic [LEAD-1:0]                  delay_first;
  logic [LEAD-1:0]                  delay_last;
  logic [LEAD-1:0][GROUP_BITS-1:0]  delay_group;
  logic [LEAD-1:0][1:0]             delay_release;
  logic                             load_active;
  logic                             load_first;
  logic                             load_last;
  logic [GROUP_BITS-1:0]            load_group;
  logic [1:0]                       load_release;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_active <= '0;
    end else begin
      delay_active <= LEAD'({delay_active, lead_active});
    end
  end

  always_ff @(posedge clk) begin
    delay_first   <= LEAD'({delay_first, (lead_beat == '0)});
    delay_last    <= LEAD'({delay_last, lead_last});
    delay_group   <= (LEAD * GROUP_BITS)'({delay_group, lead_group});
    delay_release <= (LEAD * 2)'({delay_release, release_lead});
  end

  assign load_active  = delay_active[LEAD-1];
  assign load_first   = delay_first[LEAD-1];
  assign load_last    = delay_last[LEAD-1];
  assign load_group   = delay_group[LEAD-1];
  assign load_release = delay_release[LEAD-1];

  // one-hot slot of the row above the current one
  logic [DEPTH-1:0]      row_slot;
  logic [2:0][DEPTH-1:0] read_slot;

  assign read_slot[0] = row_slot;
  assign read_slot[1] = {row_slot[DEPTH-2:0], row_slot[DEPTH-1]};
  assign read_slot[2] = {row_slot[DEPTH-3:0], row_slot[DEPTH-1:DEPTH-2]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_slot <= DEPTH'(1);
    end else if (load_active) begin
      case (load_release)
        2'd1:    row_slot <= {row_slot[DEPTH-2:0], row_slot[DEPTH-1]};
        2'd3:    row_slot <= {row_slot[DEPTH-4:0], row_slot[DEPTH-1:DEPTH-3]};
        default: row_slot <= row_slot;
      endcase
    end
  end

  // The newest row can still be in the aligner when it is first needed.
  // A slot that is read for the last time in the cycle it is rewritten
  // keeps its old row.
  logic [DEPTH-1:0]                   slot_released;
  logic                               forward;
  logic [2:0][1:0][SAMPLES-1:0][9:0]  row_data;
  logic [1:0][2:0][PIXELS+2:0][9:0]   window_next;

  assign forward = write_align && ((write_slot & read_slot[2] & ~slot_released) != '0);

  always_comb begin
    slot_released = '0;
    if (load_active) begin
      case (load_release)
        2'd1:    slot_released = read_slot[0];
        2'd3:    slot_released = read_slot[0] | read_slot[1] | read_slot[2];
        default: slot_released = '0;
      endcase
    end
  end

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      row_data[row] = '0;
      for (int slot = 0; slot < DEPTH; slot++) begin
        row_data[row] = row_data[row] | ({(2 * SAMPLES * 10){read_slot[row][slot]}} & queue[slot]);
      end
    end
    if (forward) begin
      row_data[2] = aligned;
    end
  end

  // Group g of a row takes the segment's samples PIXELS * g to
  // PIXELS * g + PIXELS + 2.
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int row = 0; row < 3; row++) begin
        for (int column = 0; column < PIXELS + 3; column++) begin
          window_next[r][row][column] = '0;
          for (int group = 0; group < GROUPS; group++) begin
            if (load_group == GROUP_BITS'(group)) begin
              window_next[r][row][column] = row_data[row][r][PIXELS * group + column];
            end
          end
        end
      end
    end
  end

  logic window_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= load_active;
    end
  end

  always_ff @(posedge clk) begin
    window       <= window_next;
    window_first <= load_active && load_first;
    window_last  <= load_last;
  end

  // -------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------

  logic [DEPTH-1:0] slot_filled;
  logic             beat_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_filled <= '0;
    end else begin
      slot_filled <= (slot_filled & ~slot_released) | (write_align ? write_slot : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_due <= 1'b0;
    end else begin
      beat_due <= window_valid && !window_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (start) begin
        assert (to_issue == 6'd0)
          else $error("pair started before the previous pair's reads were issued");
      end
      if (write_align) begin
        assert ((slot_filled & ~slot_released & write_slot) == '0)
          else $error("row queue overrun");
      end
      if (load_active) begin
        assert ((slot_filled & read_slot[0]) != '0 && (slot_filled & read_slot[1]) != '0
                && ((slot_filled & read_slot[2]) != '0 || forward))
          else $error("window row read before it was fetched");
      end
      if (beat_due) begin
        assert (window_valid)
          else $error("gap inside a pair's window stream");
      end
    end
  end

endmodule
