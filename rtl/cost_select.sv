// =====================================================================
// cost_select.sv   Pair cost, block argmin and result packets
// =====================================================================

module cost_select #(
  parameter int FLAGS = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             port_open,

  // accepted pair
  input  logic             pair_accepted,
  input  logic [15:0]      pair_tag,
  input  logic [3:0]       pair_index,
  input  logic [3:0]       pair_count,
  input  logic             pair_last,
  input  logic             pair_in_range,
  input  logic [15:0]      pair_lambda,

  // rate and distortion
  input  logic             rate_valid,
  input  logic [15:0]      rate,
  input  logic             sad_valid,
  input  logic [23:0]      sad,

  // test status
  input  logic             status_request,
  input  logic             bist_done,
  input  logic             bist_running,
  input  logic             bist_fault,
  input  logic [FLAGS-1:0] bist_pass,
  input  logic [23:0]      bist_cycles,

  // result port
  output logic             res_valid,
  input  logic             res_ready,
  output logic [63:0]      res_data,

  // acceptance state
  output logic             slot_free,
  output logic             context_free,
  output logic             pipeline_empty,
  output logic             status_room
);

  localparam logic [3:0]  TYPE_RESULT  = 4'h8;
  localparam logic [3:0]  TYPE_STATUS  = 4'h9;
  localparam logic [27:0] COST_MAXIMUM = 28'hFFFFFFF;

  // ---------------------------------------------------------------------
  // Pair contexts
  // ---------------------------------------------------------------------

  // A pair's context is written at acceptance and its penalty a few cycles
  // later, when the rate is known. Pairs leave in acceptance order.
  logic [1:0] write_pointer_q;
  logic [1:0] read_pointer_q;
  logic [2:0] occupancy_q;
  logic [1:0] target_q;
  logic       decide_valid_q;

  logic [3:0][15:0] context_tag;
  logic [3:0][3:0]  context_index;
  logic [3:0][3:0]  context_count;
  logic [3:0]       context_last;
  logic [3:0]       context_in_range;
  logic [3:0][23:0] context_penalty;

  logic        penalty_valid;
  logic [23:0] penalty_q;

  for (genvar e = 0; e < 4; e++) begin : g_context
    logic        context_clk;
    logic        penalty_clk;
    logic [15:0] tag;
    logic [3:0]  index;
    logic [3:0]  count;
    logic        last;
    logic        in_range;
    logic [23:0] stored_penalty;

    clock_gate u_context_gate (
      .clk         (clk),
      .enable      (pair_accepted & (write_pointer_q == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (context_clk)
    );

    always_ff @(posedge context_clk) begin
      tag      <= pair_tag;
      index    <= pair_index;
      count    <= pair_count;
      last     <= pair_last;
      in_range <= pair_in_range;
    end

    clock_gate u_penalty_gate (
      .clk         (clk),
      .enable      (penalty_valid & (target_q == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (penalty_clk)
    );

    always_ff @(posedge penalty_clk) begin
      stored_penalty <= penalty_q;
    end

    assign context_tag[e]      = tag;
    assign context_index[e]    = index;
    assign context_count[e]    = count;
    assign context_last[e]     = last;
    assign context_in_range[e] = in_range;
    assign context_penalty[e]  = stored_penalty;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= 2'd0;
      read_pointer_q  <= 2'd0;
      occupancy_q     <= 3'd0;
    end else begin
      if (pair_accepted) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (sad_valid) begin
        read_pointer_q  <= read_pointer_q + 2'd1;
      end
      occupancy_q <= occupancy_q + 3'(pair_accepted) - 3'(decide_valid_q);
    end
  end

  // ---------------------------------------------------------------------
  // Lambda times rate
  // ---------------------------------------------------------------------

  // The product takes two stages: two 16x8 partial products, then their
  // sum already shifted right by 8.
  logic [15:0] lambda_q;
  logic        partial_valid_q;
  logic        penalty_valid_q;
  logic [23:0] product_low_q;
  logic [23:0] product_high_q;

  // The cost path runs a few cycles a pair, so each of its stages has a
  // clock gate on the enable of its registers.
  logic accept_clk;
  logic rate_clk;
  logic partial_clk;

  clock_gate u_accept_gate (
    .clk         (clk),
    .enable      (pair_accepted),
    .test_enable (scan_en),
    .gated_clk   (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    lambda_q <= pair_lambda;
    target_q <= write_pointer_q;
  end

  clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (rate_valid),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  always_ff @(posedge rate_clk) begin
    product_low_q  <= 24'(lambda_q) * 24'(rate[7:0]);
    product_high_q <= 24'(lambda_q) * 24'(rate[15:8]);
  end

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (partial_valid_q),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    penalty_q <= product_high_q + 24'(product_low_q[23:8]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid_q <= 1'b0;
      penalty_valid_q <= 1'b0;
    end else begin
      partial_valid_q <= rate_valid;
      penalty_valid_q <= partial_valid_q;
    end
  end

  assign penalty_valid = penalty_valid_q;

  // ---------------------------------------------------------------------
  // Cost
  // ---------------------------------------------------------------------

  // The oldest context is copied ahead of its distortion, which arrives
  // long after the copy has settled.
  logic [15:0] head_tag_q;
  logic [3:0]  head_index_q;
  logic [3:0]  head_count_q;
  logic        head_last_q;
  logic        head_in_range_q;
  logic [23:0] head_penalty_q;

  always_ff @(posedge clk) begin
    head_tag_q      <= context_tag[read_pointer_q];
    head_index_q    <= context_index[read_pointer_q];
    head_count_q    <= context_count[read_pointer_q];
    head_last_q     <= context_last[read_pointer_q];
    head_in_range_q <= context_in_range[read_pointer_q];
    head_penalty_q  <= context_penalty[read_pointer_q];
  end

  logic        cost_valid_q;
  logic [27:0] cost_q;
  logic [15:0] cost_tag_q;
  logic [3:0]  cost_index_q;
  logic [3:0]  cost_count_q;
  logic        cost_last_q;
  logic        cost_outside_q;

  logic        cost_clk;

  clock_gate u_cost_gate (
    .clk         (clk),
    .enable      (sad_valid),
    .test_enable (scan_en),
    .gated_clk   (cost_clk)
  );

  always_ff @(posedge cost_clk) begin
    cost_q         <= head_in_range_q ? 28'(25'(sad) + 25'(head_penalty_q)) : COST_MAXIMUM;
    cost_tag_q     <= head_tag_q;
    cost_index_q   <= head_index_q;
    cost_count_q   <= head_count_q;
    cost_last_q    <= head_last_q;
    cost_outside_q <= ~head_in_range_q;
  end

  // ---------------------------------------------------------------------
  // Block argmin
  // ---------------------------------------------------------------------

  // The compare is registered, and the best pair is updated a cycle later.
  // Strictly lower replaces, so the earliest pair wins a tie.
  logic        better_q;
  logic        first_q;
  logic [27:0] best_cost_q;
  logic [3:0]  best_index_q;
  logic        outside_q;
  logic [27:0] decide_cost_q;
  logic [15:0] decide_tag_q;
  logic [3:0]  decide_index_q;
  logic [3:0]  decide_count_q;
  logic        decide_last_q;
  logic        decide_outside_q;
  logic [27:0] best_cost;
  logic [3:0]  best_index;
  logic        outside;

  logic        decide_clk;
  logic        best_clk;

  clock_gate u_decide_gate (
    .clk         (clk),
    .enable      (cost_valid_q),
    .test_enable (scan_en),
    .gated_clk   (decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    better_q         <= (cost_index_q == 4'd0) | (cost_q < best_cost_q);
    first_q          <= (cost_index_q == 4'd0);
    decide_cost_q    <= cost_q;
    decide_tag_q     <= cost_tag_q;
    decide_index_q   <= cost_index_q;
    decide_count_q   <= cost_count_q;
    decide_last_q    <= cost_last_q;
    decide_outside_q <= cost_outside_q;
  end

  assign best_cost  = better_q ? decide_cost_q : best_cost_q;
  assign best_index = better_q ? decide_index_q : best_index_q;
  assign outside    = decide_outside_q & (first_q | outside_q);

  clock_gate u_best_gate (
    .clk         (clk),
    .enable      (decide_valid_q),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_cost_q  <= best_cost;
    best_index_q <= best_index;
    outside_q    <= outside;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_valid_q   <= 1'b0;
      decide_valid_q <= 1'b0;
    end else begin
      cost_valid_q   <= sad_valid;
      decide_valid_q <= cost_valid_q;
    end
  end

  // ---------------------------------------------------------------------
  // Result queue
  // ---------------------------------------------------------------------

  // Results wait here until the port register is free. A block result
  // takes the port ahead of a status packet, and a packet on the port is
  // held until it is taken.
  localparam int RESULT_WIDTH = 53;

  logic                    push;
  logic                    transfer;
  logic                    free;
  logic                    take_result;
  logic                    direct;
  logic                    pop;
  logic                    queue_push;
  logic [1:0]              queued_q;
  logic [1:0]              queued_after_pop;
  logic [RESULT_WIDTH-1:0] result;
  logic [RESULT_WIDTH-1:0] entry0;
  logic [RESULT_WIDTH-1:0] entry1;
  logic [RESULT_WIDTH-1:0] head;
  logic                    load0;
  logic                    load1;
  logic                    entry0_clk;
  logic                    entry1_clk;
  logic                    out_valid_q;
  logic                    out_result_q;

  assign push   = decide_valid_q & decide_last_q;
  assign result = {decide_tag_q, best_index, decide_count_q, outside, best_cost};

  // res_ready arrives late, so it only steers load enables, never a data
  // select. Entry 0 takes entry 1 whenever two results are queued, since a
  // push can then only land in entry 1.
  assign transfer         = out_valid_q & res_ready;
  assign free             = ~out_valid_q | res_ready;
  assign take_result      = free & ((queued_q != 2'd0) | push);
  assign direct           = take_result & (queued_q == 2'd0);
  assign pop              = take_result & (queued_q != 2'd0);
  assign queue_push       = push & ~direct;
  assign queued_after_pop = queued_q - 2'(pop);
  assign load0            = (pop & (queued_q == 2'd2)) | (queue_push & (queued_after_pop == 2'd0));
  assign load1            = queue_push & (queued_after_pop == 2'd1);
  assign head             = (queued_q != 2'd0) ? entry0 : result;

  clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (load0),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (load1),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0 <= (queued_q == 2'd2) ? entry1 : result;
  end

  always_ff @(posedge entry1_clk) begin
    entry1 <= result;
  end

  // ---------------------------------------------------------------------
  // Result port
  // ---------------------------------------------------------------------

  // A status packet is loaded only into an idle port with no result
  // waiting, which keeps res_ready out of the status count.
  logic        load_status;
  logic        load_port;
  logic        port_clk;
  logic [7:0]  status_count_q;
  logic [1:0]  held_q;
  logic [63:0] result_word;
  logic [63:0] status_word;
  logic [63:0] port_data;

  assign load_status = ~out_valid_q
                     & (queued_q == 2'd0)
                     & ~push
                     & (status_count_q != 8'd0);
  assign load_port   = take_result | load_status;

  assign result_word = {TYPE_RESULT, head[52:37], head[36:33], head[32:29], 3'b000, head[28], 4'h0, head[27:0]};
  // Pass flag i sits at bit 32 + i, and the free bits up to 56 are 0
  assign status_word = {TYPE_STATUS, bist_done, bist_running, bist_fault, {(25 - FLAGS){1'b0}}, bist_pass, 8'd0, bist_cycles};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_q       <= 2'd0;
      out_valid_q    <= 1'b0;
      out_result_q   <= 1'b0;
      status_count_q <= 8'd0;
      held_q         <= 2'd0;
    end else begin
      queued_q       <= queued_after_pop + 2'(queue_push);
      status_count_q <= status_count_q + 8'(status_request) - 8'(load_status);
      held_q         <= held_q + 2'(pair_accepted & (pair_index == 4'd0)) - 2'(transfer & out_result_q);
      if (free) begin
        out_valid_q  <= load_port;
        out_result_q <= take_result;
      end
    end
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (load_port),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= load_status ? status_word : result_word;
  end

  assign res_valid = out_valid_q & port_open;
  assign res_data  = port_data;

  // Two result slots: a block holds one from its first pair to its result
  assign slot_free      = (held_q < 2'd2);
  assign context_free   = (occupancy_q < 3'd4);
  assign pipeline_empty = (occupancy_q == 3'd0);
  assign status_room    = (status_count_q < 8'd254);

  // ---------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------

  queue_within_slots : assert property (
    @(posedge clk) disable iff (!rst_n)
    queue_push |-> queued_after_pop != 2'd2
  );

  cost_of_known_pair : assert property (
    @(posedge clk) disable iff (!rst_n)
    sad_valid |-> occupancy_q != 3'd0
  );

endmodule
