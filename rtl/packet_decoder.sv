// =====================================================================
// packet_decoder.sv   Candidate packet decode and pending pair
// =====================================================================

module packet_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        port_open,

  // candidate port
  input  logic        cand_valid,
  output logic        cand_ready,
  input  logic [63:0] cand_data,

  // buffer and pipeline state
  input  logic [1:0]  tile_full,
  input  logic [3:0]  source_full,
  input  logic        tile_partial,
  input  logic        source_partial,
  input  logic        ref_ready_state,
  input  logic        src_ready_state,
  input  logic        window_open,
  input  logic        take,
  input  logic        slot_free,
  input  logic        context_free,
  input  logic        pipeline_empty,
  input  logic        status_room,
  input  logic        bist_active,

  // test entry
  output logic        start_seen,
  output logic        start_waiting,
  output logic        test_lock,
  output logic        loader_clear,
  output logic        bist_start,

  // accepted pair
  output logic        pending_valid,
  output logic        pair_accepted,
  output logic [27:0] pair_vectors,
  output logic        pair_in_range,
  output logic        pair_tile,
  output logic [1:0]  pair_source,
  output logic        pair_last,
  output logic [15:0] pair_tag,
  output logic [3:0]  pair_index,
  output logic [3:0]  pair_count,
  output logic [15:0] pair_lambda,
  output logic [5:0]  rate_index_x0,
  output logic [5:0]  rate_index_y0,
  output logic [5:0]  rate_index_x1,
  output logic [5:0]  rate_index_y1,

  // configuration and status
  output logic        rate_write,
  output logic        rate_table,
  output logic [5:0]  rate_address,
  output logic [27:0] rate_entry,
  output logic        status_request
);

  localparam logic [3:0] TYPE_HEADER = 4'h1;
  localparam logic [3:0] TYPE_PAIR   = 4'h2;
  localparam logic [3:0] TYPE_LAMBDA = 4'h3;
  localparam logic [3:0] TYPE_RATE   = 4'h4;
  localparam logic [3:0] TYPE_BIST   = 4'h5;

  typedef enum logic [1:0] {
    LOCK_IDLE,
    LOCK_ARMED,
    LOCK_RUN
  } lock_state_t;

  // Magnitude of a vector difference, saturated to the table depth. Both
  // differences are formed at once and the sign of one picks the other, so
  // the path holds a single carry chain.
  function automatic logic [5:0] rate_index(input logic [6:0] vector, input logic [6:0] predictor);
    logic [7:0] forward;
    logic [7:0] backward;
    logic [7:0] magnitude;
    forward   = {vector[6], vector} - {predictor[6], predictor};
    backward  = {predictor[6], predictor} - {vector[6], vector};
    magnitude = forward[7] ? backward : forward;
    return magnitude[6] ? 6'd63 : magnitude[5:0];
  endfunction

  function automatic logic inside_limit(input logic [6:0] component, input logic [6:0] limit);
    return (signed'(component) >= -signed'(limit)) && (signed'(component) <= signed'(limit));
  endfunction

  // ---------------------------------------------------------------------
  // Held packet
  // ---------------------------------------------------------------------

  // Ready is registered from the packet seen at the port in the previous
  // cycle. The sender holds its packet until the transfer, so this copy is
  // the transferred packet and all decode below works from flops.
  logic        packet_clk;
  logic [63:0] packet;

  clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (cand_valid),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    packet <= cand_data;
  end

  logic       ready_q;
  logic       locked_grant_q;
  logic       transfer;
  logic [3:0] packet_type;
  logic       packet_status;

  assign transfer      = cand_valid & ready_q;
  assign packet_type   = packet[63:60];
  assign packet_status = packet[0];

  // ---------------------------------------------------------------------
  // Packet decode
  // ---------------------------------------------------------------------

  logic        open_q;
  logic [3:0]  pair_index_q;
  logic        block_tile_q;
  logic [1:0]  block_source_q;
  logic        next_tile_q;
  logic [1:0]  next_source_q;
  logic        pending_q;
  logic [15:0] lambda_q;
  lock_state_t lock_state_q;
  logic        locked;

  logic        normal;
  logic        accept_header;
  logic        accept_pair;
  logic        accept_lambda;
  logic        accept_rate;
  logic        accept_start;
  logic        accept_status;

  // A grant made during a test only discards, even if the test ends first
  assign normal        = transfer & ~locked_grant_q;
  assign accept_header = normal & (packet_type == TYPE_HEADER) & ~open_q;
  assign accept_pair   = normal & (packet_type == TYPE_PAIR) & open_q;
  assign accept_lambda = normal & (packet_type == TYPE_LAMBDA);
  assign accept_rate   = normal & (packet_type == TYPE_RATE);
  assign accept_start  = normal & (packet_type == TYPE_BIST) & ~packet_status & ~open_q;
  assign accept_status = transfer & (packet_type == TYPE_BIST) & packet_status;

  assign locked = (lock_state_q != LOCK_IDLE);

  // ---------------------------------------------------------------------
  // Ready for the next cycle
  // ---------------------------------------------------------------------

  logic [3:0] port_type;
  logic       port_bist;
  logic       port_status;
  logic       block_last;
  logic       pair_room;
  logic       start_room;
  logic       ready_next;
  logic       start_next;
  logic       start_waiting_q;
  logic       rate_write_q;
  logic       pair_accepted_q;

  assign port_type   = cand_data[63:60];
  assign port_bist   = (port_type == TYPE_BIST);
  assign port_status = cand_data[0];
  assign start_next  = cand_valid & ~transfer & ~locked & port_bist & ~port_status & ~open_q;

  assign pair_room = ~pending_q
                   & window_open
                   & tile_full[block_tile_q]
                   & source_full[block_source_q]
                   & ((pair_index_q != 4'd0) | slot_free)
                   & context_free;

  // Both readies must have been low for a cycle with both loaders idle
  assign start_room = start_waiting_q
                    & ~ref_ready_state
                    & ~src_ready_state
                    & ~tile_partial
                    & ~source_partial
                    & ~open_q
                    & ~pending_q
                    & ~pair_accepted_q
                    & pipeline_empty
                    & ~rate_write_q;

  always_comb begin
    ready_next = 1'b0;
    if (cand_valid && !transfer) begin
      if (locked) begin
        ready_next = port_bist & (~port_status | status_room);
      end else begin
        case (port_type)
          TYPE_PAIR: ready_next = ~open_q | pair_room;
          // A start inside an open block is taken and discarded, because the
          // block's remaining pairs could never pass it on the port.
          TYPE_BIST: ready_next = port_status ? status_room : (open_q | start_room);
          default:   ready_next = 1'b1;
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------
  // Control state
  // ---------------------------------------------------------------------

  logic block_clk;
  logic pending_clk;
  logic rate_clk;

  logic        status_request_q;
  logic        bist_start_q;
  logic        loader_clear_q;
  logic [3:0]  block_count_q;
  logic [15:0] block_tag_q;
  logic [27:0] block_predictors_q;

  assign block_last = (pair_index_q == block_count_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q          <= 1'b0;
      locked_grant_q   <= 1'b0;
      start_waiting_q  <= 1'b0;
      lock_state_q     <= LOCK_IDLE;
      open_q           <= 1'b0;
      pair_index_q     <= 4'd0;
      block_tile_q     <= 1'b0;
      block_source_q   <= 2'd0;
      next_tile_q      <= 1'b0;
      next_source_q    <= 2'd0;
      pending_q        <= 1'b0;
      lambda_q         <= 16'd0;
      pair_accepted_q  <= 1'b0;
      rate_write_q     <= 1'b0;
      status_request_q <= 1'b0;
      bist_start_q     <= 1'b0;
      loader_clear_q   <= 1'b0;
    end else begin
      ready_q          <= ready_next;
      locked_grant_q   <= locked;
      start_waiting_q  <= start_next;
      pair_accepted_q  <= accept_pair;
      rate_write_q     <= accept_rate;
      status_request_q <= accept_status;
      bist_start_q     <= accept_start;
      loader_clear_q   <= accept_start;

      // block
      if (accept_header) begin
        open_q         <= 1'b1;
        pair_index_q   <= 4'd0;
        block_tile_q   <= next_tile_q;
        block_source_q <= next_source_q;
        next_tile_q    <= ~next_tile_q;
        next_source_q  <= next_source_q + 2'd1;
      end else if (accept_pair) begin
        open_q         <= ~block_last;
        pair_index_q   <= pair_index_q + 4'd1;
      end

      // The test empties every buffer, so both queues restart at zero
      if (accept_start) begin
        next_tile_q    <= 1'b0;
        next_source_q  <= 2'd0;
      end

      // pending pair
      if (accept_pair) begin
        pending_q      <= 1'b1;
      end else if (take) begin
        pending_q      <= 1'b0;
      end

      if (accept_lambda) begin
        lambda_q       <= packet[15:0];
      end

      // test lock
      case (lock_state_q)
        LOCK_IDLE: begin
          if (accept_start) begin
            lock_state_q <= LOCK_ARMED;
          end
        end
        LOCK_ARMED: begin
          if (bist_active) begin
            lock_state_q <= LOCK_RUN;
          end
        end
        default: begin
          if (!bist_active) begin
            lock_state_q <= LOCK_IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------
  // Block header
  // ---------------------------------------------------------------------

  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (accept_header),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_tag_q        <= packet[59:44];
    block_count_q      <= packet[43:40];
    block_predictors_q <= packet[27:0];
  end

  // ---------------------------------------------------------------------
  // Pair context
  // ---------------------------------------------------------------------

  logic [27:0] vectors;
  logic        in_range;

  assign vectors  = packet[27:0];
  assign in_range = inside_limit(vectors[27:21], 7'd27)
                  & inside_limit(vectors[20:14], 7'd24)
                  & inside_limit(vectors[13:7], 7'd27)
                  & inside_limit(vectors[6:0], 7'd24);

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (accept_pair),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pair_vectors  <= vectors;
    pair_in_range <= in_range;
    pair_tile     <= block_tile_q;
    pair_source   <= block_source_q;
    pair_last     <= block_last;
    pair_tag      <= block_tag_q;
    pair_index    <= pair_index_q;
    pair_count    <= block_count_q;
    pair_lambda   <= lambda_q;
    rate_index_x0 <= rate_index(vectors[27:21], block_predictors_q[27:21]);
    rate_index_y0 <= rate_index(vectors[20:14], block_predictors_q[20:14]);
    rate_index_x1 <= rate_index(vectors[13:7], block_predictors_q[13:7]);
    rate_index_y1 <= rate_index(vectors[6:0], block_predictors_q[6:0]);
  end

  // ---------------------------------------------------------------------
  // Rate table write
  // ---------------------------------------------------------------------

  clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (accept_rate),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  always_ff @(posedge rate_clk) begin
    rate_table   <= packet[40];
    rate_address <= packet[37:32];
    rate_entry   <= packet[27:0];
  end

  // ---------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------

  assign cand_ready     = ready_q & port_open;
  assign start_seen     = start_next;
  assign start_waiting  = start_waiting_q;
  assign test_lock      = locked;
  assign loader_clear   = loader_clear_q;
  assign bist_start     = bist_start_q;
  assign pending_valid  = pending_q;
  assign pair_accepted  = pair_accepted_q;
  // A RATE packet taken at the edge that samples the reset would write its
  // table one edge later, before the logic's reset, and the tables keep
  // their contents across a reset.
  assign rate_write     = rate_write_q & port_open;
  assign status_request = status_request_q;

  // ---------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------

  no_pair_after_pair : assert property (
    @(posedge clk) disable iff (!rst_n)
    pair_accepted_q |-> !transfer
  );

  no_start_with_loader_word : assert property (
    @(posedge clk) disable iff (!rst_n)
    accept_start |-> !ref_ready_state && !src_ready_state
  );

endmodule
