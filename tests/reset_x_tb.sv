// =====================================================================
// reset_x_tb.sv   Control outputs known from the first reset edge
// =====================================================================

module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

`ifdef EIGHT_LANES
  localparam real PERIOD        = 1.0;
`else
  localparam real PERIOD        = 0.909;
`endif
  localparam int  RESET_CYCLES  = 4;
  localparam int  CHECK_CYCLES  = 64;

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

  // -------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------

  int errors;

  task automatic check(input string phase, input int cycle);
    logic [3:0] controls;
    controls = {ref_ready, src_ready, cand_ready, res_valid};
    if ($isunknown(controls) || $isunknown(scan_out)) begin
      errors++;
      if (errors <= 20) begin
        $display("%s cycle %0d: ref_ready %b src_ready %b cand_ready %b res_valid %b scan_out %b",
                 phase, cycle, ref_ready, src_ready, cand_ready, res_valid, scan_out);
      end
    end
  endtask

  // -------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------

  // Every input but the clock, the reset and the mode pins is unknown
  // during the reset, valids included. Afterwards the ports stay idle
  // with unknown data.
  initial begin
    errors     = 0;
    rst_n      = 1'b0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = 'x;
    ref_valid  = 1'bx;
    ref_data   = 'x;
    ref_word   = 'x;
    ref_side   = 1'bx;
    ref_last   = 1'bx;
    src_valid  = 1'bx;
    src_data   = 'x;
    src_last   = 1'bx;
    cand_valid = 1'bx;
    cand_data  = 'x;
    res_ready  = 1'bx;

    // from the first edge that samples the reset
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(posedge clk);
      #(PERIOD / 4.0);
      check("reset", cycle);
    end

    @(negedge clk);
    rst_n      = 1'b1;
    ref_valid  = 1'b0;
    src_valid  = 1'b0;
    cand_valid = 1'b0;
    res_ready  = 1'b1;

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      #(PERIOD / 4.0);
      check("after reset", cycle);
      @(negedge clk);
    end

    if (errors == 0) begin
      $display("RESET X PASS: ready, res_valid and scan_out known for %0d reset and %0d later cycles",
               RESET_CYCLES, CHECK_CYCLES);
    end else begin
      $display("RESET X FAIL: %0d cycles with an unknown control output", errors);
      $error("unknown control output after reset");
    end
    $finish;
  end

endmodule
