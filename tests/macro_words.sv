// =====================================================================
// macro_words.sv   Copies of macro words written, for benches
// =====================================================================

package macro_words;

  timeunit 1ns;
  timeprecision 1ps;

  // Macros copied, by wrapper instance. The derivative's first source
  // entry is two macros, low and high.
  localparam int RATE0  = 0;
  localparam int RATE1  = 1;
  localparam int TILE0  = 2;
  localparam int SOURCE = 6;
`ifdef EIGHT_LANES
  localparam int COPIED = 8;
  localparam int WIDTH  = 256;

  string names [COPIED] = '{
    "u_rate0", "u_rate1", "u_ref0_tile0_even", "u_ref0_tile0_odd", "u_ref1_tile0_even",
    "u_ref1_tile0_odd", "u_source0_low", "u_source0_high"
  };
`else
  localparam int COPIED = 7;
  localparam int WIDTH  = 128;

  string names [COPIED] = '{
    "u_rate0", "u_rate1", "u_ref0_tile0_even", "u_ref0_tile0_odd", "u_ref1_tile0_even",
    "u_ref1_tile0_odd", "u_source0"
  };
`endif

  // Words as each macro last stored them, as wide as the widest copied
  logic [WIDTH-1:0] words [COPIED][256];
  int           probes [COPIED] = '{default: 0};

  // A flat netlist keeps the wrapper's name inside an escaped instance
  // name, so backslashes and spaces are dropped and either separator may
  // stand on both sides of the name. Other macros give -1.
  function automatic int find(string path);
    string plain;
    string tail;
    int    found;

    plain = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path.getc(i) != 8'h5C && path.getc(i) != 8'h20) begin
        plain = {plain, path.substr(i, i)};
      end
    end

    found = -1;
    for (int index = 0; index < COPIED; index++) begin
      for (int first = 0; first + names[index].len() + 9 <= plain.len(); first++) begin
        tail = plain.substr(first + names[index].len(), first + names[index].len() + 8);
        if (plain.substr(first, first + names[index].len() - 1) == names[index]
            && (tail == ".u_macro." || tail == "_u_macro.")
            && (first == 0 || plain.getc(first - 1) == 8'h2E || plain.getc(first - 1) == 8'h5F)) begin
          found = index;
        end
      end
    end
    return found;
  endfunction

  // Every copy must have found its macro before a bench reads it
  function automatic string missing();
    foreach (probes[index]) begin
      if (probes[index] != 1) begin
        return $sformatf("%s has %0d copies", names[index], probes[index]);
      end
    end
    return "";
  endfunction

endpackage

// ---------------------------------------------------------------------
// Copy at each macro's write pins
// ---------------------------------------------------------------------

// The models keep their words inside, and a flat netlist of the design
// has no path to them, so each write is copied at the pins as the model
// stores it: a known write enable stores the data, an unknown one an
// unknown word.
module macro_word_probe #(
  parameter int WIDTH = 28
) (
  input logic             clk,
  input logic             ce_in,
  input logic             we_in,
  input logic [7:0]       addr_in,
  input logic [WIDTH-1:0] wd_in
);

  timeunit 1ns;
  timeprecision 1ps;

  int index = -1;

  initial begin
    index = macro_words::find($sformatf("%m"));
    if (index >= 0) begin
      macro_words::probes[index]++;
    end
  end

  always @(posedge clk) begin
    if (index >= 0 && ce_in === 1'b1) begin
      if (we_in === 1'b1) begin
        macro_words::words[index][addr_in] = macro_words::WIDTH'(wd_in);
      end else if (we_in !== 1'b0) begin
        macro_words::words[index][addr_in] = 'x;
      end
    end
  end

endmodule

bind fakeram7_64x28 macro_word_probe #(.WIDTH(28)) u_word_probe (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (8'(addr_in)),
  .wd_in   (wd_in)
);

`ifdef EIGHT_LANES
bind fakeram7_256x256 macro_word_probe #(.WIDTH(256)) u_word_probe (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in),
  .wd_in   (wd_in)
);
`else
bind fakeram_256x128 macro_word_probe #(.WIDTH(128)) u_word_probe (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in),
  .wd_in   (wd_in)
);
`endif

bind fakeram7_128x64 macro_word_probe #(.WIDTH(64)) u_word_probe (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (8'(addr_in)),
  .wd_in   (wd_in)
);
