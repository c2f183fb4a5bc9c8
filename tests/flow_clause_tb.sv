// =====================================================================
// flow_clause_tb.sv   Check blocks of the flow solve on raw windows
// =====================================================================

// motion_search_tb builds every tile from a texture descriptor, which
// cannot give the windows of these blocks, so this bench sends the words
// that flow_clause.py packs. The case file is named at build time or with
// +cases=FILE.
`ifndef FLOW_CLAUSE_CASES
`ifdef EIGHT_LANES
`define FLOW_CLAUSE_CASES "tests/cases/flow_clause/x8/flow_clause.hex"
`else
`define FLOW_CLAUSE_CASES "tests/cases/flow_clause/flow_clause.hex"
`endif
`endif

module flow_clause_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // -------------------------------------------------------------------
  // Line codes and sizes
  // -------------------------------------------------------------------

  localparam logic [3:0] LINE_REF    = 4'h1;
  localparam logic [3:0] LINE_SRC    = 4'h2;
  localparam logic [3:0] LINE_CAND   = 4'h3;
  localparam logic [3:0] LINE_RESULT = 4'h4;

  localparam int LINES      = 2048;
  localparam int RUN_LIMIT  = 20000;
  localparam int LINE_BITS  = 272;
  localparam int COST_BITS  = 28;

`ifdef EIGHT_LANES
  localparam int REF_BITS  = 256;
  localparam int WORD_BITS = 8;
`else
  localparam int REF_BITS  = 128;
  localparam int WORD_BITS = 9;
`endif

  // -------------------------------------------------------------------
  // Device under test
  // -------------------------------------------------------------------

  logic                 clk;
  logic                 rst_n;
  logic                 test_mode;
  logic                 scan_en;
  logic [15:0]          scan_in;
  logic [15:0]          scan_out;
  logic                 ref_valid;
  logic                 ref_ready;
  logic [REF_BITS-1:0]  ref_data;
  logic [WORD_BITS-1:0] ref_word;
  logic                 ref_side;
  logic                 ref_last;
  logic                 src_valid;
  logic                 src_ready;
  logic [63:0]          src_data;
  logic                 src_last;
  logic                 cand_valid;
  logic                 cand_ready;
  logic [63:0]          cand_data;
  logic                 res_valid;
  logic                 res_ready;
  logic [63:0]          res_data;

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

  // -------------------------------------------------------------------
  // Clock, cycle count and errors
  // -------------------------------------------------------------------

  real    period_ns;
  longint cycle;
  int     errors;

  initial begin
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // The verdict goes ahead of $error, which ends a run in some simulators
  task automatic fail(input string message);
    errors++;
    $display("cycle %0d: %s", cycle, message);
    $display("BENCH FAIL");
    $error("%s", message);
  endtask

  initial begin
    #(period_ns * RUN_LIMIT);
    fail($sformatf("no end after %0d cycles", RUN_LIMIT));
    $finish;
  end

  // -------------------------------------------------------------------
  // Case file
  // -------------------------------------------------------------------

  logic [LINE_BITS-1:0] script [LINES];
  logic [LINE_BITS-1:0] ref_lines[$];
  logic [LINE_BITS-1:0] src_lines[$];
  logic [LINE_BITS-1:0] cand_lines[$];
  logic [63:0]          expected[$];
  string                path;

  task automatic load_case();
    int file;
    path = `FLOW_CLAUSE_CASES;
    void'($value$plusargs("cases=%s", path));
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot read ", path});
      $finish;
    end
    $fclose(file);
    foreach (script[i]) begin
      script[i] = '0;
    end
    $readmemh(path, script);
    foreach (script[i]) begin
      case (script[i][LINE_BITS-1 -: 4])
        LINE_REF:    ref_lines.push_back(script[i]);
        LINE_SRC:    src_lines.push_back(script[i]);
        LINE_CAND:   cand_lines.push_back(script[i]);
        LINE_RESULT: expected.push_back(script[i][63:0]);
        default:     ;
      endcase
    end
  endtask

  // -------------------------------------------------------------------
  // Ports
  // -------------------------------------------------------------------

  // Each stream holds valid from one falling edge to the one after the
  // rising edge that takes it, and reads ready a quarter period before
  // that rising edge.
  localparam int REF  = 0;
  localparam int SRC  = 1;
  localparam int CAND = 2;

  task automatic wait_taken(input int stream);
    logic taken;
    do begin
      #(period_ns / 4.0);
      case (stream)
        REF:     taken = ref_ready;
        SRC:     taken = src_ready;
        default: taken = cand_ready;
      endcase
      @(negedge clk);
    end while (taken !== 1'b1);
  endtask

  task automatic send_ref();
    logic [LINE_BITS-1:0] item;
    while (ref_lines.size() > 0) begin
      item = ref_lines.pop_front();
      ref_valid = 1'b1;
      ref_side = item[267];
      ref_last = item[266];
      ref_word = WORD_BITS'(item[265:256]);
      ref_data = item[REF_BITS-1:0];
      wait_taken(REF);
    end
    ref_valid = 1'b0;
  endtask

  task automatic send_src();
    logic [LINE_BITS-1:0] item;
    while (src_lines.size() > 0) begin
      item = src_lines.pop_front();
      src_valid = 1'b1;
      src_last = item[256];
      src_data = item[63:0];
      wait_taken(SRC);
    end
    src_valid = 1'b0;
  endtask

  task automatic send_cand();
    logic [LINE_BITS-1:0] item;
    while (cand_lines.size() > 0) begin
      item = cand_lines.pop_front();
      cand_valid = 1'b1;
      cand_data = item[63:0];
      wait_taken(CAND);
    end
    cand_valid = 1'b0;
  endtask

  // -------------------------------------------------------------------
  // Results
  // -------------------------------------------------------------------

  int results    = 0;
  int mismatches = 0;

  always @(posedge clk) begin
    if (rst_n && res_valid === 1'b1 && res_ready) begin
      if (results >= expected.size()) begin
        fail($sformatf("result %016h beyond the %0d expected", res_data, expected.size()));
      end else begin
        $display("block %04h: cost 0x%07h, expected 0x%07h", res_data[59:44], res_data[COST_BITS-1:0],
                 expected[results][COST_BITS-1:0]);
        if (res_data !== expected[results]) begin
          $display("result %016h, expected %016h", res_data, expected[results]);
          mismatches <= mismatches + 1;
        end
      end
      results <= results + 1;
    end
  end

  // -------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------

  initial begin
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ref_valid = 1'b0;
    ref_data = '0;
    ref_word = '0;
    ref_side = 1'b0;
    ref_last = 1'b0;
    src_valid = 1'b0;
    src_data = '0;
    src_last = 1'b0;
    cand_valid = 1'b0;
    cand_data = '0;
    res_ready = 1'b1;
    cycle = 0;
    errors = 0;
    load_case();
    if (expected.size() == 0) begin
      fail({"no expected result in ", path});
      $finish;
    end

    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    fork
      send_ref();
      send_src();
      send_cand();
    join
    while (results < expected.size()) begin
      @(negedge clk);
    end

    // nothing more may leave the port
    repeat (300) @(negedge clk);
    $display("flow_clause: %0d results of %0d, %0d cycles", results, expected.size(), cycle);
    if (mismatches > 0) begin
      fail($sformatf("%0d of %0d results differ from the model", mismatches, expected.size()));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
