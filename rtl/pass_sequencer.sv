// =====================================================================
// pass_sequencer.sv   Pair hand-off, gradient buffers and pass 2
// =====================================================================

module pass_sequencer #(
  parameter  int LANES  = 4,
  localparam int PIXELS = (LANES > 4) ? 4 : LANES
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // pending pair
  input  logic                      pending_valid,
  input  logic [27:0]               pending_vectors,
  input  logic                      pending_in_range,
  input  logic                      pending_tile,
  input  logic [1:0]                pending_source,
  input  logic                      pending_last,
  output logic                      take,
  output logic                      window_open,

  // tile fetch
  output logic                      fetch_start,
  output logic [27:0]               fetch_vectors,
  output logic                      fetch_in_range,
  output logic                      fetch_buffer,
  input  logic                      window_valid,
  input  logic                      window_first,
  input  logic                      reads_done,

  // gradient lanes and correlation sums
  input  logic                      lane_valid,
  input  logic [PIXELS-1:0][63:0]   lane_grad,
  output logic                      correlation_valid,
  output logic                      correlation_first,

  // flow offsets
  input  logic                      offset_valid,
  input  logic [3:0]                offset_index,
  input  logic signed [5:0]         offset_x,
  input  logic signed [5:0]         offset_y,

  // gradient buffers
  output logic [1:0]                grad_enable,
  output logic [1:0]                grad_write,
  output logic [1:0][5:0]           grad_address,
  output logic [255:0]              grad_write_data,
  input  logic [1:0][255:0]         grad_read_data,

  // source queue reads
  output logic [3:0]                source_enable,
  output logic [5:0]                source_address,
  input  logic [3:0][63:0]          source_read_data,

  // refinement and distortion
  output logic                      refine_valid,
  output logic [PIXELS-1:0][63:0]   refine_grad,
  output logic [PIXELS-1:0][15:0]   refine_source,
  output logic signed [5:0]         refine_offset_x,
  output logic signed [5:0]         refine_offset_y,
  input  logic                      refine_done,
  output logic                      distortion_valid,
  output logic                      distortion_first,

  // buffer release
  output logic                      tile_release,
  output logic                      tile_release_buffer,
  output logic                      source_release,
  output logic [1:0]                source_release_slot
);

  localparam int BEATS     = 256 / PIXELS;
  localparam int BEAT_BITS = (PIXELS == 2) ? 7 : 6;
  localparam int STEPS     = 4 / PIXELS;
  localparam int WINDOW    = 16;

  localparam logic [BEAT_BITS-1:0] LAST_BEAT = BEAT_BITS'(BEATS - 1);

  // ---------------------------------------------------------------------
  // Pair start
  // ---------------------------------------------------------------------

  // Starts are exactly one pass apart while pairs are waiting. Acceptance
  // opens in the last 16 cycles of the running pass 1, which bounds the
  // wait in the pending register.
  logic [BEAT_BITS-1:0] interval_q;
  logic                 start_next;
  logic                 start_q;

  assign start_next  = pending_valid & (interval_q == '0);
  assign take        = start_next;
  assign window_open = (interval_q <= BEAT_BITS'(WINDOW));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interval_q <= '0;
      start_q    <= 1'b0;
    end else begin
      start_q <= start_next;
      if (start_next) begin
        interval_q <= LAST_BEAT;
      end else if (interval_q != '0) begin
        interval_q <= interval_q - BEAT_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_next) begin
      fetch_vectors  <= pending_vectors;
      fetch_in_range <= pending_in_range;
      fetch_buffer   <= pending_tile;
    end
  end

  assign fetch_start = start_q;

  // ---------------------------------------------------------------------
  // Pairs waiting for their last tile read and for pass 2
  // ---------------------------------------------------------------------

  // Two small queues in start order: one is popped by the fetch's
  // reads_done, the other when pass 2 of the pair begins.
  logic [1:0] fetch_count_q;
  logic [1:0] fetch_tile_q;
  logic [1:0] fetch_last_q;
  logic       fetch_pop;
  logic [1:0] fetch_after_pop;

  assign fetch_pop       = reads_done;
  assign fetch_after_pop = fetch_count_q - 2'(fetch_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_count_q <= 2'd0;
    end else begin
      fetch_count_q <= fetch_after_pop + 2'(start_next);
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_pop && fetch_count_q == 2'd2) begin
      fetch_tile_q[0] <= fetch_tile_q[1];
      fetch_last_q[0] <= fetch_last_q[1];
    end
    if (start_next && fetch_after_pop == 2'd0) begin
      fetch_tile_q[0] <= pending_tile;
      fetch_last_q[0] <= pending_last;
    end
    if (start_next && fetch_after_pop == 2'd1) begin
      fetch_tile_q[1] <= pending_tile;
      fetch_last_q[1] <= pending_last;
    end
  end

  logic            pass1_last;
  logic            launch_q;
  logic [1:0]      pair_count_q;
  logic [1:0]      pair_after_pop;
  logic [1:0][1:0] pair_source_q;
  logic [1:0]      pair_last_q;

  assign pair_after_pop = pair_count_q - 2'(launch_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_count_q <= 2'd0;
    end else begin
      pair_count_q <= pair_after_pop + 2'(start_next);
    end
  end

  always_ff @(posedge clk) begin
    if (launch_q && pair_count_q == 2'd2) begin
      pair_source_q[0] <= pair_source_q[1];
      pair_last_q[0]   <= pair_last_q[1];
    end
    if (start_next && pair_after_pop == 2'd0) begin
      pair_source_q[0] <= pending_source;
      pair_last_q[0]   <= pending_last;
    end
    if (start_next && pair_after_pop == 2'd1) begin
      pair_source_q[1] <= pending_source;
      pair_last_q[1]   <= pending_last;
    end
  end

  // The tile buffer of a block is free once the last pair's reads are issued
  logic tile_release_q;
  logic tile_release_buffer_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_release_q <= 1'b0;
    end else begin
      tile_release_q <= fetch_pop & fetch_last_q[0];
    end
  end

  always_ff @(posedge clk) begin
    tile_release_buffer_q <= fetch_tile_q[0];
  end

  assign tile_release        = tile_release_q;
  assign tile_release_buffer = tile_release_buffer_q;

  // ---------------------------------------------------------------------
  // Pass 1 gradient buffer writes
  // ---------------------------------------------------------------------

  // The lanes have no reset, so a few beats of a pair cut off by a reset
  // can still leave them. Beats count only while a started pair owes them.
  logic [1:0]           lanes_owed_q;
  logic                 lane_beat;
  logic [BEAT_BITS-1:0] pass1_beat_q;
  logic                 pass1_buffer_q;
  logic [5:0]           pass1_word;
  logic                 pass1_step;
  logic                 pass1_write;

  assign lane_beat         = lane_valid & (lanes_owed_q != 2'd0);
  assign pass1_last        = lane_beat & (pass1_beat_q == LAST_BEAT);
  assign correlation_valid = lane_beat;
  assign correlation_first = lane_beat & (pass1_beat_q == '0);

  if (PIXELS == 2) begin : g_pass1_two
    assign pass1_word = pass1_beat_q[6:1];
    assign pass1_step = pass1_beat_q[0];
  end else begin : g_pass1_four
    assign pass1_word = pass1_beat_q[5:0];
    assign pass1_step = 1'b0;
  end

  assign pass1_write = lane_beat & (pass1_step == 1'(STEPS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lanes_owed_q <= 2'd0;
    end else begin
      lanes_owed_q <= lanes_owed_q + 2'(start_next) - 2'(pass1_last);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass1_beat_q   <= '0;
      pass1_buffer_q <= 1'b0;
    end else if (lane_beat) begin
      pass1_beat_q <= pass1_beat_q + BEAT_BITS'(1);
      if (pass1_last) begin
        pass1_buffer_q <= ~pass1_buffer_q;
      end
    end
  end

  logic       write_q;
  logic       write_buffer_q;
  logic [5:0] write_address_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= pass1_write;
    end
  end

  always_ff @(posedge clk) begin
    if (pass1_write) begin
      write_buffer_q  <= pass1_buffer_q;
      write_address_q <= pass1_word;
    end
  end

  // Lanes of beat k fill word k at four pixels a beat, or half of word
  // k / 2 at two
  for (genvar step = 0; step < STEPS; step++) begin : g_write_data
    logic                    data_clk;
    logic [PIXELS*64-1:0]    data;

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (lane_beat & (pass1_step == 1'(step))),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= lane_grad;
    end

    assign grad_write_data[step*PIXELS*64 +: PIXELS*64] = data;
  end

  // ---------------------------------------------------------------------
  // Flow offsets
  // ---------------------------------------------------------------------

  // Two banks of 16 subblock offsets, one per pair in flight. A bank's
  // valid bits are cleared when pass 2 of its pair ends. A clear and a
  // write in the same cycle lose the write on purpose, so that a solve
  // that runs into the previous pair's pass 2 is caught by the check. The
  // offsets lie in -15 to 15, so an entry keeps five bits of each.
  logic [3:0]            solve_count_q;
  logic                  solve_bank_q;
  logic [1:0][15:0]      offset_known_q;
  logic [1:0][15:0][9:0] offset_table;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solve_count_q <= 4'd0;
      solve_bank_q  <= 1'b0;
    end else if (offset_valid) begin
      solve_count_q <= solve_count_q + 4'd1;
      if (solve_count_q == 4'd15) begin
        solve_bank_q <= ~solve_bank_q;
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar entry = 0; entry < 16; entry++) begin : g_entry
      logic       entry_clk;
      logic [9:0] offsets;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (offset_valid & (solve_bank_q == 1'(bank)) & (offset_index == 4'(entry))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        offsets <= {offset_x[4:0], offset_y[4:0]};
      end

      assign offset_table[bank][entry] = offsets;
    end
  end

  // ---------------------------------------------------------------------
  // Pass 2 reads
  // ---------------------------------------------------------------------

  // Pass 2 of a pair starts two cycles after its last lane beat, once the
  // registered last write has reached the buffer. It walks pass 1's strip
  // order, so word w of the gradient buffer meets source word
  // {w[4:1], w[5], w[0]} and subblock {w[4:3], w[5], w[0]}.
  logic                 pass2_active_q;
  logic [BEAT_BITS-1:0] pass2_beat_q;
  logic                 pass2_buffer_q;
  logic [1:0]           pass2_source_q;
  logic                 pass2_last_q;
  logic                 pass2_end;
  logic [5:0]           pass2_word;
  logic                 pass2_step;
  logic [3:0]           subblock;
  logic                 offset_ready;

  assign pass2_end = pass2_active_q & (pass2_beat_q == LAST_BEAT);

  if (PIXELS == 2) begin : g_pass2_two
    assign pass2_word = pass2_beat_q[6:1];
    assign pass2_step = pass2_beat_q[0];
  end else begin : g_pass2_four
    assign pass2_word = pass2_beat_q[5:0];
    assign pass2_step = 1'b0;
  end

  assign subblock     = {pass2_word[4:3], pass2_word[5], pass2_word[0]};
  assign offset_ready = offset_known_q[pass2_buffer_q][subblock];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_q       <= 1'b0;
      pass2_active_q <= 1'b0;
      pass2_beat_q   <= '0;
      pass2_buffer_q <= 1'b0;
      offset_known_q <= '0;
    end else begin
      launch_q <= pass1_last;
      if (launch_q) begin
        pass2_active_q <= 1'b1;
      end else if (pass2_end) begin
        pass2_active_q <= 1'b0;
      end
      if (pass2_active_q) begin
        pass2_beat_q <= pass2_beat_q + BEAT_BITS'(1);
      end
      if (pass2_end) begin
        pass2_buffer_q <= ~pass2_buffer_q;
      end
      if (offset_valid) begin
        offset_known_q[solve_bank_q][offset_index] <= 1'b1;
      end
      if (pass2_end) begin
        offset_known_q[pass2_buffer_q] <= 16'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch_q) begin
      pass2_source_q <= pair_source_q[0];
      pass2_last_q   <= pair_last_q[0];
    end
  end

  // buffer and queue reads
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      grad_enable[b]  = (write_q & (write_buffer_q == 1'(b))) | (pass2_active_q & (pass2_buffer_q == 1'(b)));
      grad_write[b]   = write_q & (write_buffer_q == 1'(b));
      grad_address[b] = grad_write[b] ? write_address_q : pass2_word;
    end
    for (int s = 0; s < 4; s++) begin
      source_enable[s] = pass2_active_q & (pass2_source_q == 2'(s));
    end
  end

  assign source_address = {pass2_word[4:1], pass2_word[5], pass2_word[0]};

  // The last read of a block's last pair frees its source slot
  logic       source_release_q;
  logic [1:0] source_release_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_release_q <= 1'b0;
    end else begin
      source_release_q <= pass2_end & pass2_last_q;
    end
  end

  always_ff @(posedge clk) begin
    source_release_slot_q <= pass2_source_q;
  end

  assign source_release      = source_release_q;
  assign source_release_slot = source_release_slot_q;

  // ---------------------------------------------------------------------
  // Pass 2 data
  // ---------------------------------------------------------------------

  // Stage 1 looks up the offset while the macros read. Stage 2 registers
  // the macro words, so no refinement logic hangs on a macro output.
  logic        stage1_valid_q;
  logic        stage1_buffer_q;
  logic [1:0]  stage1_source_q;
  logic        stage1_step_q;
  logic [9:0]  stage1_offsets_q;
  logic        refine_valid_q;
  logic        refine_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
      refine_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= pass2_active_q;
      refine_valid_q <= stage1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (pass2_active_q) begin
      stage1_buffer_q  <= pass2_buffer_q;
      stage1_source_q  <= pass2_source_q;
      stage1_step_q    <= pass2_step;
      stage1_offsets_q <= offset_table[pass2_buffer_q][subblock];
    end
  end

  logic [255:0] grad_word;
  logic [63:0]  source_word;

  assign grad_word   = grad_read_data[stage1_buffer_q];
  assign source_word = source_read_data[stage1_source_q];

  clock_gate u_refine_gate (
    .clk         (clk),
    .enable      (stage1_valid_q),
    .test_enable (scan_en),
    .gated_clk   (refine_clk)
  );

  // At two pixels a beat, the step picks the half of the word
  logic [PIXELS-1:0][63:0] step_grad;
  logic [PIXELS-1:0][15:0] step_source;

  if (PIXELS == 2) begin : g_select_two
    assign step_grad   = stage1_step_q ? grad_word[255:128] : grad_word[127:0];
    assign step_source = stage1_step_q ? source_word[63:32] : source_word[31:0];
  end else begin : g_select_four
    assign step_grad   = grad_word;
    assign step_source = source_word;
  end

  logic [4:0] refine_x_q;
  logic [4:0] refine_y_q;

  always_ff @(posedge refine_clk) begin
    refine_grad   <= step_grad;
    refine_source <= step_source;
    refine_x_q    <= stage1_offsets_q[9:5];
    refine_y_q    <= stage1_offsets_q[4:0];
  end

  assign refine_offset_x = 6'($signed(refine_x_q));
  assign refine_offset_y = 6'($signed(refine_y_q));

  assign refine_valid = refine_valid_q;

  // ---------------------------------------------------------------------
  // Distortion beats
  // ---------------------------------------------------------------------

  logic [1:0]           refine_owed_q;
  logic                 refine_beat;
  logic                 refine_last;
  logic [BEAT_BITS-1:0] refine_beat_q;

  assign refine_beat = refine_done & (refine_owed_q != 2'd0);
  assign refine_last = refine_beat & (refine_beat_q == LAST_BEAT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refine_owed_q <= 2'd0;
      refine_beat_q <= '0;
    end else begin
      refine_owed_q <= refine_owed_q + 2'(launch_q) - 2'(refine_last);
      if (refine_beat) begin
        refine_beat_q <= refine_beat_q + BEAT_BITS'(1);
      end
    end
  end

  assign distortion_valid = refine_beat;
  assign distortion_first = refine_beat & (refine_beat_q == '0);

  // ---------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------

  logic [BEAT_BITS-1:0] window_beat_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_beat_q <= '0;
    end else if (window_valid) begin
      window_beat_q <= window_beat_q + BEAT_BITS'(1);
    end
  end

  // Once a pair's stream has begun, every stage takes one beat a cycle
  window_without_stall : assert property (
    @(posedge clk) disable iff (!rst_n)
    (window_beat_q != '0) |-> window_valid
  );

  window_first_in_step : assert property (
    @(posedge clk) disable iff (!rst_n)
    window_valid |-> (window_first == (window_beat_q == '0))
  );

  lanes_without_stall : assert property (
    @(posedge clk) disable iff (!rst_n)
    (pass1_beat_q != '0) |-> lane_beat
  );

  refine_without_stall : assert property (
    @(posedge clk) disable iff (!rst_n)
    (refine_beat_q != '0) |-> refine_beat
  );

  pass2_free_at_handoff : assert property (
    @(posedge clk) disable iff (!rst_n)
    launch_q |-> !pass2_active_q || pass2_end
  );

  // Every offset is solved before pass 2 reaches its subblock
  offset_solved_before_use : assert property (
    @(posedge clk) disable iff (!rst_n)
    pass2_active_q |-> offset_ready
  );

  one_access_per_buffer : assert property (
    @(posedge clk) disable iff (!rst_n)
    write_q && pass2_active_q |-> write_buffer_q != pass2_buffer_q
  );

  queues_within_depth : assert property (
    @(posedge clk) disable iff (!rst_n)
    start_next |-> fetch_after_pop != 2'd2 && pair_after_pop != 2'd2
  );

  pass2_info_present : assert property (
    @(posedge clk) disable iff (!rst_n)
    launch_q |-> pair_count_q != 2'd0
  );

  reads_done_of_known_pair : assert property (
    @(posedge clk) disable iff (!rst_n)
    reads_done |-> fetch_count_q != 2'd0
  );

endmodule
