// =====================================================================
// bist_status_monitor.sv   Status packets printed as they leave res_
// =====================================================================

module bist_status_monitor (
  input logic        clk,
  input logic        res_valid,
  input logic        res_ready,
  input logic [63:0] res_data
);

  localparam logic [3:0] TYPE_STATUS = 4'h9;
`ifdef EIGHT_LANES
  localparam int         FLAGS       = 22;
`else
  localparam int         FLAGS       = 16;
`endif

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (res_valid === 1'b1 && res_ready === 1'b1 && res_data[63:60] === TYPE_STATUS) begin
      $display("status packet, cycle %0d: done %b, running %b, pass flags %h, cycles %0d",
               cycle, res_data[59], res_data[58], res_data[32 +: FLAGS], res_data[23:0]);
    end
  end

endmodule

`ifdef EIGHT_LANES
bind motion_search_x8 bist_status_monitor u_bist_status_monitor (
`else
bind motion_search bist_status_monitor u_bist_status_monitor (
`endif
  .clk       (clk),
  .res_valid (res_valid),
  .res_ready (res_ready),
  .res_data  (res_data)
);
