// =====================================================================
// scan_collar_tb.sv   Collar comparators known in test mode
// =====================================================================

module scan_collar_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 5.0;

  logic clk;
  int   errors [4];
  bit   finished [4];

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  // -------------------------------------------------------------------
  // One case per wrapper type
  // -------------------------------------------------------------------

  // The derivative's reference bank is the 256-bit wide_tile_ram
`ifdef EIGHT_LANES
  collar_case #(.KIND(0), .DATA_WIDTH(256), .ADDR_WIDTH(8), .SEED(11)) u_ref_tile (
`else
  collar_case #(.KIND(0), .DATA_WIDTH(128), .ADDR_WIDTH(8), .SEED(11)) u_ref_tile (
`endif
    .clk, .errors(errors[0]), .finished(finished[0]));
  collar_case #(.KIND(1), .DATA_WIDTH(256), .ADDR_WIDTH(6), .SEED(23)) u_grad (
    .clk, .errors(errors[1]), .finished(finished[1]));
  collar_case #(.KIND(2), .DATA_WIDTH(64),  .ADDR_WIDTH(7), .SEED(37)) u_source (
    .clk, .errors(errors[2]), .finished(finished[2]));
  collar_case #(.KIND(3), .DATA_WIDTH(28),  .ADDR_WIDTH(6), .SEED(41)) u_rate (
    .clk, .errors(errors[3]), .finished(finished[3]));

  initial begin
    int total;
    wait (finished[0] && finished[1] && finished[2] && finished[3]);
    total = errors[0] + errors[1] + errors[2] + errors[3];
    if (total == 0) begin
      $display("SCAN COLLAR PASS");
    end else begin
      $display("SCAN COLLAR FAIL: %0d errors", total);
      $error("collar unknown or wrong in test mode");
    end
    $finish;
  end

endmodule

// =====================================================================
// Wrapper in test mode with random and directed inputs
// =====================================================================

module collar_case #(
  parameter int KIND       = 0,
  parameter int DATA_WIDTH = 128,
  parameter int ADDR_WIDTH = 8,
  parameter int SEED       = 1
) (
  input  logic clk,
  output int   errors,
  output bit   finished
);

  localparam real PERIOD    = 5.0;
  localparam int  CYCLES    = 2000;
  localparam int  KEY_WIDTH = ADDR_WIDTH + 2;

`ifdef EIGHT_LANES
  localparam string NAMES [4] = '{"wide_tile_ram", "grad_ram", "source_ram", "rate_ram"};
`else
  localparam string NAMES [4] = '{"ref_tile_ram", "grad_ram", "source_ram", "rate_ram"};
`endif

  logic                  test_mode;
  logic                  scan_en;
  logic                  bist_active;
  logic                  bist_ce;
  logic                  bist_we;
  logic [7:0]            bist_addr;
  logic                  bist_data;
  logic                  bist_check;
  logic                  bist_expect;
  logic                  bist_clear;
  logic                  bist_fail;
  logic                  func_ce;
  logic                  func_we;
  logic [ADDR_WIDTH-1:0] func_addr;
  logic [DATA_WIDTH-1:0] func_wdata;
  logic [DATA_WIDTH-1:0] read_data;
  logic [DATA_WIDTH-1:0] bypass_data;
  logic [DATA_WIDTH-1:0] observed;
  logic [DATA_WIDTH-1:0] macro_output;
  logic                  comparator;

  // -------------------------------------------------------------------
  // Wrapper
  // -------------------------------------------------------------------

  if (KIND == 0) begin : g_wrapper
`ifdef EIGHT_LANES
    wide_tile_ram u_wrapper (
`else
    ref_tile_ram u_wrapper (
`endif
      .clk, .rst_n(1'b1), .test_mode, .scan_en, .bist_active, .bist_ce, .bist_we, .bist_addr, .bist_data, .bist_check,
      .bist_expect, .bist_clear, .bist_fail, .func_ce, .func_we, .func_addr, .func_wdata,
      .read_data, .bypass_data);
    assign observed = bypass_data;
  end else if (KIND == 1) begin : g_wrapper
    grad_ram u_wrapper (
      .clk, .rst_n(1'b1), .test_mode, .scan_en, .bist_active, .bist_ce, .bist_we, .bist_addr, .bist_data, .bist_check,
      .bist_expect, .bist_clear, .bist_fail, .func_ce, .func_we, .func_addr, .func_wdata,
      .read_data);
    assign observed = read_data;
  end else if (KIND == 2) begin : g_wrapper
    source_ram u_wrapper (
      .clk, .rst_n(1'b1), .test_mode, .scan_en, .bist_active, .bist_ce, .bist_we, .bist_addr, .bist_data, .bist_check,
      .bist_expect, .bist_clear, .bist_fail, .func_ce, .func_we, .func_addr, .func_wdata,
      .read_data);
    assign observed = read_data;
  end else begin : g_wrapper
    rate_ram u_wrapper (
      .clk, .rst_n(1'b1), .test_mode, .scan_en, .bist_active, .bist_ce, .bist_we, .bist_addr, .bist_data, .bist_check,
      .bist_expect, .bist_clear, .bist_fail, .func_ce, .func_we, .func_addr, .func_wdata,
      .read_data);
    assign observed = read_data;
  end

  // An unknown compare can still leave the flag at 0 in RTL, where an if
  // on an unknown condition takes the else branch, so the comparator is
  // watched as well as the flag.
  assign macro_output = g_wrapper.u_wrapper.u_macro.rd_out;
  assign comparator   = g_wrapper.u_wrapper.u_collar.mismatch;

  // -------------------------------------------------------------------
  // Expected fold and fail flag
  // -------------------------------------------------------------------

  // The fold is the selected write data XOR the selected address, write
  // enable and chip enable, repeated across the word.
  function automatic logic [DATA_WIDTH-1:0] fold();
    logic                  in_range;
    logic                  select_ce;
    logic                  select_we;
    logic [ADDR_WIDTH-1:0] select_addr;
    logic [DATA_WIDTH-1:0] select_data;
    logic [KEY_WIDTH-1:0]  key;
    logic [DATA_WIDTH-1:0] value;
    in_range    = (bist_addr >> ADDR_WIDTH) == 0;
    select_ce   = bist_active ? (bist_ce & in_range) : func_ce;
    select_we   = bist_active ? bist_we : func_we;
    select_addr = bist_active ? bist_addr[ADDR_WIDTH-1:0] : func_addr;
    select_data = bist_active ? {DATA_WIDTH{bist_data}} : func_wdata;
    key = {select_addr, select_we, select_ce};
    for (int i = 0; i < DATA_WIDTH; i++) begin
      value[i] = select_data[i] ^ key[i % KEY_WIDTH];
    end
    return value;
  endfunction

  logic expected_pending;
  logic expected_value;
  logic expected_fail;
  int   fail_high;
  int   fail_low;
  int   known_macro;

  task automatic report(input string message);
    errors++;
    if (errors <= 10) begin
      $display("%s: %s", NAMES[KIND], message);
    end
  endtask

  // -------------------------------------------------------------------
  // Stimulus
  // -------------------------------------------------------------------

  // Random inputs give a fold with ones and zeros, so a directed fifth of
  // the cycles makes it all zeros or all ones to let the flag stay clear.
  task automatic drive(input int cycle);
    int choice;
    choice = (cycle == 0) ? 0 : int'($urandom_range(9));
    scan_en     = 1'($urandom);
    bist_active = 1'($urandom);
    bist_ce     = 1'($urandom);
    bist_we     = 1'($urandom);
    bist_addr   = 8'($urandom);
    bist_data   = 1'($urandom);
    bist_check  = 1'($urandom);
    bist_expect = 1'($urandom);
    bist_clear  = (cycle == 0) || ($urandom_range(15) == 0);
    func_ce     = 1'($urandom);
    func_we     = 1'($urandom);
    func_addr   = ADDR_WIDTH'($urandom);
    for (int i = 0; i < DATA_WIDTH; i += 32) begin
      func_wdata[i +: 32] = $urandom;
    end
    case (choice)
      1: begin
        bist_active = 1'b1;
        bist_data   = 1'b0;
        bist_addr   = '0;
        bist_we     = 1'b0;
        bist_ce     = 1'b0;
      end
      2: begin
        bist_active = 1'b1;
        bist_data   = 1'b0;
        bist_addr   = 8'((1 << ADDR_WIDTH) - 1);
        bist_we     = 1'b1;
        bist_ce     = 1'b1;
      end
      default: ;
    endcase
  endtask

  initial begin
    void'($urandom(SEED));
    errors      = 0;
    finished    = 1'b0;
    fail_high   = 0;
    fail_low    = 0;
    known_macro = 0;
    test_mode   = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      drive(cycle);
      #(PERIOD / 4.0);

      if (!$isunknown(macro_output)) begin
        known_macro++;
      end
      if ($isunknown(observed)) begin
        report($sformatf("cycle %0d: fold output unknown", cycle));
      end else if (observed !== fold()) begin
        report($sformatf("cycle %0d: fold output %h, expected %h", cycle, observed, fold()));
      end
      if (cycle > 0) begin
        if ($isunknown(comparator)) begin
          report($sformatf("cycle %0d: comparator unknown", cycle));
        end
        if ($isunknown(bist_fail)) begin
          report($sformatf("cycle %0d: fail flag unknown", cycle));
        end else if (bist_fail !== expected_fail) begin
          report($sformatf("cycle %0d: fail flag %b, expected %b", cycle, bist_fail, expected_fail));
        end
        fail_high += int'(bist_fail === 1'b1);
        fail_low  += int'(bist_fail === 1'b0);
      end

      // flag update at the coming edge
      if (bist_clear) begin
        expected_fail = 1'b0;
      end else if (cycle > 0 && expected_pending
                   && (expected_value ? !(&fold()) : (|fold()))) begin
        expected_fail = 1'b1;
      end
      expected_pending = bist_check & ((bist_addr >> ADDR_WIDTH) == 0);
      expected_value   = bist_expect;
    end

    if (known_macro > 0) begin
      report($sformatf("macro output known in %0d cycles, so the case does not test a disabled macro",
                       known_macro));
    end
    if (fail_high == 0 || fail_low == 0) begin
      report($sformatf("fail flag high in %0d and low in %0d cycles, so it was not controlled both ways",
                       fail_high, fail_low));
    end
    $display("%-12s %0d cycles in test mode: fail flag high %0d, low %0d, %0d errors",
             NAMES[KIND], CYCLES, fail_high, fail_low, errors);
    finished = 1'b1;
  end

endmodule
