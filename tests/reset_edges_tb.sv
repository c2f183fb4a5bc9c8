// =====================================================================
// reset_edges_tb.sv   Port edges around a reset, checked per edge
// =====================================================================

module reset_edges_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // -------------------------------------------------------------------
  // Codes and limits
  // -------------------------------------------------------------------

  localparam int REF  = 0;
  localparam int SRC  = 1;
  localparam int CAND = 2;

  localparam logic [3:0] TYPE_HEADER = 4'h1;
  localparam logic [3:0] TYPE_PAIR   = 4'h2;
  localparam logic [3:0] TYPE_LAMBDA = 4'h3;
  localparam logic [3:0] TYPE_RATE   = 4'h4;
  localparam logic [3:0] TYPE_RESULT = 4'h8;
  localparam logic [3:0] TYPE_STATUS = 4'h9;

  localparam logic [63:0] BIST_START  = 64'h5000_0000_0000_0000;
  localparam logic [63:0] BIST_STATUS = 64'h5000_0000_0000_0001;
  localparam logic [63:0] STATUS_ZERO = 64'h9000_0000_0000_0000;

  localparam int  BIST_LENGTH = 2564;
  localparam int  LOG_DEPTH   = 65536;
  localparam int  RUN_LIMIT   = 60000;
  localparam int  PORT_WAIT   = 40;

  // Reference port and pass flags of the eight-lane derivative
`ifdef EIGHT_LANES
  localparam int  REF_BITS     = 256;
  localparam int  WORD_BITS    = 8;
  localparam int  WINDOW_WORDS = 198;
  localparam int  FLAGS        = 22;
`else
  localparam int  REF_BITS     = 128;
  localparam int  WORD_BITS    = 9;
  localparam int  WINDOW_WORDS = 396;
  localparam int  FLAGS        = 16;
`endif
  localparam int  TILE_BEATS   = 2 * WINDOW_WORDS;

  // -------------------------------------------------------------------
  // Device under test
  // -------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         ref_valid;
  logic         ref_ready;
  logic [REF_BITS-1:0]  ref_data;
  logic [WORD_BITS-1:0] ref_word;
  logic         ref_side;
  logic         ref_last;
  logic         src_valid;
  logic         src_ready;
  logic [63:0]  src_data;
  logic         src_last;
  logic         cand_valid;
  logic         cand_ready;
  logic [63:0]  cand_data;
  logic         res_valid;
  logic         res_ready;
  logic [63:0]  res_data;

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
  // Clock and edge count
  // -------------------------------------------------------------------

  real    period_ns;
  longint cycle;
  int     errors;
  string  case_name;

  initial begin
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Edge k is the rising edge that finds cycle at k
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // -------------------------------------------------------------------
  // Errors
  // -------------------------------------------------------------------

  // The verdict goes ahead of $error, which ends a run in some simulators
  task automatic fail(input string message);
    errors++;
    $display("cycle %0d: %s", cycle, message);
    $display("BENCH FAIL");
    $error("%s", message);
  endtask

  // -------------------------------------------------------------------
  // Edge log
  // -------------------------------------------------------------------

  logic        rst_log       [LOG_DEPTH];
  logic        valid_log     [3][LOG_DEPTH];
  logic        ready_log     [3][LOG_DEPTH];
  logic        res_valid_log [LOG_DEPTH];
  logic        res_ready_log [LOG_DEPTH];
  logic [63:0] res_data_log  [LOG_DEPTH];
  logic [63:0] cand_data_log [LOG_DEPTH];

  string port_names[3] = '{"ref", "src", "cand"};

  // -------------------------------------------------------------------
  // Stimulus state
  // -------------------------------------------------------------------

  // Each port streams its own items. A transfer moves its stream on at
  // the next falling edge.
  bit          port_on [3];
  bit          fired   [3];
  bit          res_fired;
  int          ref_sent;
  int          ref_base;
  int          ref_limit;
  bit          ref_tiles;
  int          src_sent;
  int          src_limit;
  bit          src_blocks;
  logic [63:0] cand_queue[$];
  int          scenario = 0;

  bit          plan_rst_n;
  bit          plan_res_ready;
  int          reset_on;
  bit          reset_taken;
  bit          rst_driven;
  bit          known;

  longint      r_list[$];
  longint      e_list[$];
  longint      scenario_first;

  logic [27:0] rate_expect[2][64];

  // Loop bounds held in variables, so that the tables are walked by loops
  // rather than unrolled at every call
  int          table_depth = 64;
  int          table_count = 2;
  int          port_count  = 3;
  int          lead_most   = 4;
  int          length_most = 3;
  int          pair_count  = 4;

  // The derivative stores the 240 bits of its 24 samples
  function automatic logic [REF_BITS-1:0] ref_payload(input int n);
    logic [127:0] pattern;
    pattern = {16'hACE0, 16'(scenario), 32'(n), 32'h0F0F_1234 ^ 32'(n * 977), 32'(scenario * 131 + n)};
`ifdef EIGHT_LANES
    return {16'd0, ~pattern[111:0], pattern};
`else
    return pattern;
`endif
  endfunction

  function automatic logic [63:0] src_payload(input int n);
    return {16'h5EC0, 16'(scenario), 16'(n), 16'(scenario * 37 + n)};
  endfunction

  function automatic logic [63:0] rate_packet(input int table_index, input int address, input logic [27:0] entry);
    return {TYPE_RATE, 19'd0, 1'(table_index), 2'd0, 6'(address), 4'd0, entry};
  endfunction

  function automatic logic [63:0] lambda_packet(input int value);
    return {TYPE_LAMBDA, 44'd0, 16'(value)};
  endfunction

  function automatic logic [63:0] header_packet(input int tag, input int pairs, input logic [27:0] predictors);
    return {TYPE_HEADER, 16'(tag), 4'(pairs - 1), 12'd0, predictors};
  endfunction

  function automatic logic [63:0] pair_packet(input logic [27:0] vectors);
    return {TYPE_PAIR, 32'd0, vectors};
  endfunction

  function automatic logic [27:0] rate_value(input int table_index, input int address, input int generation);
    return 28'(32'h0A5_0000 + table_index * 32'h1_0000 + address * 32'h101 + generation * 32'h3_0303 + 1);
  endfunction

  // -------------------------------------------------------------------
  // Macro contents, as copied at the models' write pins
  // -------------------------------------------------------------------

  function automatic logic [27:0] rate_word(input int table_index, input int address);
    return 28'(macro_words::words[macro_words::RATE0 + table_index][address]);
  endfunction

  // Buffer 0 of each reference, even and odd banks
  function automatic logic [REF_BITS-1:0] tile0_word(input int side, input int word);
    int address;
    address = word / 2;
    return REF_BITS'(macro_words::words[macro_words::TILE0 + 2 * side[0] + word[0]][address]);
  endfunction

  // The derivative's beat b goes to the low or high macro of the entry
  function automatic logic [63:0] source0_word(input int beat);
`ifdef EIGHT_LANES
    return 64'(macro_words::words[macro_words::SOURCE + (beat % 4) % 2][2 * (beat / 4) + (beat % 4) / 2]);
`else
    return 64'(macro_words::words[macro_words::SOURCE][beat]);
`endif
  endfunction

  // -------------------------------------------------------------------
  // One cycle: drive at the falling edge, sample a quarter period later
  // -------------------------------------------------------------------

  function automatic logic port_ready(input int port);
    case (port)
      REF:     return ref_ready;
      SRC:     return src_ready;
      default: return cand_ready;
    endcase
  endfunction

  function automatic logic port_valid(input int port);
    case (port)
      REF:     return ref_valid;
      SRC:     return src_valid;
      default: return cand_valid;
    endcase
  endfunction

  task automatic drive_ports();
    int n;
    n = ref_base + ref_sent;
    ref_valid = port_on[REF] && (ref_limit < 0 || ref_sent < ref_limit);
    ref_side = 1'((n / WINDOW_WORDS) % 2);
    ref_word = WORD_BITS'(n % WINDOW_WORDS);
    ref_last = ref_tiles && (n % TILE_BEATS == TILE_BEATS - 1);
    ref_data = ref_payload(n);
    src_valid = port_on[SRC] && (src_limit < 0 || src_sent < src_limit);
    src_last = src_blocks && (src_sent % 64 == 63);
    src_data = src_payload(src_sent);
    cand_valid = port_on[CAND] && cand_queue.size() > 0;
    cand_data = (cand_queue.size() > 0) ? cand_queue[0] : 64'd0;
  endtask

  // Scenarios run between this process's sample and the next falling
  // edge, so they never race the drive.
  event sampled;

  always @(negedge clk) begin
    bit     next_rst_n;
    longint edge_index;
    if (fired[REF]) begin
      ref_sent++;
    end
    if (fired[SRC]) begin
      src_sent++;
    end
    if (fired[CAND] && cand_queue.size() > 0) begin
      void'(cand_queue.pop_front());
    end
    drive_ports();
    res_ready = plan_res_ready;

    // A reset timed to a transfer falls on the first edge whose ready,
    // settled since the previous edge, shows that the transfer will happen.
    next_rst_n = plan_rst_n;
    if (reset_on >= 0 && next_rst_n && port_valid(reset_on) && port_ready(reset_on) === 1'b1) begin
      next_rst_n = 1'b0;
      plan_rst_n = 1'b0;
      reset_on = -1;
      reset_taken = 1'b1;
    end
    edge_index = cycle;
    if (!next_rst_n && rst_driven) begin
      r_list.push_back(edge_index);
    end
    if (next_rst_n && !rst_driven) begin
      e_list.push_back(edge_index);
    end
    rst_driven = next_rst_n;
    rst_n = next_rst_n;

    #(period_ns / 4.0);
    if (edge_index >= LOG_DEPTH) begin
      fail("edge log full");
      $finish;
    end
    rst_log[edge_index] = rst_n;
    valid_log[REF][edge_index] = ref_valid;
    valid_log[SRC][edge_index] = src_valid;
    valid_log[CAND][edge_index] = cand_valid;
    ready_log[REF][edge_index] = ref_ready;
    ready_log[SRC][edge_index] = src_ready;
    ready_log[CAND][edge_index] = cand_ready;
    res_valid_log[edge_index] = res_valid;
    res_ready_log[edge_index] = res_ready;
    res_data_log[edge_index] = res_data;
    cand_data_log[edge_index] = cand_data;
    for (int p = 0; p < port_count; p++) begin
      fired[p] = valid_log[p][edge_index] && ready_log[p][edge_index] === 1'b1;
    end
    res_fired = res_valid === 1'b1 && res_ready;
    if (known && $isunknown({ref_ready, src_ready, cand_ready, res_valid})) begin
      fail($sformatf("unknown ready or res_valid at edge %0d: ref %b src %b cand %b res %b", edge_index,
                     ref_ready, src_ready, cand_ready, res_valid));
    end
    if (known && res_valid === 1'b1 && $isunknown(res_data)) begin
      fail($sformatf("unknown res_data with res_valid at edge %0d", edge_index));
    end
    -> sampled;
  end

  task automatic step();
    @(sampled);
  endtask

  task automatic steps(input int count);
    repeat (count) step();
  endtask

  // -------------------------------------------------------------------
  // Scenario set-up
  // -------------------------------------------------------------------

  task automatic quiet_ports();
    port_on = '{0, 0, 0};
    cand_queue.delete();
    reset_on = -1;
    reset_taken = 1'b0;
  endtask

  // A long reset with every port idle, so each scenario starts from the
  // state that the specification gives after a reset
  task automatic clean_reset();
    quiet_ports();
    plan_res_ready = 1'b1;
    plan_rst_n = 1'b0;
    steps(3);
    plan_rst_n = 1'b1;
    steps(8);
    known = 1'b1;
    scenario = scenario + 1;
    ref_sent = 0;
    ref_base = 0;
    ref_limit = -1;
    ref_tiles = 1'b0;
    src_sent = 0;
    src_limit = -1;
    src_blocks = 1'b0;
    r_list.delete();
    e_list.delete();
    scenario_first = cycle;
  endtask

  task automatic hold_reset(input int cycles);
    plan_rst_n = 1'b0;
    steps(cycles);
    plan_rst_n = 1'b1;
  endtask

  // Step until the next edge transfers on a port, at most PORT_WAIT edges
  task automatic until_transfer(input int port, input string what, output longint edge_index);
    edge_index = -1;
    for (int i = 0; i < PORT_WAIT; i++) begin
      step();
      if (fired[port]) begin
        edge_index = cycle;
        return;
      end
    end
    fail($sformatf("%s: %s_ready never rose in %0d edges", what, port_names[port], PORT_WAIT));
  endtask

  task automatic reset_at_transfer(input int port, input string what);
    reset_on = port;
    for (int i = 0; i < PORT_WAIT && !reset_taken; i++) begin
      step();
    end
    if (!reset_taken) begin
      fail($sformatf("%s: %s_ready never rose in %0d edges to time the reset", what, port_names[port], PORT_WAIT));
      reset_on = -1;
      plan_rst_n = 1'b0;
      step();
    end
  endtask

  // -------------------------------------------------------------------
  // Edge checks against the reset table
  // -------------------------------------------------------------------

  function automatic bit closed_at(input longint x);
    foreach (r_list[i]) begin
      if (x >= r_list[i] + 1 && x <= e_list[i] + 2) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit opens_at(input longint x);
    if (closed_at(x)) begin
      return 1'b0;
    end
    foreach (e_list[i]) begin
      if (x == e_list[i] + 3) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Offsets from the latest reset whose R lies before the edge
  function automatic string place(input longint x);
    int index;
    index = 0;
    foreach (r_list[i]) begin
      if (r_list[i] < x) begin
        index = i;
      end
    end
    return $sformatf("R+%0d, E%s%0d", x - r_list[index], (x >= e_list[index]) ? "+" : "-",
                     (x >= e_list[index]) ? x - e_list[index] : e_list[index] - x);
  endfunction

  // Readies of the ports in mask from R - 1 of the first reset to E + 3 of
  // the last, and res_valid low from R + 1 to E + 5.
  task automatic check_edges(input string what, input bit [2:0] mask);
    longint first;
    longint last;
    if (r_list.size() == 0 || e_list.size() != r_list.size()) begin
      fail($sformatf("%s: the bench did not apply its reset", what));
      return;
    end
    first = r_list[0] - 1;
    last = e_list[e_list.size() - 1] + 5;
    for (longint x = first; x <= last; x++) begin
      for (int p = 0; p < port_count; p++) begin
        if (!mask[p] || x > e_list[e_list.size() - 1] + 3) begin
          continue;
        end
        if (closed_at(x) && ready_log[p][x] !== 1'b0) begin
          fail($sformatf("reset edges: %s_ready high at %s, closed from R+1 to E+2 (%s)", port_names[p],
                         place(x), what));
        end else if (opens_at(x) && valid_log[p][x - 1] === 1'b1 && valid_log[p][x] === 1'b1
                     && ready_log[p][x] !== 1'b1) begin
          fail($sformatf("reset edges: %s_ready low at E+3 with valid high at E+2 (%s)", port_names[p], what));
        end
      end
      if (x > r_list[0] && res_valid_log[x] !== 1'b0) begin
        fail($sformatf("reset edges: res_valid high at %s, low from R+1 until a packet requested after the reset (%s)",
                       place(x), what));
      end
    end
  endtask

  // Edges from..to on a port where a transfer was made
  function automatic int transfers(input int port, input longint from, input longint to);
    int count;
    count = 0;
    for (longint x = from; x <= to; x++) begin
      if (valid_log[port][x] === 1'b1 && ready_log[port][x] === 1'b1) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit res_transfer(input longint x);
    return res_valid_log[x] === 1'b1 && res_ready_log[x] === 1'b1;
  endfunction

  // -------------------------------------------------------------------
  // Case 1: every input port, valid first offered at R - lead
  // -------------------------------------------------------------------

  // The readies at R - 1 and R are compared with a run of the same
  // stimulus without the reset, since up to R the ports behave as in
  // normal operation whatever their flow control.
  task automatic port_run(input int port, input int lead, input int length, output logic ready_ahead,
                          output logic ready_at);
    string  what;
    longint reset_edge;
    clean_reset();
    what = $sformatf("%s, %0d-cycle reset, valid from R-%0d", port_names[port], length, lead);
    for (int i = 0; i < table_depth; i++) begin
      cand_queue.push_back(lambda_packet(100 * scenario + i));
    end
    steps(2);
    port_on[port] = 1'b1;
    steps(lead);
    reset_edge = cycle + 1;
    if (length > 0) begin
      hold_reset(length);
    end else begin
      steps(1);
    end
    steps(8);
    port_on[port] = 1'b0;
    steps(2);
    ready_ahead = ready_log[port][reset_edge - 1];
    ready_at = ready_log[port][reset_edge];
    if (length > 0) begin
      if (r_list[0] != reset_edge) begin
        fail($sformatf("%s: reset applied at %0d, planned at %0d", what, r_list[0], reset_edge));
      end
      check_edges(what, 3'b001 << port);
    end
  endtask

  task automatic run_ports();
    logic ahead_free;
    logic at_free;
    logic ahead;
    logic at;
    int   taken_at_r [3];
    for (int port = 0; port < port_count; port++) begin
      taken_at_r[port] = 0;
      for (int lead = 0; lead <= lead_most; lead++) begin
        port_run(port, lead, 0, ahead_free, at_free);
        for (int length = 1; length <= length_most; length++) begin
          port_run(port, lead, length, ahead, at);
          if (ahead !== ahead_free) begin
            fail($sformatf("reset edges: %s_ready %b at R-1, %b without the reset (%0d-cycle reset, valid from R-%0d)",
                           port_names[port], ahead, ahead_free, length, lead));
          end
          if (at !== at_free) begin
            fail($sformatf("reset edges: %s_ready %b at R, %b without the reset, so a transfer offered at R %s (%0d-cycle reset, valid from R-%0d)",
                           port_names[port], at, at_free, (at_free === 1'b1) ? "was refused" : "was taken",
                           length, lead));
          end
          if (at === 1'b1) begin
            taken_at_r[port]++;
          end
        end
      end
      if (taken_at_r[port] == 0) begin
        fail($sformatf("reset edges: no %s transfer was made at R in any run", port_names[port]));
      end
    end
  endtask

  // -------------------------------------------------------------------
  // Case 2: the result port
  // -------------------------------------------------------------------

  // A status packet held on res_ until the edge that samples the reset
  task automatic status_waiting(input bit ready_at_r, input int length);
    string  what;
    longint reset_edge;
    int     packets;
    clean_reset();
    what = $sformatf("status packet waiting at R, res_ready %b at R", ready_at_r);
    plan_res_ready = 1'b0;
    port_on[CAND] = 1'b1;
    cand_queue.push_back(BIST_STATUS);
    for (int i = 0; i < PORT_WAIT && res_valid_log[cycle] !== 1'b1; i++) begin
      step();
    end
    if (res_valid_log[cycle] !== 1'b1) begin
      fail($sformatf("%s: no status packet reached res_", what));
    end
    steps(2);
    plan_res_ready = ready_at_r;
    plan_rst_n = 1'b0;
    step();
    reset_edge = cycle;
    plan_res_ready = 1'b1;
    if (length > 1) begin
      steps(length - 1);
    end
    plan_rst_n = 1'b1;
    steps(40);
    check_edges(what, 3'b111);
    packets = 0;
    for (longint x = scenario_first; x <= cycle; x++) begin
      if (res_transfer(x)) begin
        packets++;
        if (x != reset_edge) begin
          fail($sformatf("reset edges: status packet taken at %s (%s)", place(x), what));
        end else if (res_data_log[x][63:60] != TYPE_STATUS) begin
          fail($sformatf("reset edges: packet %h taken at R is not a status packet (%s)", res_data_log[x], what));
        end
      end
    end
    if (ready_at_r && res_valid_log[reset_edge] !== 1'b1) begin
      fail($sformatf("reset edges: res_valid low at R, so the waiting status packet was not taken at R (%s)", what));
    end
    if (ready_at_r && packets != 1) begin
      fail($sformatf("reset edges: %0d packets on res_, expected the one taken at R (%s)", packets, what));
    end
    if (!ready_at_r && packets != 0) begin
      fail($sformatf("reset edges: a status packet not taken by R was sent (%s)", what));
    end
  endtask

  // A status request taken at R, then one offered from R + 1
  task automatic status_requests(input int length);
    string  what;
    longint taken;
    longint shown;
    what = $sformatf("status request taken at R, %0d-cycle reset", length);
    clean_reset();
    port_on[CAND] = 1'b1;
    cand_queue.push_back(BIST_STATUS);
    reset_at_transfer(CAND, what);
    cand_queue.push_back(BIST_STATUS);
    steps(length - 1);
    plan_rst_n = 1'b1;
    steps(12);
    check_edges(what, 3'b100);
    if (!(valid_log[CAND][r_list[0]] && ready_log[CAND][r_list[0]] === 1'b1)) begin
      fail($sformatf("reset edges: the status request offered at R was not taken at R (%s)", what));
    end

    // the request offered from R + 1 is taken at E + 3 and loaded at E + 5
    taken = -1;
    shown = -1;
    for (longint x = r_list[0] + 1; x <= cycle; x++) begin
      if (taken < 0 && valid_log[CAND][x] && ready_log[CAND][x] === 1'b1) begin
        taken = x;
      end
      if (shown < 0 && res_valid_log[x] === 1'b1) begin
        shown = x;
      end
    end
    if (taken != e_list[0] + 3) begin
      fail($sformatf("reset edges: status request offered from R+1 taken at %s, expected E+3 (%s)",
                     (taken < 0) ? "no edge" : place(taken), what));
    end else if (shown != taken + 3) begin
      fail($sformatf("reset edges: status request taken at E+3 was on res_ after edge %s, expected after E+5 (%s)",
                     (shown < 0) ? "none" : place(shown - 1), what));
    end else if (res_data_log[shown] !== STATUS_ZERO) begin
      fail($sformatf("reset edges: status %h after the reset, expected %h (%s)", res_data_log[shown], STATUS_ZERO,
                     what));
    end

    // nothing else, then a later request is answered too
    steps(30);
    for (longint x = r_list[0] + 1; x <= cycle; x++) begin
      if (res_transfer(x) && x != shown) begin
        fail($sformatf("reset edges: packet %h at %s answers the request taken at R (%s)", res_data_log[x],
                       place(x), what));
      end
    end
    cand_queue.push_back(BIST_STATUS);
    until_transfer(CAND, what, taken);
    for (int i = 0; i < PORT_WAIT && !res_fired; i++) begin
      step();
    end
    if (!res_fired) begin
      fail($sformatf("reset edges: a status request made well after the reset got no packet (%s)", what));
    end
  endtask

  // With res_ idle, a request taken at R - 3 is on res_ at R, and one
  // taken at R - 2 or R - 1 gets no packet
  task automatic status_ahead(input int lead);
    string  what;
    longint taken;
    int     packets;
    what = $sformatf("status request taken at R-%0d", lead);
    clean_reset();
    port_on[CAND] = 1'b1;
    cand_queue.push_back(BIST_STATUS);
    until_transfer(CAND, what, taken);
    steps(lead - 1);
    hold_reset(2);
    steps(30);
    check_edges(what, 3'b100);
    packets = 0;
    for (longint x = taken + 1; x <= cycle; x++) begin
      if (res_transfer(x)) begin
        packets++;
        if (lead < 3 || x != r_list[0]) begin
          fail($sformatf("reset edges: packet %h at %s answers a status request taken at R-%0d", res_data_log[x],
                         place(x), lead));
        end
      end
    end
    if (lead >= 3 && packets != 1) begin
      fail($sformatf("reset edges: status request taken at R-%0d not on res_ at R (%0d packets)", lead, packets));
    end
  endtask

  task automatic run_result_port();
    for (int lead = 1; lead <= length_most; lead++) begin
      status_ahead(lead);
    end
    status_waiting(1'b1, 2);
    status_waiting(1'b0, 2);
    status_waiting(1'b1, 1);
    status_waiting(1'b0, 3);
    for (int length = 1; length <= length_most; length++) begin
      status_requests(length);
    end
  endtask

  // -------------------------------------------------------------------
  // Case 3: rate tables
  // -------------------------------------------------------------------

  task automatic compare_rates(input string what);
    for (int t = 0; t < table_count; t++) begin
      for (int a = 0; a < table_depth; a++) begin
        if (rate_word(t, a) !== rate_expect[t][a]) begin
          fail($sformatf("reset edges: rate table %0d address %0d holds %h, expected %h (%s)", t, a,
                         rate_word(t, a), rate_expect[t][a], what));
        end
      end
    end
  endtask

  // Both tables written through the port, every entry different
  task automatic load_rates(input int generation);
    clean_reset();
    port_on[CAND] = 1'b1;
    for (int t = 0; t < table_count; t++) begin
      for (int a = 0; a < table_depth; a++) begin
        rate_expect[t][a] = rate_value(t, a, generation);
        cand_queue.push_back(rate_packet(t, a, rate_expect[t][a]));
      end
    end
    for (int i = 0; i < 600 && cand_queue.size() > 0; i++) begin
      step();
    end
    steps(4);
    if (cand_queue.size() > 0) begin
      fail("reset edges: rate table packets not taken");
    end
    compare_rates("loaded through cand_");
  endtask

  // A RATE packet taken lead edges before R (0: at R)
  task automatic rate_at(input int lead, input int length);
    string       what;
    longint      taken;
    logic [27:0] entry;
    int          t;
    int          a;
    t = lead % 2;
    a = 5 + 7 * lead + length;
    entry = rate_value(t, a, 9) ^ 28'h5A5A5A5;
    what = $sformatf("RATE packet taken at R-%0d, %0d-cycle reset", lead, length);
    clean_reset();
    port_on[CAND] = 1'b1;
    cand_queue.push_back(rate_packet(t, a, entry));
    if (lead == 0) begin
      reset_at_transfer(CAND, what);
      taken = cycle;
    end else begin
      until_transfer(CAND, what, taken);
      steps(lead - 1);
      plan_rst_n = 1'b0;
      step();
    end
    if (length > 1) begin
      steps(length - 1);
    end
    plan_rst_n = 1'b1;
    steps(8);
    check_edges(what, 3'b100);
    if (taken != r_list[0] - lead) begin
      fail($sformatf("reset edges: RATE packet taken at %s, planned at R-%0d (%s)", place(taken), lead, what));
    end
    if (lead > 0) begin
      rate_expect[t][a] = entry;
    end
    compare_rates(what);
  endtask

  task automatic run_rates();
    load_rates(1);
    for (int length = 1; length <= length_most; length++) begin
      rate_at(0, length);
      rate_at(1, length);
    end
    rate_at(2, 2);
    rate_at(3, 1);

    // a reset with no packet at all keeps both tables
    clean_reset();
    hold_reset(2);
    steps(8);
    compare_rates("reset with idle ports");
  endtask

  // -------------------------------------------------------------------
  // Case 4: BIST start at R and at R - 1
  // -------------------------------------------------------------------

  task automatic poll_status(input string what, output logic [63:0] status);
    longint taken;
    status_at(what, taken, status);
  endtask

  task automatic status_at(input string what, output longint taken, output logic [63:0] status);
    status = 'x;
    port_on[CAND] = 1'b1;
    plan_res_ready = 1'b1;
    cand_queue.push_back(BIST_STATUS);
    until_transfer(CAND, what, taken);
    for (int i = 0; i < PORT_WAIT; i++) begin
      step();
      if (res_fired) begin
        status = res_data_log[cycle];
        return;
      end
    end
    fail($sformatf("reset edges: no status packet for a request (%s)", what));
  endtask

  // Ref and src offered from R + 1 must open at E + 3, which a running or
  // starting test would prevent.
  task automatic after_start_reset(input string what, input int length);
    port_on[REF] = 1'b1;
    port_on[SRC] = 1'b1;
    ref_limit = 4;
    src_limit = 4;
    cand_queue.push_back(BIST_STATUS);
    steps(length - 1);
    plan_rst_n = 1'b1;
    steps(12);
    check_edges(what, 3'b111);
    for (longint x = e_list[0] + 5; x >= 0 && x <= cycle; x++) begin
      if (res_transfer(x)) begin
        if (x != e_list[0] + 6) begin
          fail($sformatf("reset edges: status request taken at E+3 was on res_ after edge %s, expected after E+5 (%s)",
                         place(x - 1), what));
        end
        if (res_data_log[x] !== STATUS_ZERO) begin
          fail($sformatf("reset edges: status %h after the reset, expected running 0, done 0, cycles 0 (%s)",
                         res_data_log[x], what));
        end
        break;
      end
    end
    port_on[REF] = 1'b0;
    port_on[SRC] = 1'b0;
  endtask

  task automatic run_bist();
    string       what;
    longint      taken;
    longint      start_edge;
    logic [63:0] status;
    int          changed;

    // start taken at R: no test, tables unchanged
    for (int length = 1; length <= length_most; length += 2) begin
      what = $sformatf("BIST start taken at R, %0d-cycle reset", length);
      load_rates(2 + length);
      port_on[CAND] = 1'b1;
      cand_queue.push_back(BIST_START);
      reset_at_transfer(CAND, what);
      after_start_reset(what, length);
      if (!(valid_log[CAND][r_list[0]] && ready_log[CAND][r_list[0]] === 1'b1
            && cand_data_log[r_list[0]] == BIST_START)) begin
        fail($sformatf("reset edges: BIST start offered at R was not taken at R (%s)", what));
      end
      steps(40);
      compare_rates(what);
      poll_status(what, status);
      if (status !== STATUS_ZERO) begin
        fail($sformatf("reset edges: status %h 40 cycles after the reset, expected %h (%s)", status, STATUS_ZERO,
                       what));
      end
    end

    // start taken at R - 1: a test starts, writes the macros, and is stopped
    what = "BIST start taken at R-1, 2-cycle reset";
    load_rates(5);
    port_on[CAND] = 1'b1;
    cand_queue.push_back(BIST_START);
    until_transfer(CAND, what, start_edge);
    plan_rst_n = 1'b0;
    step();
    after_start_reset(what, 2);
    if (start_edge != r_list[0] - 1) begin
      fail($sformatf("reset edges: BIST start taken at %s, planned at R-1 (%s)", place(start_edge), what));
    end
    changed = 0;
    for (int t = 0; t < table_count; t++) begin
      for (int a = 0; a < table_depth; a++) begin
        if (rate_word(t, a) !== rate_expect[t][a]) begin
          changed++;
        end
      end
    end
    if (changed == 0) begin
      fail($sformatf("reset edges: no rate table word was written, so no test started (%s)", what));
    end
    while (cycle < start_edge + BIST_LENGTH + 20) begin
      step();
    end
    poll_status(what, status);
    if (status !== STATUS_ZERO) begin
      fail($sformatf("reset edges: status %h after the end that the reset prevented, expected %h (%s)", status,
                     STATUS_ZERO, what));
    end

    // a whole test after the stopped one, from idle loaders
    what = "whole test after a stopped one";
    clean_reset();
    port_on[CAND] = 1'b1;
    cand_queue.push_back(BIST_START);
    until_transfer(CAND, what, start_edge);
    while (cycle < start_edge + BIST_LENGTH + 2) begin
      step();
    end
    poll_status(what, status);
    if (status !== {TYPE_STATUS, 1'b1, 1'b0, 1'b0, (25 - FLAGS)'(0), {FLAGS{1'b1}}, 8'd0, 24'(BIST_LENGTH)}) begin
      fail($sformatf("reset edges: status %h after a whole test, expected done, every macro passed, %0d cycles (%s)",
                     status, BIST_LENGTH, what));
    end
  endtask

  // -------------------------------------------------------------------
  // Case 5: one-cycle pulses and resets back to back
  // -------------------------------------------------------------------

  task automatic two_resets(input int first, input int gap, input int second);
    string what;
    what = $sformatf("%0d-cycle reset, %0d edges high, %0d-cycle reset", first, gap, second);
    clean_reset();
    for (int i = 0; i < table_depth; i++) begin
      cand_queue.push_back(lambda_packet(i));
    end
    port_on = '{1, 1, 1};
    steps(3);
    hold_reset(first);
    steps(gap);
    hold_reset(second);
    steps(8);
    quiet_ports();
    steps(2);
    check_edges(what, 3'b111);
  endtask

  task automatic run_pulses();
    string what;
    for (int length = 1; length <= length_most; length++) begin
      what = $sformatf("%0d-cycle reset, every port", length);
      clean_reset();
      for (int i = 0; i < table_depth; i++) begin
        cand_queue.push_back(lambda_packet(i));
      end
      port_on = '{1, 1, 1};
      steps(3);
      hold_reset(length);
      steps(8);
      quiet_ports();
      steps(2);
      check_edges(what, 3'b111);
      if (length == 1 && e_list[0] != r_list[0] + 1) begin
        fail($sformatf("reset edges: one-cycle pulse gave E = R+%0d (%s)", e_list[0] - r_list[0], what));
      end
    end
    two_resets(1, 1, 1);
    two_resets(2, 1, 3);
    two_resets(1, 2, 2);
    two_resets(3, 2, 1);
    two_resets(1, 3, 1);
    two_resets(2, 3, 2);
  endtask

  // -------------------------------------------------------------------
  // Case 6: the first edge at which each port accepts
  // -------------------------------------------------------------------

  task automatic first_access(input int length, input bit status_packet);
    string       what;
    int          t;
    int          a;
    logic [27:0] entry;
    int          word;
    int          side;
    what = $sformatf("first transfers at E+3, %0d-cycle reset, %s", length,
                     status_packet ? "status request" : "RATE packet");
    t = length % 2;
    a = 40 + length;
    entry = rate_value(t, a, 7) ^ 28'hC3C3C3C;
    side = status_packet ? 0 : 1;
    word = status_packet ? 10 : 7;
    load_rates(10 + length);
    steps(2);
    plan_rst_n = 1'b0;
    step();
    ref_base = side * WINDOW_WORDS + word;
    ref_limit = 2;
    src_limit = 2;
    port_on = '{1, 1, 1};
    cand_queue.push_back(status_packet ? BIST_STATUS : rate_packet(t, a, entry));
    steps(length - 1);
    plan_rst_n = 1'b1;
    steps(12);
    check_edges(what, 3'b111);
    for (int p = 0; p < port_count; p++) begin
      if (transfers(p, r_list[0] + 1, e_list[0] + 2) != 0 || !(valid_log[p][e_list[0] + 3]
          && ready_log[p][e_list[0] + 3] === 1'b1)) begin
        fail($sformatf("reset edges: %s not taken at exactly E+3 (%s)", port_names[p], what));
      end
    end
    if (tile0_word(side, word) !== ref_payload(ref_base)) begin
      fail($sformatf("reset edges: tile word %0d of reference %0d taken at E+3 not in buffer 0: %h, expected %h (%s)",
                     word, side, tile0_word(side, word), ref_payload(ref_base), what));
    end
    if (tile0_word(side, word + 1) !== ref_payload(ref_base + 1)) begin
      fail($sformatf("reset edges: tile word after the first one not in buffer 0 (%s)", what));
    end
    if (source0_word(0) !== src_payload(0) || source0_word(1) !== src_payload(1)) begin
      fail($sformatf("reset edges: source beats from E+3 not at beats 0 and 1 of u_source0: %h %h (%s)",
                     source0_word(0), source0_word(1), what));
    end
    if (status_packet) begin
      if (!res_transfer(e_list[0] + 6) || res_valid_log[e_list[0] + 5] !== 1'b0
          || res_data_log[e_list[0] + 6] !== STATUS_ZERO) begin
        fail($sformatf("reset edges: status request taken at E+3 not on res_ after edge E+5 with status %h (%s)",
                       STATUS_ZERO, what));
      end
    end else begin
      rate_expect[t][a] = entry;
      compare_rates(what);
    end
  endtask

  task automatic run_first();
    for (int length = 1; length <= length_most; length++) begin
      first_access(length, 1'b0);
      first_access(length, 1'b1);
    end
  endtask

  // -------------------------------------------------------------------
  // Case 7: a reset in the middle of traffic on every port
  // -------------------------------------------------------------------

  // A whole tile pair and source block, a block of four pairs with packets
  // between them, and a second tile pair and block under way, with res_
  // stalling. The reset falls at an edge counted from the block's header.
  task automatic traffic_reset(input int delay, input int length);
    string       what;
    longint      header_edge;
    int          status_sent;
    int          written;
    logic [27:0] entry;
    what = $sformatf("mid-traffic reset %0d edges after the header, %0d-cycle reset", delay, length);
    load_rates(20 + delay);
    ref_tiles = 1'b1;
    src_blocks = 1'b1;
    port_on = '{1, 1, 1};
    cand_queue.push_back(lambda_packet(900 + delay));
    cand_queue.push_back(BIST_STATUS);
    header_edge = -1;
    while (ref_sent < TILE_BEATS || src_sent < 64) begin
      step();
      if (cycle > scenario_first + 2000) begin
        fail($sformatf("reset edges: tile pair or source block not taken (%s)", what));
        break;
      end
    end
    cand_queue.push_back(header_packet(16'h7E00 + delay, 4, 28'h0204081));
    for (int i = 0; i < pair_count; i++) begin
      cand_queue.push_back(pair_packet(28'(i * 32'h0204081)));
      cand_queue.push_back(rate_packet(i % 2, 50 + i, rate_value(i % 2, 50 + i, 30 + delay)));
      cand_queue.push_back(BIST_STATUS);
    end
    for (int i = 0; i < 600 && header_edge < 0; i++) begin
      step();
      if (fired[CAND] && cand_data_log[cycle][63:60] == TYPE_HEADER) begin
        header_edge = cycle;
      end
    end
    for (int i = 0; i < delay; i++) begin
      plan_res_ready = (cycle % 5) < 3;
      step();
    end
    plan_res_ready = (cycle % 5) < 3;
    hold_reset(length);
    plan_res_ready = 1'b1;

    // the host starts afresh from R + 1: buffer 0, u_source0, a status request
    steps(1);
    cand_queue.delete();
    cand_queue.push_back(BIST_STATUS);
    ref_tiles = 1'b0;
    src_blocks = 1'b0;
    ref_base = -ref_sent;
    src_sent = 0;
    ref_limit = ref_sent + 3;
    src_limit = 3;
    steps(300);
    quiet_ports();
    check_edges(what, 3'b111);

    // RATE packets taken before R are written, the one at R is not
    for (longint x = scenario_first; x < r_list[0]; x++) begin
      if (valid_log[CAND][x] && ready_log[CAND][x] === 1'b1 && cand_data_log[x][63:60] == TYPE_RATE) begin
        entry = cand_data_log[x][27:0];
        rate_expect[cand_data_log[x][40]][cand_data_log[x][37:32]] = entry;
      end
    end
    compare_rates(what);

    // one status packet after the reset, with zeros, and no block result
    status_sent = 0;
    for (longint x = r_list[0] + 1; x <= cycle; x++) begin
      if (res_transfer(x)) begin
        status_sent++;
        if (res_data_log[x] !== STATUS_ZERO || x != e_list[0] + 6) begin
          fail($sformatf("reset edges: packet %h at %s, expected only status %h after E+5 (%s)", res_data_log[x],
                         place(x), STATUS_ZERO, what));
        end
      end
    end
    if (status_sent != 1) begin
      fail($sformatf("reset edges: %0d packets on res_ after the reset, expected one status packet (%s)",
                     status_sent, what));
    end
    if (tile0_word(0, 0) !== ref_payload(0) || tile0_word(0, 1) !== ref_payload(1)) begin
      fail($sformatf("reset edges: first tile words after the reset not in buffer 0 (%s)", what));
    end
    if (source0_word(0) !== src_payload(0)) begin
      fail($sformatf("reset edges: first source beat after the reset not in u_source0 (%s)", what));
    end
    written = transfers(CAND, scenario_first, r_list[0]);
    $display("%s: %0d packets, %0d tile words, %0d beats before the reset", what, written,
             transfers(REF, scenario_first, r_list[0]), transfers(SRC, scenario_first, r_list[0]));
  endtask

  task automatic run_traffic();
    traffic_reset(12, 1);
    traffic_reset(70, 2);
    traffic_reset(150, 3);
  endtask

  // -------------------------------------------------------------------
  // Case 8: the edges at which a test's lock ends
  // -------------------------------------------------------------------

  // Offsets from the edge S that takes a start, interface description,
  // section 4.3
  localparam int LOCK_LAST   = BIST_LENGTH + 2;
  localparam int PORTS_OPEN  = BIST_LENGTH + 3;
  localparam int START_TAKEN = BIST_LENGTH + 4;

  function automatic logic [63:0] status_word(input bit done, input bit running);
    return {TYPE_STATUS, done, running, 1'b0, (25 - FLAGS)'(0), {FLAGS{1'b1}}, 8'd0, 24'(BIST_LENGTH)};
  endfunction

  task automatic until_edge(input longint x);
    while (cycle < x) begin
      step();
    end
  endtask

  // A test from idle loaders, with nothing else at the ports
  task automatic first_test(input string what, output longint start_edge);
    clean_reset();
    port_on[CAND] = 1'b1;
    cand_queue.push_back(BIST_START);
    until_transfer(CAND, what, start_edge);
  endtask

  // One tile word and one source beat held from S + 2,560
  task automatic hold_loaders();
    ref_limit = 1;
    src_limit = 1;
    port_on[REF] = 1'b1;
    port_on[SRC] = 1'b1;
  endtask

  function automatic longint first_transfer(input int port, input longint from, input longint to);
    for (longint x = from; x <= to; x++) begin
      if (valid_log[port][x] === 1'b1 && ready_log[port][x] === 1'b1) begin
        return x;
      end
    end
    return -1;
  endfunction

  function automatic string offset(input longint x, input longint base);
    return (x < 0) ? "no edge" : $sformatf("S+%0d", x - base);
  endfunction

  // A second start first sampled at S + 2,566 starts a test of its own
  task automatic second_start();
    string       what;
    longint      first_edge;
    longint      second_edge;
    longint      taken;
    logic [63:0] status;
    what = "second BIST start first offered at S+2566";
    first_test(what, first_edge);
    until_edge(first_edge + LOCK_LAST - 1);
    cand_queue.push_back(BIST_START);
    until_transfer(CAND, what, second_edge);
    if (valid_log[CAND][first_edge + LOCK_LAST - 1] !== 1'b0 || valid_log[CAND][first_edge + LOCK_LAST] !== 1'b1) begin
      fail($sformatf("reset edges: the second start was not first offered at S+%0d (%s)", LOCK_LAST, what));
    end

    // running 40 cycles after the second start
    until_edge(second_edge + 40);
    status_at(what, taken, status);
    if (status !== status_word(1'b1, 1'b1)) begin
      fail($sformatf("reset edges: status %h 40 cycles after the second start, expected %h, so no second test runs (%s)",
                     status, status_word(1'b1, 1'b1), what));
    end
    if (second_edge != first_edge + START_TAKEN) begin
      fail($sformatf("reset edges: second start taken at %s, expected S+%0d (%s)", offset(second_edge, first_edge),
                     START_TAKEN, what));
    end

    // a request taken at T + 2,563 sees the test ended at T + 2,564
    until_edge(second_edge + BIST_LENGTH - 3);
    status_at(what, taken, status);
    if (taken != second_edge + BIST_LENGTH - 1) begin
      fail($sformatf("reset edges: status request taken at T+%0d, planned at T+%0d (%s)", taken - second_edge,
                     BIST_LENGTH - 1, what));
    end
    if (status !== status_word(1'b1, 1'b0)) begin
      fail($sformatf("reset edges: status %h for a request taken at T+%0d, expected %h, so the second test did not end at T+%0d (%s)",
                     status, taken - second_edge, status_word(1'b1, 1'b0), BIST_LENGTH, what));
    end
    $display("%s: first test at S = %0d, second start taken at %s, test ended by T+%0d", what, first_edge,
             offset(second_edge, first_edge), BIST_LENGTH);
  endtask

  // A start first offered at S + 2,565 is taken at S + 2,566 and discarded
  task automatic late_start();
    string       what;
    longint      first_edge;
    longint      second_edge;
    longint      taken;
    logic [63:0] status;
    what = "second BIST start first offered at S+2565";
    first_test(what, first_edge);
    until_edge(first_edge + LOCK_LAST - 2);
    cand_queue.push_back(BIST_START);
    until_transfer(CAND, what, second_edge);
    if (second_edge != first_edge + LOCK_LAST) begin
      fail($sformatf("reset edges: start taken at %s, expected S+%0d (%s)", offset(second_edge, first_edge),
                     LOCK_LAST, what));
    end
    until_edge(second_edge + 40);
    status_at(what, taken, status);
    if (status !== status_word(1'b1, 1'b0)) begin
      fail($sformatf("reset edges: status %h 40 cycles after a start taken at S+%0d, expected %h, so the start was not discarded (%s)",
                     status, second_edge - first_edge, status_word(1'b1, 1'b0), what));
    end
    $display("%s: start taken at %s and discarded", what, offset(second_edge, first_edge));
  endtask

  // A tile word, a source beat and a RATE packet held across the end
  task automatic ports_after_test();
    string       what;
    longint      start_edge;
    longint      taken [3];
    logic [27:0] entry;
    what = "ports held across the end of a test";
    first_test(what, start_edge);
    until_edge(start_edge + BIST_LENGTH - 5);
    entry = rate_value(1, 33, 11);
    cand_queue.push_back(rate_packet(1, 33, entry));
    hold_loaders();
    until_edge(start_edge + PORTS_OPEN + 8);
    quiet_ports();
    for (int p = 0; p < port_count; p++) begin
      taken[p] = first_transfer(p, start_edge + 1, cycle);
      if (taken[p] != start_edge + PORTS_OPEN) begin
        fail($sformatf("reset edges: %s held from S+%0d taken at %s, expected S+%0d (%s)", port_names[p],
                       BIST_LENGTH - 4, offset(taken[p], start_edge), PORTS_OPEN, what));
      end
    end
    for (longint x = start_edge + 1; x < start_edge + PORTS_OPEN; x++) begin
      if (ready_log[REF][x] !== 1'b0 || ready_log[SRC][x] !== 1'b0) begin
        fail($sformatf("reset edges: ref_ready %b, src_ready %b at S+%0d, low to S+%0d (%s)", ready_log[REF][x],
                       ready_log[SRC][x], x - start_edge, LOCK_LAST, what));
        break;
      end
    end

    // the test leaves zeros, the packet and the words land after it
    for (int t = 0; t < table_count; t++) begin
      for (int a = 0; a < table_depth; a++) begin
        rate_expect[t][a] = 28'd0;
      end
    end
    rate_expect[1][33] = entry;
    compare_rates(what);
    if (tile0_word(0, 0) !== ref_payload(0) || source0_word(0) !== src_payload(0)) begin
      fail($sformatf("reset edges: tile word or source beat taken after the test not in buffer 0 (%s)", what));
    end
    $display("%s: tile word, source beat and RATE packet taken at %s, %s and %s", what,
             offset(taken[REF], start_edge), offset(taken[SRC], start_edge), offset(taken[CAND], start_edge));
  endtask

  // A second start at S + 2,566 with a tile word and a beat waiting: the
  // start goes first and the word and beat wait for the second test
  task automatic start_before_words();
    string  what;
    longint first_edge;
    longint second_edge;
    longint word_edge;
    longint beat_edge;
    what = "second BIST start with a tile word and a beat waiting";
    first_test(what, first_edge);
    until_edge(first_edge + BIST_LENGTH - 5);
    hold_loaders();
    until_edge(first_edge + LOCK_LAST - 1);
    cand_queue.push_back(BIST_START);
    until_transfer(CAND, what, second_edge);
    until_edge(second_edge + PORTS_OPEN + 8);
    quiet_ports();
    word_edge = first_transfer(REF, first_edge + 1, cycle);
    beat_edge = first_transfer(SRC, first_edge + 1, cycle);
    if (second_edge != first_edge + START_TAKEN) begin
      fail($sformatf("reset edges: second start taken at %s, expected S+%0d (%s)", offset(second_edge, first_edge),
                     START_TAKEN, what));
    end
    if (word_edge != second_edge + PORTS_OPEN || beat_edge != second_edge + PORTS_OPEN) begin
      fail($sformatf("reset edges: tile word taken at T+%0d and beat at T+%0d, expected both at T+%0d (%s)",
                     word_edge - second_edge, beat_edge - second_edge, PORTS_OPEN, what));
    end
    if (tile0_word(0, 0) !== ref_payload(0) || source0_word(0) !== src_payload(0)) begin
      fail($sformatf("reset edges: tile word or source beat taken after the second test not in buffer 0 (%s)", what));
    end
    $display("%s: start taken at %s, word and beat at T+%0d and T+%0d", what, offset(second_edge, first_edge),
             word_edge - second_edge, beat_edge - second_edge);
  endtask

  task automatic run_restart();
    second_start();
    late_start();
    ports_after_test();
    start_before_words();
  endtask

  // -------------------------------------------------------------------
  // Watchdog
  // -------------------------------------------------------------------

  always @(posedge clk) begin
    if (cycle > RUN_LIMIT) begin
      fail($sformatf("watchdog: case %s still running after %0d cycles", case_name, RUN_LIMIT));
      $finish;
    end
  end

  // -------------------------------------------------------------------
  // Main sequence
  // -------------------------------------------------------------------

  initial begin
    errors = 0;
    cycle = 0;
    known = 1'b0;
    rst_driven = 1'b0;
    plan_rst_n = 1'b0;
    plan_res_ready = 1'b1;
    reset_on = -1;
    fired = '{0, 0, 0};
    res_fired = 1'b0;
    port_on = '{0, 0, 0};
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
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
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "all";
    end

    case (case_name)
      "ports":   run_ports();
      "res":     run_result_port();
      "rate":    run_rates();
      "bist":    run_bist();
      "pulse":   run_pulses();
      "first":   run_first();
      "traffic": run_traffic();
      "restart": run_restart();
      "all": begin
        run_ports();
        run_result_port();
        run_rates();
        run_pulses();
        run_first();
        run_traffic();
        run_bist();
        run_restart();
      end
      default:   fail({"unknown case ", case_name});
    endcase

    if (macro_words::missing() != "") begin
      fail({"reset edges: macro copies incomplete, ", macro_words::missing()});
    end
    $display("reset edges %s: %0d scenarios, %0d cycles, %0d errors", case_name, scenario, cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
