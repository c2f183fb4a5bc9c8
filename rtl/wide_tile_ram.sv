// =====================================================================
// wide_tile_ram.sv   Reference tile bank, 256x256, with collar
// =====================================================================

module wide_tile_ram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic         bist_fail,

  input  logic         func_ce,
  input  logic         func_we,
  input  logic [7:0]   func_addr,
  input  logic [255:0] func_wdata,
  output logic [255:0] read_data,
  output logic [255:0] bypass_data
);

  logic         macro_clk;
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [255:0] macro_wdata;
  logic [255:0] macro_rdata;
  logic [255:0] fold_data;

  // The macro's clock runs only at the edges where it samples an access.
  clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (macro_ce),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  sram_collar #(
    .DATA_WIDTH (256),
    .ADDR_WIDTH (8)
  ) u_collar (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail),
    .func_ce       (func_ce),
    .func_we       (func_we),
    .func_addr     (func_addr),
    .func_wdata    (func_wdata),
    .macro_ce      (macro_ce),
    .macro_we      (macro_we),
    .macro_addr    (macro_addr),
    .macro_wdata   (macro_wdata),
    .macro_rdata   (macro_rdata),
    .fold_data     (fold_data),
    .observed_data ()
  );

  // The fetch merges the bank and bypass selects, so both are returned
  assign read_data   = macro_rdata;
  assign bypass_data = fold_data;

endmodule
