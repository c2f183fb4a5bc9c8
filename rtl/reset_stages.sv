// =====================================================================
// reset_stages.sv   Reset registered at its pin, one register per region
// =====================================================================

module reset_stages (
  input  logic clk,
  input  logic rst_n,
  output logic ports_open,
  output logic fetch_rst_n,
  output logic lanes_rst_n,
  output logic control_rst_n,
  output logic result_rst_n
);

  // ---------------------------------------------------------------------
  // Stage 1, beside the pin
  // ---------------------------------------------------------------------

  // The ports stay closed from the edge after the reset is sampled through
  // the logic's last reset edge, which is one edge after pin_q rises.
  logic pin_q;
  logic open_q;

  always_ff @(posedge clk) begin
    pin_q  <= rst_n;
    open_q <= rst_n & pin_q;
  end

  // ---------------------------------------------------------------------
  // Stage 2, one register per region
  // ---------------------------------------------------------------------

  // Equal registers, kept apart so that each one stays among its loads
  (* keep *) logic fetch_q;
  (* keep *) logic lanes_q;
  (* keep *) logic control_q;
  (* keep *) logic result_q;

  always_ff @(posedge clk) begin
    fetch_q   <= pin_q;
    lanes_q   <= pin_q;
    control_q <= pin_q;
    result_q  <= pin_q;
  end

  assign ports_open    = open_q;
  assign fetch_rst_n   = fetch_q;
  assign lanes_rst_n   = lanes_q;
  assign control_rst_n = control_q;
  assign result_rst_n  = result_q;

endmodule
