// =====================================================================
// sram_collar.sv   March C- collar and scan bypass of one macro
// =====================================================================

module sram_collar #(
  parameter int DATA_WIDTH = 128,
  parameter int ADDR_WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic                  bist_active,
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_data,
  input  logic                  bist_check,
  input  logic                  bist_expect,
  input  logic                  bist_clear,
  output logic                  bist_fail,

  input  logic                  func_ce,
  input  logic                  func_we,
  input  logic [ADDR_WIDTH-1:0] func_addr,
  input  logic [DATA_WIDTH-1:0] func_wdata,

  output logic                  macro_ce,
  output logic                  macro_we,
  output logic [ADDR_WIDTH-1:0] macro_addr,
  output logic [DATA_WIDTH-1:0] macro_wdata,
  input  logic [DATA_WIDTH-1:0] macro_rdata,

  output logic [DATA_WIDTH-1:0] fold_data,
  output logic [DATA_WIDTH-1:0] observed_data
);

  localparam int KEY_WIDTH = ADDR_WIDTH + 2;

  // ---------------------------------------------------------------------
  // Step decode
  // ---------------------------------------------------------------------

  // The controller walks 256 addresses, so a smaller macro skips the upper steps.
  logic in_range;

  if (ADDR_WIDTH < 8) begin : g_short
    assign in_range = ~|bist_addr[7:ADDR_WIDTH];
  end else begin : g_full
    assign in_range = 1'b1;
  end

  // ---------------------------------------------------------------------
  // Macro input select
  // ---------------------------------------------------------------------

  logic select_ce;

  assign select_ce   = bist_active ? (bist_ce & in_range) : func_ce;
  assign macro_we    = bist_active ? bist_we : func_we;
  assign macro_addr  = bist_active ? bist_addr[ADDR_WIDTH-1:0] : func_addr;
  assign macro_wdata = bist_active ? {DATA_WIDTH{bist_data}} : func_wdata;
  assign macro_ce    = select_ce & ~test_mode;

  // ---------------------------------------------------------------------
  // Test-mode fold
  // ---------------------------------------------------------------------

  // The key is taken after the select, so that scan also observes the select.
  logic [KEY_WIDTH-1:0] fold_key;

  assign fold_key = {macro_addr, macro_we, select_ce};

  for (genvar i = 0; i < DATA_WIDTH; i++) begin : g_fold
    assign fold_data[i] = macro_wdata[i] ^ fold_key[i % KEY_WIDTH];
  end

  assign observed_data = test_mode ? fold_data : macro_rdata;

  // ---------------------------------------------------------------------
  // Read check
  // ---------------------------------------------------------------------

  // A read is compared in the cycle after the macro samples it, so the check
  // and the expected value are registered on the same edge as the read.
  logic check_pending;
  logic expect_value;
  logic all_ones;
  logic any_one;
  logic mismatch;
  logic fail_flag;

  always_ff @(posedge clk) begin
    check_pending <= bist_check & in_range;
    expect_value  <= bist_expect;
  end

  assign all_ones = &observed_data;
  assign any_one  = |observed_data;
  assign mismatch = expect_value ? ~all_ones : any_one;

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      fail_flag <= 1'b0;
    end else if (check_pending && mismatch) begin
      fail_flag <= 1'b1;
    end
  end

  assign bist_fail = fail_flag;

  // ---------------------------------------------------------------------
  // Select change rule
  // ---------------------------------------------------------------------

  // No functional access may meet the select in the two cycles after it
  // changes, because the select fans out to every macro input.
  quiet_after_select : assert property (
    @(posedge clk) disable iff (test_mode || !rst_n)
    ($past(rst_n, 2) && (($past(bist_active, 1) != bist_active) || ($past(bist_active, 2) != $past(bist_active, 1)))) |-> !func_ce
  );

endmodule
