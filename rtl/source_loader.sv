// =====================================================================
// source_loader.sv   Source block writes into the four-deep queue
// =====================================================================

module source_loader #(
  parameter  int BUFFER_PIXELS = 4,
  localparam int MACROS        = BUFFER_PIXELS / 4,
  localparam int ADDRESS_WIDTH = (MACROS == 2) ? 5 : 6
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     port_open,

  // source port
  input  logic                     src_valid,
  output logic                     src_ready,
  input  logic [63:0]              src_data,
  input  logic                     src_last,

  // test entry
  input  logic                     start_seen,
  input  logic                     start_waiting,
  input  logic                     test_lock,
  input  logic                     clear,

  // queue state
  input  logic                     release_valid,
  input  logic [1:0]               release_slot,
  output logic [3:0]               source_full,
  output logic                     partial,
  output logic                     ready_state,

  // macro writes
  output logic [3:0][MACROS-1:0]   write_enable,
  output logic [ADDRESS_WIDTH-1:0] write_address,
  output logic [63:0]              write_data
);

  logic       ready_q;
  logic [1:0] slot_q;
  logic [3:0] full_q;
  logic [5:0] beat_q;
  logic       partial_q;
  logic       transfer;
  logic       complete;
  logic       partial_next;
  logic       ready_next;

  assign transfer     = src_valid & ready_q;
  assign complete     = transfer & src_last;
  assign partial_next = (partial_q | transfer) & ~complete;

  // Ready rises for a new block only after its first beat has waited a
  // cycle with no BIST start at the candidate port, as for tile pairs. A
  // completed block leaves one idle cycle while the slot changes.
  assign ready_next = ~test_lock
                    & ~clear
                    & ~complete
                    & ~full_q[slot_q]
                    & (partial_next | (src_valid & ~transfer & ~start_seen & ~start_waiting));

  // ---------------------------------------------------------------------
  // Beat mapping
  // ---------------------------------------------------------------------

  // With two macros an entry, beat b goes to the low macro for even
  // quarters and to the high one for odd quarters, at word 2 x row + half,
  // so that word k of both macros holds half row k in pass 1's order.
  logic [MACROS-1:0]        beat_macro;
  logic [ADDRESS_WIDTH-1:0] beat_address;

  if (MACROS == 2) begin : g_split
    assign beat_macro   = {beat_q[0], ~beat_q[0]};
    assign beat_address = {beat_q[5:2], beat_q[1]};
  end else begin : g_whole
    assign beat_macro   = 1'b1;
    assign beat_address = beat_q;
  end

  // ---------------------------------------------------------------------
  // Queue state
  // ---------------------------------------------------------------------

  logic [3:0][MACROS-1:0] enable_next;

  always_comb begin
    enable_next         = '0;
    enable_next[slot_q] = transfer ? beat_macro : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      ready_q      <= 1'b0;
      slot_q       <= 2'd0;
      full_q       <= 4'b0000;
      beat_q       <= 6'd0;
      partial_q    <= 1'b0;
      write_enable <= '0;
    end else begin
      ready_q      <= ready_next;
      partial_q    <= partial_next;
      write_enable <= enable_next;
      if (complete) begin
        slot_q         <= slot_q + 2'd1;
        full_q[slot_q] <= 1'b1;
        beat_q         <= 6'd0;
      end else if (transfer) begin
        beat_q         <= beat_q + 6'd1;
      end
      if (release_valid) begin
        full_q[release_slot] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Write beat
  // ---------------------------------------------------------------------

  logic beat_clk;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    write_address <= beat_address;
    write_data    <= src_data;
  end

  assign src_ready   = ready_q & port_open;
  assign source_full = full_q;
  assign partial     = partial_q;
  assign ready_state = ready_q;

  // ---------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------

  release_of_full_slot : assert property (
    @(posedge clk) disable iff (!rst_n)
    release_valid |-> full_q[release_slot]
  );

endmodule
