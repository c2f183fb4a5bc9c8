// =====================================================================
// scan_shift_tb.sv   Shift and capture through every scan chain
// =====================================================================

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import scan_chain::*;

  localparam real PERIOD = 5.0;

  // -------------------------------------------------------------------
  // Device under test
  // -------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         ref_valid;
  logic         ref_ready;
`ifdef EIGHT_LANES
  logic [255:0] ref_data;
  logic [7:0]   ref_word;
`else
  logic [127:0] ref_data;
  logic [8:0]   ref_word;
`endif
  logic         ref_side;
  logic         ref_last;
  logic         src_valid;
  logic         src_ready;
  logic [63:0]  src_data;
  logic         src_last;
  logic         cand_valid;
  logic         cand_ready;
  logic [63:0]  cand_data;
  logic         res_valid;
  logic         res_ready;
  logic [63:0]  res_data;

`ifdef EIGHT_LANES
  motion_search_x8 dut (
`else
  motion_search dut (
`endif
    .clk,
    .rst_n,
    .test_mode,
    .scan_en,
    .scan_in,
    .scan_out,
    .ref_valid,
    .ref_ready,
    .ref_data,
    .ref_word,
    .ref_side,
    .ref_last,
    .src_valid,
    .src_ready,
    .src_data,
    .src_last,
    .cand_valid,
    .cand_ready,
    .cand_data,
    .res_valid,
    .res_ready,
    .res_data
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  scan_cell_probe probe ();

  // -------------------------------------------------------------------
  // Patterns
  // -------------------------------------------------------------------

  // A hash of chain, load and position, so that no chain's stream is a
  // shifted copy of another's and a swap or a length error shows.
  function automatic bit pattern(input int chain, input int load, input int position);
    logic [31:0] x;
    x = {8'(chain), 8'(load), 16'(position)};
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x[7];
  endfunction

  // -------------------------------------------------------------------
  // Shift with checks at the scan outputs
  // -------------------------------------------------------------------

  int errors;
  int shift_errors;
  int cell_errors;
  int capture_unknowns;
  int longest;
  int compared [CHAINS];
  int unknown  [CHAINS];
  int wrong    [CHAINS];

  task automatic report(input string message);
    errors++;
    if (errors <= 20) begin
      $display("%s", message);
    end
  endtask

  // Inputs change on the falling edge and the outputs are read just
  // before the rising edge. Bit k of a load leaves scan_out[i] after
  // LENGTH[i] edges, inverted where the chain inverts.
  task automatic shift(input int load, input int cycles, input bit captured);
    logic expected;
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      scan_en = 1'b1;
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = pattern(i, load, t);
      end
      #(PERIOD / 4.0);
      for (int i = 0; i < CHAINS; i++) begin
        if (t >= LENGTH[i]) begin
          expected = pattern(i, load, t - LENGTH[i]) ^ INVERT[i];
          compared[i]++;
          if (scan_out[i] !== expected) begin
            wrong[i]++;
            report($sformatf("load %0d, cycle %0d: scan_out[%0d] is %b, expected %b", load, t, i,
                             scan_out[i], expected));
          end
        end else if (captured && $isunknown(scan_out[i])) begin
          unknown[i]++;
          $display("unknown after capture: chain %0d position %0d", i, LENGTH[i] - 1 - t);
          errors++;
        end
      end
    end
  endtask

  // After a load of the given length, the cell at position p of a chain,
  // counted from its scan input, holds bit (cycles - 1 - p) of the load,
  // inverted where the description marks an odd number of inversions
  // before it.
  task automatic check_cells(input int load, input int cycles);
    logic expected;
    int wrong;
    for (int i = 0; i < CHAINS; i++) begin
      wrong = 0;
      for (int p = 0; p < LENGTH[i]; p++) begin
        expected = pattern(i, load, cycles - 1 - p) ^ PARITY[OFFSET[i] + p];
        if (probe.state[OFFSET[i] + p] !== expected) begin
          wrong++;
          report($sformatf("load %0d: chain %0d cell %0d holds %b, expected %b", load, i, p,
                           probe.state[OFFSET[i] + p], expected));
        end
      end
      cell_errors += wrong;
    end
  endtask

  // -------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------

  initial begin
    errors = 0;
    cell_errors = 0;
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      compared[i] = 0;
      unknown[i] = 0;
      wrong[i] = 0;
      longest = (LENGTH[i] > longest) ? LENGTH[i] : longest;
      if (SOURCE[i] != i) begin
        report($sformatf("chain ending at scan_out[%0d] does not start at scan_in[%0d] (traced: %0d)",
                         i, i, SOURCE[i]));
      end
    end

    test_mode  = 1'b1;
    scan_en    = 1'b1;
    rst_n      = 1'b1;
    scan_in    = '0;
    ref_valid  = 1'b0;
    ref_data   = '0;
    ref_word   = '0;
    ref_side   = 1'b0;
    ref_last   = 1'b0;
    src_valid  = 1'b0;
    src_data   = '0;
    src_last   = 1'b0;
    cand_valid = 1'b0;
    cand_data  = '0;
    res_ready  = 1'b0;

    // load from the unknown power-up state, checked once the first bits
    // come out
    shift(0, 2 * longest, 1'b0);

    // every cell as the description orders it, then one capture with
    // known inputs, the macros disabled
    @(negedge clk);
    check_cells(0, 2 * longest);
    scan_en    = 1'b0;
    ref_valid  = 1'b1;
    ref_data   = {($bits(ref_data) / 32){32'hA5C3_0F96}};
    ref_word   = 137;
    ref_side   = 1'b1;
    src_valid  = 1'b1;
    src_data   = {2{32'h3C5A_F00F}};
    cand_valid = 1'b1;
    cand_data  = 64'h2000_0000_0813_4A21;
    res_ready  = 1'b1;

    // unload the capture while the next load goes in
    shift(1, longest + 16, 1'b1);

    shift_errors = errors - cell_errors;
    capture_unknowns = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %2d: %0d flops, inverts %0d, %0d bits compared, %0d wrong, %0d unknown after capture",
               i, LENGTH[i], INVERT[i], compared[i], wrong[i], unknown[i]);
      shift_errors -= unknown[i];
      capture_unknowns += unknown[i];
    end
    $display("cells %s: %0d of %0d cells not in the described place", (cell_errors == 0) ? "pass" : "FAIL",
             cell_errors, CELLS);
    $display("shift %s: %0d errors in %0d chains", (shift_errors == 0) ? "pass" : "FAIL", shift_errors, CHAINS);
    $display("capture %s: %0d bits unknown after one capture", (capture_unknowns == 0) ? "pass" : "FAIL",
             capture_unknowns);
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d errors", errors);
      $error("scan shift or capture failed");
    end
    $finish;
  end

endmodule
