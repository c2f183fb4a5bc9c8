// =====================================================================
// bist_controller.sv   March C- sequencer for all macros
// =====================================================================

module bist_controller #(
  parameter int FLAGS = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             start,
  input  logic [FLAGS-1:0] fail,

  output logic             bist_active,
  output logic             bist_ce,
  output logic             bist_we,
  output logic             bist_data,
  output logic             bist_check,
  output logic             bist_expect,
  output logic             bist_clear,
  output logic [7:0]       bist_addr,

  output logic             done,
  output logic             running,
  output logic             fault_seen,
  output logic [FLAGS-1:0] pass,
  output logic [23:0]      cycles
);

  // Elements 0 to 5 are the March C- elements, and element 6 waits for the
  // last read's compare to reach the fail flags.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] DRAIN        = 3'd6;
  localparam logic [7:0] DRAIN_LAST   = 8'd2;

  // The test length is fixed at 2,564 cycles, so 12 counter bits hold it.
  localparam int COUNT_WIDTH = 12;

  // ---------------------------------------------------------------------
  // Test state
  // ---------------------------------------------------------------------

  logic       active;
  logic       launch;
  logic       finish;
  logic [2:0] element;
  logic [7:0] word;

  assign launch = start & ~active;
  assign finish = active & (element == DRAIN) & (word == DRAIN_LAST);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (launch) begin
      active <= 1'b1;
    end else if (finish) begin
      active <= 1'b0;
    end
  end

  // Kept as a cell, so the constraints can hold its output in functional mode
  BUFx4_ASAP7_75t_R u_active_drive (
    .A (active),
    .Y (bist_active)
  );

  assign running = active;

  // ---------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------

  logic sequence_enable;
  logic sequence_clk;

  assign sequence_enable = launch | active | ~rst_n;

  clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (sequence_enable),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  logic second_access;
  logic paired;
  logic word_done;

  assign paired    = (element != 3'd0) & (element < LAST_ELEMENT);
  assign word_done = ~paired | second_access;

  always_ff @(posedge sequence_clk) begin
    if (!rst_n || launch) begin
      element       <= 3'd0;
      word          <= 8'd0;
      second_access <= 1'b0;
    end else begin
      second_access <= paired & ~second_access;
      if (word_done) begin
        word <= word + 8'd1;
        if (word == 8'hFF && element != DRAIN) begin
          element <= element + 3'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Step decode
  // ---------------------------------------------------------------------

  logic marching;
  logic write_step;
  logic descending;
  logic step_value;

  assign marching   = active & (element <= LAST_ELEMENT);
  assign write_step = (element == 3'd0) | (paired & second_access);
  assign descending = (element == 3'd3) | (element == 3'd4);

  // Elements 1 and 3 read 0 and write 1, elements 2 and 4 read 1 and write 0
  always_comb begin
    case (element)
      3'd1, 3'd3: step_value = second_access;
      3'd2, 3'd4: step_value = ~second_access;
      default:    step_value = 1'b0;
    endcase
  end

  logic       step_ce;
  logic       step_we;
  logic       step_check;
  logic       step_clear;
  logic       step_data;
  logic [7:0] step_addr;

  always_ff @(posedge sequence_clk) begin
    if (!rst_n) begin
      step_ce    <= 1'b0;
      step_check <= 1'b0;
      step_clear <= 1'b0;
    end else begin
      step_ce    <= marching;
      step_check <= marching & ~write_step;
      step_clear <= launch;
    end
  end

  always_ff @(posedge sequence_clk) begin
    step_we   <= write_step;
    step_data <= step_value;
    step_addr <= descending ? ~word : word;
  end

  assign bist_ce     = step_ce;
  assign bist_we     = step_we;
  assign bist_addr   = step_addr;
  assign bist_data   = step_data;
  assign bist_expect = step_data;
  assign bist_check  = step_check;
  assign bist_clear  = step_clear;

  // ---------------------------------------------------------------------
  // Cycle count
  // ---------------------------------------------------------------------

  logic [COUNT_WIDTH-1:0] count;

  // The start packet is accepted one edge before the start reaches this
  // controller, so the count begins at 2 to run from the accepting edge.
  always_ff @(posedge sequence_clk) begin
    if (launch) begin
      count <= COUNT_WIDTH'(2);
    end else begin
      count <= count + COUNT_WIDTH'(1);
    end
  end

  // ---------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------

  logic result_enable;
  logic result_clk;

  assign result_enable = finish | ~rst_n;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  logic                   done_flag;
  logic                   fault_flag;
  logic [FLAGS-1:0]       pass_flags;
  logic [COUNT_WIDTH-1:0] test_cycles;

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      done_flag   <= 1'b0;
      fault_flag  <= 1'b0;
      pass_flags  <= '0;
      test_cycles <= '0;
    end else begin
      done_flag   <= 1'b1;
      fault_flag  <= fault_flag | (|fail);
      pass_flags  <= ~fail;
      test_cycles <= count;
    end
  end

  assign done       = done_flag;
  assign fault_seen = fault_flag;
  assign pass       = pass_flags;
  assign cycles     = {{(24 - COUNT_WIDTH){1'b0}}, test_cycles};

endmodule
