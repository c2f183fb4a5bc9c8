// =====================================================================
// motion_search.sv   Compound motion search unit, top level
// =====================================================================

module motion_search #(
  parameter  int LANES  = 4,
  localparam int PIXELS = (LANES > 4) ? 4 : LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         ref_valid,
  output logic         ref_ready,
  input  logic [127:0] ref_data,
  input  logic [8:0]   ref_word,
  input  logic         ref_side,
  input  logic         ref_last,

  input  logic         src_valid,
  output logic         src_ready,
  input  logic [63:0]  src_data,
  input  logic         src_last,

  input  logic         cand_valid,
  output logic         cand_ready,
  input  logic [63:0]  cand_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data
);

  // Chains are stitched after placement, so the RTL only ties them off
  assign scan_out = 16'd0;

  // ---------------------------------------------------------------------
  // Reset stages
  // ---------------------------------------------------------------------

  logic ports_open;
  logic fetch_rst_n;
  logic lanes_rst_n;
  logic control_rst_n;
  logic result_rst_n;

  reset_stages u_reset_stages (
    .clk           (clk),
    .rst_n         (rst_n),
    .ports_open    (ports_open),
    .fetch_rst_n   (fetch_rst_n),
    .lanes_rst_n   (lanes_rst_n),
    .control_rst_n (control_rst_n),
    .result_rst_n  (result_rst_n)
  );

  // ---------------------------------------------------------------------
  // BIST controller
  // ---------------------------------------------------------------------

  logic        bist_start;
  logic [15:0] bist_fail;
  logic        bist_active;
  logic        bist_ce;
  logic        bist_we;
  logic        bist_data;
  logic        bist_check;
  logic        bist_expect;
  logic        bist_clear;
  logic [7:0]  bist_addr;
  logic        bist_done;
  logic        bist_running;
  logic        bist_fault_seen;
  logic [15:0] bist_pass;
  logic [23:0] bist_cycles;

  bist_controller u_bist_controller (
    .clk         (clk),
    .rst_n       (control_rst_n),
    .scan_en     (scan_en),
    .start       (bist_start),
    .fail        (bist_fail),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_addr   (bist_addr),
    .done        (bist_done),
    .running     (bist_running),
    .fault_seen  (bist_fault_seen),
    .pass        (bist_pass),
    .cycles      (bist_cycles)
  );

  // ---------------------------------------------------------------------
  // Packet decode
  // ---------------------------------------------------------------------

  logic [1:0]  tile_full;
  logic [3:0]  source_full;
  logic        tile_partial;
  logic        source_partial;
  logic        ref_ready_state;
  logic        src_ready_state;
  logic        window_open;
  logic        take;
  logic        slot_free;
  logic        context_free;
  logic        pipeline_empty;
  logic        status_room;
  logic        start_seen;
  logic        start_waiting;
  logic        test_lock;
  logic        loader_clear;
  logic        pending_valid;
  logic        pair_accepted;
  logic [27:0] pair_vectors;
  logic        pair_in_range;
  logic        pair_tile;
  logic [1:0]  pair_source;
  logic        pair_last;
  logic [15:0] pair_tag;
  logic [3:0]  pair_index;
  logic [3:0]  pair_count;
  logic [15:0] pair_lambda;
  logic [5:0]  rate_index_x0;
  logic [5:0]  rate_index_y0;
  logic [5:0]  rate_index_x1;
  logic [5:0]  rate_index_y1;
  logic        rate_write;
  logic        rate_table;
  logic [5:0]  rate_address;
  logic [27:0] rate_entry;
  logic        status_request;

  packet_decoder u_packet_decoder (
    .clk             (clk),
    .rst_n           (control_rst_n),
    .scan_en         (scan_en),
    .port_open       (ports_open),
    .cand_valid      (cand_valid),
    .cand_ready      (cand_ready),
    .cand_data       (cand_data),
    .tile_full       (tile_full),
    .source_full     (source_full),
    .tile_partial    (tile_partial),
    .source_partial  (source_partial),
    .ref_ready_state (ref_ready_state),
    .src_ready_state (src_ready_state),
    .window_open     (window_open),
    .take            (take),
    .slot_free       (slot_free),
    .context_free    (context_free),
    .pipeline_empty  (pipeline_empty),
    .status_room     (status_room),
    .bist_active     (bist_active),
    .start_seen      (start_seen),
    .start_waiting   (start_waiting),
    .test_lock       (test_lock),
    .loader_clear    (loader_clear),
    .bist_start      (bist_start),
    .pending_valid   (pending_valid),
    .pair_accepted   (pair_accepted),
    .pair_vectors    (pair_vectors),
    .pair_in_range   (pair_in_range),
    .pair_tile       (pair_tile),
    .pair_source     (pair_source),
    .pair_last       (pair_last),
    .pair_tag        (pair_tag),
    .pair_index      (pair_index),
    .pair_count      (pair_count),
    .pair_lambda     (pair_lambda),
    .rate_index_x0   (rate_index_x0),
    .rate_index_y0   (rate_index_y0),
    .rate_index_x1   (rate_index_x1),
    .rate_index_y1   (rate_index_y1),
    .rate_write      (rate_write),
    .rate_table      (rate_table),
    .rate_address    (rate_address),
    .rate_entry      (rate_entry),
    .status_request  (status_request)
  );

  // ---------------------------------------------------------------------
  // Tile and source loaders
  // ---------------------------------------------------------------------

  logic                 tile_release;
  logic                 tile_release_buffer;
  logic [1:0][1:0][1:0] tile_write_enable;
  logic [7:0]           tile_write_address;
  logic [127:0]         tile_write_data;

  tile_loader u_tile_loader (
    .clk            (clk),
    .rst_n          (fetch_rst_n),
    .scan_en        (scan_en),
    .port_open      (ports_open),
    .ref_valid      (ref_valid),
    .ref_ready      (ref_ready),
    .ref_data       (ref_data),
    .ref_word       (ref_word),
    .ref_side       (ref_side),
    .ref_last       (ref_last),
    .start_seen     (start_seen),
    .start_waiting  (start_waiting),
    .test_lock      (test_lock),
    .clear          (loader_clear),
    .release_valid  (tile_release),
    .release_buffer (tile_release_buffer),
    .tile_full      (tile_full),
    .partial        (tile_partial),
    .ready_state    (ref_ready_state),
    .write_enable   (tile_write_enable),
    .write_address  (tile_write_address),
    .write_data     (tile_write_data)
  );

  logic        source_release;
  logic [1:0]  source_release_slot;
  logic [3:0]  source_write_enable;
  logic [5:0]  source_write_address;
  logic [63:0] source_write_data;

  source_loader u_source_loader (
    .clk           (clk),
    .rst_n         (control_rst_n),
    .scan_en       (scan_en),
    .port_open     (ports_open),
    .src_valid     (src_valid),
    .src_ready     (src_ready),
    .src_data      (src_data),
    .src_last      (src_last),
    .start_seen    (start_seen),
    .start_waiting (start_waiting),
    .test_lock     (test_lock),
    .clear         (loader_clear),
    .release_valid (source_release),
    .release_slot  (source_release_slot),
    .source_full   (source_full),
    .partial       (source_partial),
    .ready_state   (src_ready_state),
    .write_enable  (source_write_enable),
    .write_address (source_write_address),
    .write_data    (source_write_data)
  );

  // ---------------------------------------------------------------------
  // Rate tables
  // ---------------------------------------------------------------------

  logic [1:0]       rate_enable;
  logic [1:0]       rate_write_enable;
  logic [1:0][5:0]  rate_table_address;
  logic [27:0]      rate_write_data;
  logic [1:0][27:0] rate_read_data;
  logic             rate_valid;
  logic [15:0]      rate;

  rate_lookup u_rate_lookup (
    .clk             (clk),
    .rst_n           (control_rst_n),
    .pair_accepted   (pair_accepted),
    .index_x0        (rate_index_x0),
    .index_y0        (rate_index_y0),
    .index_x1        (rate_index_x1),
    .index_y1        (rate_index_y1),
    .rate_write      (rate_write),
    .rate_table      (rate_table),
    .rate_address    (rate_address),
    .rate_entry      (rate_entry),
    .table_enable    (rate_enable),
    .table_write     (rate_write_enable),
    .table_address   (rate_table_address),
    .table_data      (rate_write_data),
    .table_read_data (rate_read_data),
    .rate_valid      (rate_valid),
    .rate            (rate)
  );

  // ---------------------------------------------------------------------
  // Pass sequencer
  // ---------------------------------------------------------------------

  logic                       fetch_start;
  logic [27:0]                fetch_vectors;
  logic                       fetch_in_range;
  logic                       fetch_buffer;
  logic                       window_valid;
  logic                       window_first;
  logic                       reads_done;
  logic [1:0][2:0][PIXELS+2:0][9:0] window;

  logic [PIXELS:0]            term_valid;
  logic [PIXELS:0][63:0]      term_grad;
  logic [PIXELS:0][7:0]       term_abs_x;
  logic [PIXELS:0][7:0]       term_abs_y;
  logic [PIXELS:0][8:0]       term_mixed;
  logic [PIXELS:0][10:0]      term_diff_x;
  logic [PIXELS:0][10:0]      term_diff_y;
  logic [PIXELS-1:0][63:0]    lane_grad;
  logic                       beat_strip;
  logic                       correlation_valid;
  logic                       correlation_first;

  logic                       sum_valid;
  logic [3:0]                 sum_index;
  logic [13:0]                sum_abs_x;
  logic [13:0]                sum_abs_y;
  logic signed [14:0]         sum_mixed;
  logic signed [16:0]         sum_diff_x;
  logic signed [16:0]         sum_diff_y;

  logic                       offset_valid;
  logic [3:0]                 offset_index;
  logic signed [5:0]          offset_x;
  logic signed [5:0]          offset_y;

  logic [1:0]                 grad_enable;
  logic [1:0]                 grad_write;
  logic [1:0][5:0]            grad_address;
  logic [255:0]               grad_write_data;
  logic [1:0][255:0]          grad_read_data;

  logic [3:0]                 source_read_enable;
  logic [5:0]                 source_read_address;
  logic [3:0][63:0]           source_read_data;

  logic                       refine_valid;
  logic [PIXELS-1:0][63:0]    refine_grad;
  logic [PIXELS-1:0][15:0]    refine_source;
  logic signed [5:0]          refine_offset_x;
  logic signed [5:0]          refine_offset_y;
  logic [PIXELS-1:0]          refine_done;
  logic [PIXELS-1:0][15:0]    weighted_difference;
  logic                       distortion_valid;
  logic                       distortion_first;

  logic                       sad_valid;
  logic [23:0]                sad;

  pass_sequencer #(
    .LANES (LANES)
  ) u_pass_sequencer (
    .clk                 (clk),
    .rst_n               (lanes_rst_n),
    .scan_en             (scan_en),
    .pending_valid       (pending_valid),
    .pending_vectors     (pair_vectors),
    .pending_in_range    (pair_in_range),
    .pending_tile        (pair_tile),
    .pending_source      (pair_source),
    .pending_last        (pair_last),
    .take                (take),
    .window_open         (window_open),
    .fetch_start         (fetch_start),
    .fetch_vectors       (fetch_vectors),
    .fetch_in_range      (fetch_in_range),
    .fetch_buffer        (fetch_buffer),
    .window_valid        (window_valid),
    .window_first        (window_first),
    .reads_done          (reads_done),
    .lane_valid          (term_valid[0]),
    .lane_grad           (lane_grad),
    .correlation_valid   (correlation_valid),
    .correlation_first   (correlation_first),
    .offset_valid        (offset_valid),
    .offset_index        (offset_index),
    .offset_x            (offset_x),
    .offset_y            (offset_y),
    .grad_enable         (grad_enable),
    .grad_write          (grad_write),
    .grad_address        (grad_address),
    .grad_write_data     (grad_write_data),
    .grad_read_data      (grad_read_data),
    .source_enable       (source_read_enable),
    .source_address      (source_read_address),
    .source_read_data    (source_read_data),
    .refine_valid        (refine_valid),
    .refine_grad         (refine_grad),
    .refine_source       (refine_source),
    .refine_offset_x     (refine_offset_x),
    .refine_offset_y     (refine_offset_y),
    .refine_done         (refine_done[0]),
    .distortion_valid    (distortion_valid),
    .distortion_first    (distortion_first),
    .tile_release        (tile_release),
    .tile_release_buffer (tile_release_buffer),
    .source_release      (source_release),
    .source_release_slot (source_release_slot)
  );

  // ---------------------------------------------------------------------
  // Pass 1: fetch, gradients, sums and solve
  // ---------------------------------------------------------------------

  logic [1:0]           fetch_read_enable;
  logic [1:0][7:0]      fetch_read_addr_even;
  logic [1:0][7:0]      fetch_read_addr_odd;
  logic [1:0]           fetch_read_buffer;
  logic [1:0][1:0][1:0][127:0] tile_read_data;
  logic [1:0][1:0][1:0][127:0] tile_bypass_data;

  tile_fetch #(
    .LANES (LANES)
  ) u_tile_fetch (
    .clk            (clk),
    .rst_n          (fetch_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .start          (fetch_start),
    .vectors        (fetch_vectors),
    .in_range       (fetch_in_range),
    .buffer         (fetch_buffer),
    .read_enable    (fetch_read_enable),
    .read_addr_even (fetch_read_addr_even),
    .read_addr_odd  (fetch_read_addr_odd),
    .read_buffer    (fetch_read_buffer),
    .read_data      (tile_read_data),
    .bypass_data    (tile_bypass_data),
    .window_valid   (window_valid),
    .window_first   (window_first),
    .window         (window),
    .reads_done     (reads_done)
  );

  // Term lane l sees window columns l to l + 2 of the three rows. Lanes 0
  // to PIXELS - 1 hold the pixels of strip 0 and lanes 1 to PIXELS those
  // of strip 1. The remaining lane forms the strip's neighbour column.
  for (genvar l = 0; l <= PIXELS; l++) begin : g_gradient
    gradient_lane u_gradient_lane (
      .clk         (clk),
      .in_valid    (window_valid),
      .p0_left     (window[0][1][l][9:2]),
      .p0_center   (window[0][1][l+1]),
      .p0_right    (window[0][1][l+2][9:2]),
      .p0_up       (window[0][0][l+1][9:2]),
      .p0_down     (window[0][2][l+1][9:2]),
      .p1_left     (window[1][1][l][9:2]),
      .p1_center   (window[1][1][l+1]),
      .p1_right    (window[1][1][l+2][9:2]),
      .p1_up       (window[1][0][l+1][9:2]),
      .p1_down     (window[1][2][l+1][9:2]),
      .out_valid   (term_valid[l]),
      .grad_word   (term_grad[l]),
      .term_abs_x  (term_abs_x[l]),
      .term_abs_y  (term_abs_y[l]),
      .term_mixed  (term_mixed[l]),
      .term_diff_x (term_diff_x[l]),
      .term_diff_y (term_diff_y[l])
    );
  end

  for (genvar l = 0; l < PIXELS; l++) begin : g_pixel
    assign lane_grad[l] = beat_strip ? term_grad[l+1] : term_grad[l];
  end

  correlation_accumulator #(
    .LANES (LANES)
  ) u_correlation_accumulator (
    .clk         (clk),
    .rst_n       (lanes_rst_n),
    .scan_en     (scan_en),
    .in_valid    (correlation_valid),
    .in_first    (correlation_first),
    .term_abs_x  (term_abs_x),
    .term_abs_y  (term_abs_y),
    .term_mixed  (term_mixed),
    .term_diff_x (term_diff_x),
    .term_diff_y (term_diff_y),
    .beat_strip  (beat_strip),
    .sum_valid   (sum_valid),
    .sum_index   (sum_index),
    .sum_abs_x   (sum_abs_x),
    .sum_abs_y   (sum_abs_y),
    .sum_mixed   (sum_mixed),
    .sum_diff_x  (sum_diff_x),
    .sum_diff_y  (sum_diff_y)
  );

  flow_solver u_flow_solver (
    .clk        (clk),
    .rst_n      (lanes_rst_n),
    .scan_en    (scan_en),
    .in_valid   (sum_valid),
    .in_index   (sum_index),
    .sum_abs_x  (sum_abs_x),
    .sum_abs_y  (sum_abs_y),
    .sum_mixed  (sum_mixed),
    .sum_diff_x (sum_diff_x),
    .sum_diff_y (sum_diff_y),
    .out_valid  (offset_valid),
    .out_index  (offset_index),
    .offset_x   (offset_x),
    .offset_y   (offset_y)
  );

  // ---------------------------------------------------------------------
  // Pass 2: refinement and distortion
  // ---------------------------------------------------------------------

  for (genvar l = 0; l < PIXELS; l++) begin : g_refine
    refine_lane u_refine_lane (
      .clk                 (clk),
      .in_valid            (refine_valid),
      .grad_word           (refine_grad[l]),
      .offset_x            (refine_offset_x[4:0]),
      .offset_y            (refine_offset_y[4:0]),
      .source_pixel        (refine_source[l]),
      .out_valid           (refine_done[l]),
      .weighted_difference (weighted_difference[l])
    );
  end

  distortion_accumulator #(
    .LANES (LANES)
  ) u_distortion_accumulator (
    .clk                 (clk),
    .rst_n               (result_rst_n),
    .in_valid            (distortion_valid),
    .in_first            (distortion_first),
    .weighted_difference (weighted_difference),
    .sad_valid           (sad_valid),
    .sad                 (sad)
  );

  // ---------------------------------------------------------------------
  // Cost, argmin and results
  // ---------------------------------------------------------------------

  cost_select u_cost_select (
    .clk            (clk),
    .rst_n          (result_rst_n),
    .scan_en        (scan_en),
    .port_open      (ports_open),
    .pair_accepted  (pair_accepted),
    .pair_tag       (pair_tag),
    .pair_index     (pair_index),
    .pair_count     (pair_count),
    .pair_last      (pair_last),
    .pair_in_range  (pair_in_range),
    .pair_lambda    (pair_lambda),
    .rate_valid     (rate_valid),
    .rate           (rate),
    .sad_valid      (sad_valid),
    .sad            (sad),
    .status_request (status_request),
    .bist_done      (bist_done),
    .bist_running   (bist_running),
    .bist_fault     (bist_fault_seen),
    .bist_pass      (bist_pass),
    .bist_cycles    (bist_cycles),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .slot_free      (slot_free),
    .context_free   (context_free),
    .pipeline_empty (pipeline_empty),
    .status_room    (status_room)
  );

  // ---------------------------------------------------------------------
  // Reference tile banks
  // ---------------------------------------------------------------------

  // The fetch reads the tile buffer of its pair and the loader writes the
  // other one, so the two never meet on a bank.
  logic [1:0][1:0][1:0]        tile_ce;
  logic [1:0][1:0][1:0]        tile_we;
  logic [1:0][1:0][1:0][7:0]   tile_addr;
  logic [1:0][1:0][1:0]        tile_read_hit;

  for (genvar r = 0; r < 2; r++) begin : g_tile_side
    for (genvar t = 0; t < 2; t++) begin : g_tile_buffer
      for (genvar b = 0; b < 2; b++) begin : g_tile_bank
        assign tile_read_hit[r][t][b] = fetch_read_enable[r] & (fetch_read_buffer[r] == 1'(t));
        assign tile_ce[r][t][b]       = tile_read_hit[r][t][b] | tile_write_enable[r][t][b];
        assign tile_we[r][t][b]       = tile_write_enable[r][t][b];
        assign tile_addr[r][t][b]     = tile_write_enable[r][t][b] ? tile_write_address
                                      : ((b == 0) ? fetch_read_addr_even[r] : fetch_read_addr_odd[r]);
      end
    end
  end

  ref_tile_ram u_ref0_tile0_even (
    .clk         (clk),
    .rst_n       (fetch_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[0]),
    .func_ce     (tile_ce[0][0][0]),
    .func_we     (tile_we[0][0][0]),
    .func_addr   (tile_addr[0][0][0]),
    .func_wdata  (tile_write_data),
    .read_data   (tile_read_data[0][0][0]),
    .bypass_data (tile_bypass_data[0][0][0])
  );

  ref_tile_ram u_ref0_tile0_odd (
    .clk         (clk),
    .rst_n       (fetch_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[1]),
    .func_ce     (tile_ce[0][0][1]),
    .func_we     (tile_we[0][0][1]),
    .func_addr   (tile_addr[0][0][1]),
    .func_wdata  (tile_write_data),
    .read_data   (tile_read_data[0][0][1]),
    .bypass_data (tile_bypass_data[0][0][1])
  );

  ref_tile_ram u_ref0_tile1_even (
    .clk         (clk),
    .rst_n       (fetch_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[2]),
    .func_ce     (tile_ce[0][1][0]),
    .func_we     (tile_we[0][1][0]),
    .func_addr   (tile_addr[0][1][0]),
    .func_wdata  (tile_write_data),
    .read_data   (tile_read_data[0][1][0]),
    .bypass_data (tile_bypass_data[0][1][0])
  );

  ref_tile_ram u_ref0_tile1_odd (
    .clk         (clk),
    .rst_n       (fetch_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[3]),
    .func_ce     (tile_ce[0][1][1]),
    .func_we     (tile_we[0][1][1]),
    .func_addr   (tile_addr[0][1][1]),
    .func_wdata  (tile_write_data),
    .read_data   (tile_read_data[0][1][1]),
    .bypass_data (tile_bypass_data[0][1][1])
  );

  ref_tile_ram u_ref1_tile0_even (
    .clk         (clk),
    .rst_n       (fetch_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[4]),
    .func_ce     (tile_ce[1][0][0]),
    .func_we     (tile_we[1][0][0]),
    .func_addr   (tile_addr[1][0][0]),
    .func_wdata  (tile_write_data),
    .read_data   (tile_read_data[1][0][0]),
    .bypass_data (tile_bypass_data[1][0][0])
  );

  ref_tile_ram u_ref1_tile0_odd (
    .clk         (clk),
    .rst_n       (fetch_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[5]),
    .func_ce     (tile_ce[1][0][1]),
    .func_we     (tile_we[1][0][1]),
    .func_addr   (tile_addr[1][0][1]),
    .func_wdata  (tile_write_data),
    .read_data   (tile_read_data[1][0][1]),
    .bypass_data (tile_bypass_data[1][0][1])
  );

  ref_tile_ram u_ref1_tile1_even (
    .clk         (clk),
    .rst_n       (fetch_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[6]),
    .func_ce     (tile_ce[1][1][0]),
    .func_we     (tile_we[1][1][0]),
    .func_addr   (tile_addr[1][1][0]),
    .func_wdata  (tile_write_data),
    .read_data   (tile_read_data[1][1][0]),
    .bypass_data (tile_bypass_data[1][1][0])
  );

  ref_tile_ram u_ref1_tile1_odd (
    .clk         (clk),
    .rst_n       (fetch_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[7]),
    .func_ce     (tile_ce[1][1][1]),
    .func_we     (tile_we[1][1][1]),
    .func_addr   (tile_addr[1][1][1]),
    .func_wdata  (tile_write_data),
    .read_data   (tile_read_data[1][1][1]),
    .bypass_data (tile_bypass_data[1][1][1])
  );

  // ---------------------------------------------------------------------
  // Gradient buffers
  // ---------------------------------------------------------------------

  grad_ram u_grad0 (
    .clk         (clk),
    .rst_n       (lanes_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[8]),
    .func_ce     (grad_enable[0]),
    .func_we     (grad_write[0]),
    .func_addr   (grad_address[0]),
    .func_wdata  (grad_write_data),
    .read_data   (grad_read_data[0])
  );

  grad_ram u_grad1 (
    .clk         (clk),
    .rst_n       (lanes_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[9]),
    .func_ce     (grad_enable[1]),
    .func_we     (grad_write[1]),
    .func_addr   (grad_address[1]),
    .func_wdata  (grad_write_data),
    .read_data   (grad_read_data[1])
  );

  // ---------------------------------------------------------------------
  // Source queue
  // ---------------------------------------------------------------------

  // The loader fills a slot only after pass 2 has released it
  logic [3:0]      source_ce;
  logic [3:0][6:0] source_addr;

  for (genvar s = 0; s < 4; s++) begin : g_source_slot
    assign source_ce[s]   = source_write_enable[s] | source_read_enable[s];
    assign source_addr[s] = {1'b0, source_write_enable[s] ? source_write_address : source_read_address};
  end

  source_ram u_source0 (
    .clk         (clk),
    .rst_n       (control_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[10]),
    .func_ce     (source_ce[0]),
    .func_we     (source_write_enable[0]),
    .func_addr   (source_addr[0]),
    .func_wdata  (source_write_data),
    .read_data   (source_read_data[0])
  );

  source_ram u_source1 (
    .clk         (clk),
    .rst_n       (control_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[11]),
    .func_ce     (source_ce[1]),
    .func_we     (source_write_enable[1]),
    .func_addr   (source_addr[1]),
    .func_wdata  (source_write_data),
    .read_data   (source_read_data[1])
  );

  source_ram u_source2 (
    .clk         (clk),
    .rst_n       (control_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[12]),
    .func_ce     (source_ce[2]),
    .func_we     (source_write_enable[2]),
    .func_addr   (source_addr[2]),
    .func_wdata  (source_write_data),
    .read_data   (source_read_data[2])
  );

  source_ram u_source3 (
    .clk         (clk),
    .rst_n       (control_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[13]),
    .func_ce     (source_ce[3]),
    .func_we     (source_write_enable[3]),
    .func_addr   (source_addr[3]),
    .func_wdata  (source_write_data),
    .read_data   (source_read_data[3])
  );

  // ---------------------------------------------------------------------
  // Rate tables
  // ---------------------------------------------------------------------

  rate_ram u_rate0 (
    .clk         (clk),
    .rst_n       (control_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[14]),
    .func_ce     (rate_enable[0]),
    .func_we     (rate_write_enable[0]),
    .func_addr   (rate_table_address[0]),
    .func_wdata  (rate_write_data),
    .read_data   (rate_read_data[0])
  );

  rate_ram u_rate1 (
    .clk         (clk),
    .rst_n       (control_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[15]),
    .func_ce     (rate_enable[1]),
    .func_we     (rate_write_enable[1]),
    .func_addr   (rate_table_address[1]),
    .func_wdata  (rate_write_data),
    .read_data   (rate_read_data[1])
  );

  // ---------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------

  tile_read_apart_from_write : assert property (
    @(posedge clk) disable iff (fetch_rst_n !== 1'b1)
    (tile_read_hit & tile_write_enable) == '0
  );

  source_read_apart_from_write : assert property (
    @(posedge clk) disable iff (control_rst_n !== 1'b1)
    (source_read_enable & source_write_enable) == '0
  );

endmodule
