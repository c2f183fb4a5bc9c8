// =====================================================================
// wide_tile_fetch.sv   Sixteen-pixel strip reads, capture and alignment
// =====================================================================

module wide_tile_fetch (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic                        start,
  input  logic [27:0]                 vectors,
  input  logic                        in_range,
  input  logic                        buffer,
  output logic [1:0]                  read_enable,
  output logic [1:0][7:0]             read_addr_even,
  output logic [1:0][7:0]             read_addr_odd,
  output logic [1:0]                  read_buffer,
  input  logic [1:0][1:0][1:0][255:0] read_data,
  input  logic [1:0][1:0][1:0][255:0] bypass_data,
  output logic                        window_valid,
  output logic                        window_first,
  output logic [1:0][2:0][10:0][9:0]  window,
  output logic                        reads_done
);

  // -------------------------------------------------------------------
  // Sizes
  // -------------------------------------------------------------------

  localparam int PIXELS     = 8;
  localparam int BEATS      = 32;
  localparam int BEAT_BITS  = 5;
  localparam int ROWS       = 18;
  localparam int SEGMENT    = 18;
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

  // A segment covers window columns 27 + x to 44 + x. It is read from
  // words 0 and 1 of its row when it starts in word 0, and from words 1
  // and 2 otherwise, so the pair only depends on x >= -3.
  function automatic logic upper_pair(input logic [6:0] x);
    return $signed(x) >= -7'sd3;
  endfunction

  function automatic logic [4:0] segment_offset(input logic [6:0] x);
    return x[4:0] + (upper_pair(x) ? 5'd3 : 5'd27);
  endfunction

  // Word index of row -1: 3 * (24 + y) plus the pair's first word
  function automatic logic [7:0] first_index(input logic [6:0] x, input logic [6:0] y);
    return 8'd72 + {y[6], y} + {y, 1'b0} + 8'(upper_pair(x));
  endfunction

  logic [1:0][6:0] vector_x;
  logic [1:0][6:0] vector_y;
  logic [1:0][7:0] start_index;

  assign vector_x[0] = vectors[27:21];
  assign vector_y[0] = vectors[20:14];
  assign vector_x[1] = vectors[13:7];
  assign vector_y[1] = vectors[6:0];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      start_index[r] = first_index(vector_x[r], vector_y[r]);
    end
  end

  logic            pair_in_range;
  logic            pair_buffer;
  logic [1:0][4:0] pair_offset;

  always_ff @(posedge clk) begin
    if (start) begin
      pair_in_range <= in_range;
      pair_buffer   <= buffer;
      for (int r = 0; r < 2; r++) begin
        pair_offset[r] <= segment_offset(vector_x[r]);
      end
    end
  end

  // -------------------------------------------------------------------
  // Read issue
  // -------------------------------------------------------------------

  logic                  issue;
  logic [4:0]            to_issue;
  logic [COUNT_BITS-1:0] slots_used;
  logic [4:0]            to_issue_base;
  logic                  issue_next;
  logic [1:0]            release_lead;
  logic [COUNT_BITS-1:0] slots_held;

  assign to_issue_base = start ? 5'(ROWS) : to_issue;
  assign slots_held    = COUNT_BITS'(slots_used - COUNT_BITS'(release_lead));
  assign issue_next    = (to_issue_base != 5'd0) && (slots_held < COUNT_BITS'(DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue       <= 1'b0;
      to_issue    <= 5'd0;
      slots_used  <= '0;
      read_enable <= 2'b00;
      reads_done  <= 1'b0;
    end else begin
      issue       <= issue_next;
      to_issue    <= to_issue_base - 5'(issue_next);
      slots_used  <= slots_held + COUNT_BITS'(issue_next);
      read_enable <= {2{issue_next && (start ? in_range : pair_in_range)}};
      reads_done  <= issue_next && (to_issue_base == 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_buffer <= 2'b00;
    end else if (start) begin
      read_buffer <= {2{buffer}};
    end
  end

  // The row's first word is even and odd in turn. An even first word
  // shares its address with the odd word after it, while the even word
  // after an odd first word sits one address higher.
  logic [1:0] read_odd;

  always_ff @(posedge clk) begin
    if (start) begin
      for (int r = 0; r < 2; r++) begin
        read_addr_even[r] <= 8'((9'(start_index[r]) + 9'd1) >> 1);
        read_addr_odd[r]  <= start_index[r] >> 1;
        read_odd[r]       <= start_index[r][0];
      end
    end else if (issue) begin
      for (int r = 0; r < 2; r++) begin
        read_addr_even[r] <= read_addr_even[r] + (read_odd[r] ? 8'd1 : 8'd2);
        read_addr_odd[r]  <= read_addr_odd[r] + (read_odd[r] ? 8'd2 : 8'd1);
        read_odd[r]       <= ~read_odd[r];
      end
    end
  end

  // -------------------------------------------------------------------
  // Capture select
  // -------------------------------------------------------------------

  // One select bit per reference, word (0 first, 1 second), tile, bank
  // and source (0 macro, 1 test bypass). Exactly one bit of a word is set
  // while a read is in flight, none otherwise.
  logic [1:0][1:0][1:0][1:0][1:0] capture_select;
  logic                           write_select;
  logic [1:0][4:0]                offset_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= 1'b0;
    end else begin
      write_select <= issue;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      offset_select[r] <= pair_offset[r];
      for (int word = 0; word < 2; word++) begin
        for (int tile = 0; tile < 2; tile++) begin
          for (int bank = 0; bank < 2; bank++) begin
            for (int source = 0; source < 2; source++) begin
              capture_select[r][word][tile][bank][source] <= issue && pair_in_range
                && (pair_buffer == 1'(tile))
                && ((read_odd[r] ^ 1'(word)) == 1'(bank))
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

  logic [1:0][23:0][9:0] first_next;
  logic [1:0][23:0][9:0] second_next;
  logic [1:0][23:0][9:0] capture_first;
  logic [1:0][23:0][9:0] capture_second;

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
      first_next[r]  = '0;
      second_next[r] = '0;
      for (int tile = 0; tile < 2; tile++) begin
        for (int bank = 0; bank < 2; bank++) begin
          first_next[r]  = first_next[r] | ({240{macro_select[r][0][tile][bank]}} & read_data[r][tile][bank][239:0]);
          first_next[r]  = first_next[r] | ({240{capture_select[r][0][tile][bank][1]}} & bypass_data[r][tile][bank][239:0]);
          second_next[r] = second_next[r] | ({240{macro_select[r][1][tile][bank]}} & read_data[r][tile][bank][239:0]);
          second_next[r] = second_next[r] | ({240{capture_select[r][1][tile][bank][1]}} & bypass_data[r][tile][bank][239:0]);
        end
      end
    end
  end

  // The capture and its alignment shift are clocked only in the cycle
  // after a read, which is the only capture that the row queue takes.
  logic capture_clk;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (write_select),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_first  <= first_next;
    capture_second <= second_next;
  end

  // -------------------------------------------------------------------
  // Alignment
  // -------------------------------------------------------------------

  // The segment is shifted out of the 48 captured samples in five binary
  // steps, widest first, each step keeping only the samples still needed.
  logic                       write_align;
  logic [1:0][4:0]            align_shift;
  logic [1:0][47:0][9:0]      joined;
  logic [1:0][32:0][9:0]      shifted_16;
  logic [1:0][24:0][9:0]      shifted_8;
  logic [1:0][20:0][9:0]      shifted_4;
  logic [1:0][18:0][9:0]      shifted_2;
  logic [1:0][SEGMENT-1:0][9:0] aligned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_align <= 1'b0;
    end else begin
      write_align <= write_select;
    end
  end

  always_ff @(posedge capture_clk) begin
    align_shift <= offset_select;
  end

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      joined[r] = {capture_second[r], capture_first[r]};
      for (int i = 0; i < 33; i++) begin
        shifted_16[r][i] = align_shift[r][4] ? joined[r][i + 16] : joined[r][i];
      end
      for (int i = 0; i < 25; i++) begin
        shifted_8[r][i] = align_shift[r][3] ? shifted_16[r][i + 8] : shifted_16[r][i];
      end
      for (int i = 0; i < 21; i++) begin
        shifted_4[r][i] = align_shift[r][2] ? shifted_8[r][i + 4] : shifted_8[r][i];
      end
      for (int i = 0; i < 19; i++) begin
        shifted_2[r][i] = align_shift[r][1] ? shifted_4[r][i + 2] : shifted_4[r][i];
      end
      for (int i = 0; i < SEGMENT; i++) begin
        aligned[r][i] = align_shift[r][0] ? shifted_2[r][i + 1] : shifted_2[r][i];
      end
    end
  end

  // -------------------------------------------------------------------
  // Row queue
  // -------------------------------------------------------------------

  logic [DEPTH-1:0]                write_slot;
  logic [1:0][SEGMENT-1:0][9:0]    queue [DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= DEPTH'(1);
    end else if (write_align) begin
      write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
    end
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic                         slot_clock;
    logic [1:0][SEGMENT-1:0][9:0] segment;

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
  logic                       lead_half;
  logic [3:0]                 lead_row;
  logic                       lead_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_delay <= '0;
    end else begin
      start_delay <= (FIRST_LOAD - LEAD - 1)'({start_delay, start});
    end
  end

  assign lead_half = lead_beat[0];
  assign lead_row  = lead_beat[4:1];
  assign lead_last = lead_active && (lead_beat == BEAT_BITS'(BEATS - 1));

  always_comb begin
    release_lead = 2'd0;
    if (lead_active && lead_half) begin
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

  logic [LEAD-1:0]      delay_active;
  logic [LEAD-1:0]      delay_first;
  logic [LEAD-1:0]      delay_last;
  logic [LEAD-1:0]      delay_half;
  logic [LEAD-1:0][1:0] delay_release;
  logic                 load_active;
  logic                 load_first;
  logic                 load_last;
  logic                 load_half;
  logic [1:0]           load_release;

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
    delay_half    <= LEAD'({delay_half, lead_half});
    delay_release <= (LEAD * 2)'({delay_release, release_lead});
  end

  assign load_active  = delay_active[LEAD-1];
  assign load_first   = delay_first[LEAD-1];
  assign load_last    = delay_last[LEAD-1];
  assign load_half    = delay_half[LEAD-1];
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
  logic [2:0][1:0][SEGMENT-1:0][9:0]  row_data;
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
        row_data[row] = row_data[row] | ({(2 * SEGMENT * 10){read_slot[row][slot]}} & queue[slot]);
      end
    end
    if (forward) begin
      row_data[2] = aligned;
    end
  end

  // Half h of a row takes segment samples 7h to 7h + 10, block columns
  // -1 to 9 or 6 to 16
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int row = 0; row < 3; row++) begin
        for (int column = 0; column < PIXELS + 3; column++) begin
          window_next[r][row][column] = load_half ? row_data[row][r][PIXELS - 1 + column] : row_data[row][r][column];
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
        assert (to_issue == 5'd0)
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
