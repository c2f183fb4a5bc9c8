// =====================================================================
// tile_loader.sv   Reference tile writes into the inactive buffer
// =====================================================================

module tile_loader #(
  parameter  int WORD_SAMPLES = 12,
  localparam int WORD_BITS    = (WORD_SAMPLES > 12) ? 256 : 128,
  localparam int STORED_BITS  = (WORD_SAMPLES > 12) ? 240 : 128,
  localparam int INDEX_BITS   = (WORD_SAMPLES > 12) ? 8 : 9
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   port_open,

  // reference port
  input  logic                   ref_valid,
  output logic                   ref_ready,
  input  logic [WORD_BITS-1:0]   ref_data,
  input  logic [INDEX_BITS-1:0]  ref_word,
  input  logic                   ref_side,
  input  logic                   ref_last,

  // test entry
  input  logic                   start_seen,
  input  logic                   start_waiting,
  input  logic                   test_lock,
  input  logic                   clear,

  // buffer state
  input  logic                   release_valid,
  input  logic                   release_buffer,
  output logic [1:0]             tile_full,
  output logic                   partial,
  output logic                   ready_state,

  // macro writes, [side][buffer][bank]
  output logic [1:0][1:0][1:0]   write_enable,
  output logic [7:0]             write_address,
  output logic [STORED_BITS-1:0] write_data
);

  localparam logic [INDEX_BITS-1:0] LAST_WORD = INDEX_BITS'(72 * 66 / WORD_SAMPLES - 1);

  logic       ready_q;
  logic       buffer_q;
  logic [1:0] full_q;
  logic       partial_q;
  logic       transfer;
  logic       complete;
  logic       partial_next;
  logic       ready_next;

  assign transfer     = ref_valid & ready_q;
  assign complete     = transfer & ref_last;
  assign partial_next = (partial_q | transfer) & ~complete;

  // Ready rises for a new tile pair only after its first word has waited a
  // cycle with no BIST start at the candidate port, so a start offered on
  // the same edge is taken first. A tile pair already begun goes on. A
  // completed tile pair leaves one idle cycle while the buffer changes.
  assign ready_next = ~test_lock
                    & ~clear
                    & ~complete
                    & ~full_q[buffer_q]
                    & (partial_next | (ref_valid & ~transfer & ~start_seen & ~start_waiting));

  // ---------------------------------------------------------------------
  // Buffer state
  // ---------------------------------------------------------------------

  logic [1:0][1:0][1:0] enable_next;

  always_comb begin
    enable_next = '0;
    enable_next[ref_side][buffer_q][ref_word[0]] = transfer & (ref_word <= LAST_WORD);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      ready_q      <= 1'b0;
      buffer_q     <= 1'b0;
      full_q       <= 2'b00;
      partial_q    <= 1'b0;
      write_enable <= '0;
    end else begin
      ready_q      <= ready_next;
      partial_q    <= partial_next;
      write_enable <= enable_next;
      if (complete) begin
        buffer_q         <= ~buffer_q;
        full_q[buffer_q] <= 1'b1;
      end
      if (release_valid) begin
        full_q[release_buffer] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Write word
  // ---------------------------------------------------------------------

  logic word_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  // Each bank takes every other word, so the address is the word index
  // halved. The unused bits above a 24-sample word are not stored.
  always_ff @(posedge word_clk) begin
    write_address <= 8'(ref_word[INDEX_BITS-1:1]);
    write_data    <= ref_data[STORED_BITS-1:0];
  end

  assign ref_ready   = ready_q & port_open;
  assign tile_full   = full_q;
  assign partial     = partial_q;
  assign ready_state = ready_q;

  // ---------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------

  release_of_full_buffer : assert property (
    @(posedge clk) disable iff (!rst_n)
    release_valid |-> full_q[release_buffer]
  );

endmodule
