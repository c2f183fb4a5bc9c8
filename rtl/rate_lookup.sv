// =====================================================================
// rate_lookup.sv   Rate table reads and configuration writes
// =====================================================================

module rate_lookup (
  input  logic             clk,
  input  logic             rst_n,

  // accepted pair
  input  logic             pair_accepted,
  input  logic [5:0]       index_x0,
  input  logic [5:0]       index_y0,
  input  logic [5:0]       index_x1,
  input  logic [5:0]       index_y1,

  // configuration write
  input  logic             rate_write,
  input  logic             rate_table,
  input  logic [5:0]       rate_address,
  input  logic [27:0]      rate_entry,

  // rate tables
  output logic [1:0]       table_enable,
  output logic [1:0]       table_write,
  output logic [1:0][5:0]  table_address,
  output logic [27:0]      table_data,
  input  logic [1:0][27:0] table_read_data,

  output logic             rate_valid,
  output logic [15:0]      rate
);

  // ---------------------------------------------------------------------
  // Table access
  // ---------------------------------------------------------------------

  // The horizontal read goes in the cycle of the accept pulse and the
  // vertical one in the next. The decoder keeps a RATE packet off the port
  // for a cycle after a pair, so a write never meets these reads.
  logic read_vertical_q;
  logic capture_vertical_q;
  logic sum_valid_q;
  logic rate_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_vertical_q    <= 1'b0;
      capture_vertical_q <= 1'b0;
      sum_valid_q        <= 1'b0;
      rate_valid_q       <= 1'b0;
    end else begin
      read_vertical_q    <= pair_accepted;
      capture_vertical_q <= read_vertical_q;
      sum_valid_q        <= capture_vertical_q;
      rate_valid_q       <= sum_valid_q;
    end
  end

  logic reading;

  assign reading = pair_accepted | read_vertical_q;

  assign table_enable[0]  = reading | (rate_write & ~rate_table);
  assign table_enable[1]  = reading | (rate_write & rate_table);
  assign table_write[0]   = rate_write & ~rate_table;
  assign table_write[1]   = rate_write & rate_table;
  assign table_address[0] = rate_write ? rate_address : (read_vertical_q ? index_y0 : index_x0);
  assign table_address[1] = rate_write ? rate_address : (read_vertical_q ? index_y1 : index_x1);
  assign table_data       = rate_entry;

  // ---------------------------------------------------------------------
  // Rate sum
  // ---------------------------------------------------------------------

  logic [13:0] horizontal0;
  logic [13:0] horizontal1;
  logic [13:0] vertical0;
  logic [13:0] vertical1;
  logic [15:0] rate_q;

  always_ff @(posedge clk) begin
    if (read_vertical_q) begin
      horizontal0 <= table_read_data[0][13:0];
      horizontal1 <= table_read_data[1][13:0];
    end
    if (capture_vertical_q) begin
      vertical0   <= table_read_data[0][27:14];
      vertical1   <= table_read_data[1][27:14];
    end
    if (sum_valid_q) begin
      rate_q      <= 16'(horizontal0) + 16'(horizontal1) + 16'(vertical0) + 16'(vertical1);
    end
  end

  assign rate_valid = rate_valid_q;
  assign rate       = rate_q;

  // ---------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------

  no_write_during_read : assert property (
    @(posedge clk) disable iff (!rst_n)
    rate_write |-> !reading
  );

endmodule
