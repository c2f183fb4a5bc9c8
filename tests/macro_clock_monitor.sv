// =====================================================================
// macro_clock_monitor.sv   Macro clock edges against chip enables
// =====================================================================

package macro_clock;

  timeunit 1ns;
  timeprecision 1ps;

  // Wrapper instances in the order of the BIST pass flags
`ifdef EIGHT_LANES
  localparam int MACROS = 22;

  string names [MACROS] = '{
    "u_ref0_tile0_even", "u_ref0_tile0_odd", "u_ref0_tile1_even", "u_ref0_tile1_odd",
    "u_ref1_tile0_even", "u_ref1_tile0_odd", "u_ref1_tile1_even", "u_ref1_tile1_odd",
    "u_grad0_low", "u_grad0_high", "u_grad1_low", "u_grad1_high",
    "u_source0_low", "u_source0_high", "u_source1_low", "u_source1_high",
    "u_source2_low", "u_source2_high", "u_source3_low", "u_source3_high", "u_rate0", "u_rate1"
  };
`else
  localparam int MACROS = 16;

  string names [MACROS] = '{
    "u_ref0_tile0_even", "u_ref0_tile0_odd", "u_ref0_tile1_even", "u_ref0_tile1_odd",
    "u_ref1_tile0_even", "u_ref1_tile0_odd", "u_ref1_tile1_even", "u_ref1_tile1_odd",
    "u_grad0", "u_grad1", "u_source0", "u_source1", "u_source2", "u_source3", "u_rate0", "u_rate1"
  };
`endif

  // Sample point, set by the monitor before each event
  event   sample;
  longint cycle    = 0;
  bit     closing  = 1'b0;
  bit     opening  = 1'b0;
  logic   scan_en  = 1'b0;

  // Results by macro
  int     probes        [MACROS] = '{default: 0};
  longint accesses      [MACROS] = '{default: 0};
  longint failures      [MACROS] = '{default: 0};
  longint first_failure [MACROS] = '{default: -1};

  // A flat netlist keeps the wrapper's name inside an escaped instance
  // name, so backslashes and spaces are dropped and either separator may
  // stand on both sides of the name.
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
    for (int index = 0; index < MACROS; index++) begin
      for (int first = 0; first + names[index].len() + 9 <= plain.len(); first++) begin
        tail = plain.substr(first + names[index].len(), first + names[index].len() + 8);
        if (plain.substr(first, first + names[index].len() - 1) == names[index]
            && (tail == ".u_macro." || tail == "_u_macro.")
            && (first == 0 || plain.getc(first - 1) == 8'h2E || plain.getc(first - 1) == 8'h5F)) begin
          found = (found < 0) ? index : -2;
        end
      end
    end
    return found;
  endfunction

endpackage

// ---------------------------------------------------------------------
// Probe at each macro's pins
// ---------------------------------------------------------------------

module macro_clock_probe (
  input logic clk,
  input logic ce_in
);

  timeunit 1ns;
  timeprecision 1ps;

  string path;
  string name;
  int    index    = -1;
  int    rises    = 0;
  logic  level    = 1'b0;
  logic  enable   = 1'b0;
  logic  scan     = 1'b0;
  bit    access   = 1'b0;
  bit    expected = 1'b0;

  function automatic void report(input string message);
    macro_clock::failures[index]++;
    if (macro_clock::failures[index] == 1) begin
      macro_clock::first_failure[index] = macro_clock::cycle;
      $display("macro clock: %s at cycle %0d: %s", name, macro_clock::cycle, message);
      $display("BENCH FAIL");
      $error("%s at cycle %0d: %s", name, macro_clock::cycle, message);
    end
  endfunction

  initial begin
    path = $sformatf("%m");
    index = macro_clock::find(path);
    if (index < 0) begin
      $display("macro clock: no single macro wrapper named in %s", path);
      $display("BENCH FAIL");
      $error("no single macro wrapper named in %s", path);
    end else begin
      name = macro_clock::names[index];
      macro_clock::probes[index]++;
    end
  end

  // Rises are counted as moves to 1, so a step through X counts once
  always @(clk) begin
    if (clk === 1'b1 && level !== 1'b1) begin
      rises++;
    end
    level = clk;
  end

  // The window that closes here held one rising edge of clk
  always @(macro_clock::sample) begin
    if (index >= 0) begin
      if (macro_clock::closing) begin
        if ($isunknown(enable)) begin
          report($sformatf("chip enable %b before the edge", enable));
        end else if (rises > 1) begin
          report($sformatf("clock pin rose %0d times in one cycle", rises));
        end else if (expected && rises == 0) begin
          report($sformatf("clock pin did not rise with chip enable %b and scan_en %b", enable, scan));
        end else if (!expected && rises == 1) begin
          report($sformatf("clock pin rose with chip enable %b and scan_en %b", enable, scan));
        end
        if (clk !== 1'b0) begin
          report($sformatf("clock pin %b in the low phase of clk", clk));
        end
        macro_clock::accesses[index] += longint'(access);
      end

      enable = ce_in;
      scan = macro_clock::scan_en;
      access = enable === 1'b1;
      expected = access || scan === 1'b1;
      rises = 0;
    end
  end

endmodule

// ---------------------------------------------------------------------
// Sampling and figures
// ---------------------------------------------------------------------

module macro_clock_monitor (
  input logic clk,
  input logic rst_n,
  input logic scan_en
);

  timeunit 1ns;
  timeprecision 1ps;

  longint edges     = 0;
  longint cycles    = 0;
  bit     released  = 1'b0;
  realtime rise_time = 0.0;

  always @(posedge clk) begin
    if (clk === 1'b1) begin
      edges++;
      rise_time = $realtime;
    end
  end

  // The bench drives the ports at the falling edge, so the enables are
  // sampled halfway through the low phase, clear of both edges of clk and
  // of the gated clocks. Each window between two samples holds exactly one
  // rising edge of clk.
  always @(negedge clk) begin
    #(($realtime - rise_time) / 2.0);
    macro_clock::cycle = edges;
    macro_clock::closing = macro_clock::opening;
    if (macro_clock::closing) begin
      cycles++;
    end
    if (rst_n === 1'b1) begin
      released = 1'b1;
    end
    macro_clock::opening = released;
    macro_clock::scan_en = scan_en;
    -> macro_clock::sample;
  end

  function automatic void report(input string message);
    $display("macro clock: %s", message);
    $display("BENCH FAIL");
    $error("%s", message);
  endfunction

  final begin
    string label;

    // duty of every macro
    for (int index = 0; index < macro_clock::MACROS; index++) begin
      label = macro_clock::names[index].substr(2, macro_clock::names[index].len() - 1);
      $display("FIGURE macro_duty_%s %.4f", label,
               (cycles > 0) ? real'(macro_clock::accesses[index]) / real'(cycles) : 0.0);
    end
    $display("FIGURE macro_clock_cycles %0d", cycles);

    // verdict
    for (int index = 0; index < macro_clock::MACROS; index++) begin
      if (macro_clock::probes[index] != 1) begin
        report($sformatf("%s has %0d probes, expected 1", macro_clock::names[index], macro_clock::probes[index]));
      end
      if (macro_clock::failures[index] > 0) begin
        report($sformatf("%s failed in %0d cycles, the first at cycle %0d", macro_clock::names[index],
                         macro_clock::failures[index], macro_clock::first_failure[index]));
      end
    end
    if (edges == 0) begin
      report("no rising edge of clk in the run");
    end else if (cycles == 0) begin
      report("no cycle checked after reset");
    end
  end

endmodule

// The macro models stay whole in a flat netlist, so the probes do too
`ifdef EIGHT_LANES
bind fakeram7_256x256 macro_clock_probe u_macro_clock_probe (.clk (clk), .ce_in (ce_in));
`else
bind fakeram_256x128 macro_clock_probe u_macro_clock_probe (.clk (clk), .ce_in (ce_in));
`endif
bind fakeram7_64x256 macro_clock_probe u_macro_clock_probe (.clk (clk), .ce_in (ce_in));
bind fakeram7_128x64 macro_clock_probe u_macro_clock_probe (.clk (clk), .ce_in (ce_in));
bind fakeram7_64x28  macro_clock_probe u_macro_clock_probe (.clk (clk), .ce_in (ce_in));

`ifdef EIGHT_LANES
bind motion_search_x8 macro_clock_monitor u_macro_clock_monitor (
`else
bind motion_search macro_clock_monitor u_macro_clock_monitor (
`endif
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en)
);
