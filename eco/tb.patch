--- a/tb/motion_search_tb.sv
+++ b/tb/motion_search_tb.sv
@@ -2,6 +2,12 @@
 // motion_search_tb.sv   Self-checking testbench of motion_search
 // =====================================================================
 
+// Release 1.2's case files come from the patched generator in the build
+// folder. Another folder is named at build time or with +cases=DIR.
+`ifndef CASES_DIR
+`define CASES_DIR "build/motion_search/patched/cases"
+`endif
+
 module motion_search_tb;
 
   timeunit 1ns;
@@ -109,6 +115,7 @@
   // -------------------------------------------------------------------
 
   string       test_name;
+  string       cases_dir;
   int          pairs_expected;
   real         period_ns;
   int          lanes;
@@ -308,6 +315,7 @@
   longint bist_second_start_edge;
   longint bist_first_ready_edge;
   longint bist_first_other_edge;
+  bit     fault_expected;
 
   // -------------------------------------------------------------------
   // Monitor
@@ -382,6 +390,7 @@
       outstanding = 0;
       tests_started = 0;
       bist_watch = 1'b0;
+      fault_expected = 1'b0;
       res_hold = 1'b0;
       res_valid_previous = 1'b0;
       last_pair_edges.delete();
@@ -511,9 +520,15 @@
         statuses_received++;
         status_log.push_back(res_data_s);
         status_edges.push_back(res_visible_edge);
-        if (res_data_s[57:48] != '0 || res_data_s[31:24] != '0) begin
+        if (res_data_s[56:48] != '0 || res_data_s[31:24] != '0) begin
           fail($sformatf("status %h has unused bits set", res_data_s));
         end
+        if (res_data_s[59] && res_data_s[47:32] != 16'hFFFF && !res_data_s[57]) begin
+          fail($sformatf("status %h shows a failed macro without fault seen", res_data_s));
+        end
+        if (!res_data_s[59] && res_data_s[57]) begin
+          fail($sformatf("status %h shows fault seen before any test finished", res_data_s));
+        end
         if (tests_started == 0 && res_data_s[59:32] != '0) begin
           fail($sformatf("status %h reports a test that was never started", res_data_s));
         end
@@ -642,19 +657,23 @@
   endtask
 
   longint cand_edge;
+  longint cand_wait;
 
   task automatic cand_put(input logic [63:0] packet, input logic [3:0] kind);
     longint edge_index;
+    longint offered;
     repeat (gap()) @(negedge clk);
     cand_data = packet;
     cand_kind = kind;
     cand_valid = 1'b1;
+    offered = cycle;
     @(sampled);
     while (cand_ready_s !== 1'b1 && !aborted) begin
       @(sampled);
     end
     edge_index = cycle;
     cand_edge = edge_index;
+    cand_wait = edge_index - offered;
     @(negedge clk);
     cand_valid = 1'b0;
   endtask
@@ -749,9 +768,10 @@
 
   // Poll until the test that started at start_edge has finished, and check
   // the status and the port activity during the test against its length.
-  // A packet holds the state of the edge that loaded it onto the port, so
-  // the last one that reports the test running and the first that reports
-  // it done must lie either side of the edge that ends the test.
+  // A packet carries the state after the edge before the one that loaded
+  // it onto the port, so the last one that reports the test running and
+  // the first that reports it done must lie either side of the edge that
+  // ends the test.
   task automatic finish_bist(input longint start_edge, input logic [15:0] expected, input logic [15:0] previous,
                              input bit first, output int cycles);
     logic [63:0] status;
@@ -770,6 +790,9 @@
         fail($sformatf("status %h during the test, expected running with flags %h", status,
                        first ? 16'h0000 : previous));
       end
+      if (status[57] !== fault_expected) begin
+        fail($sformatf("status %h during the test, expected fault seen %b", status, fault_expected));
+      end
       running_shown = shown;
       repeat (poll_gap) @(negedge clk);
     end
@@ -778,6 +801,11 @@
     if (status[47:32] !== expected) begin
       fail($sformatf("BIST pass flags %h, expected %h", status[47:32], expected));
     end
+    fault_expected = fault_expected || expected != 16'hFFFF;
+    if (status[57] !== fault_expected) begin
+      fail($sformatf("fault seen %b after a test with pass flags %h, expected %b", status[57], expected,
+                     fault_expected));
+    end
     if (cycles < BIST_MIN_CYCLES || cycles > BIST_MAX_CYCLES) begin
       fail($sformatf("BIST took %0d cycles", cycles));
     end
@@ -806,6 +834,40 @@
     bist_watch = 1'b0;
   endtask
 
+  // The request is offered as many edges ahead as the last one waited, a
+  // poll in the same test, since cand_ready follows cand_valid a cycle
+  // later. A request taken at edge E with res_ idle is loaded at E + 2.
+  task automatic timed_status(input longint target, output logic [63:0] status);
+    longint index;
+    if (cycle > target - cand_wait) begin
+      fail($sformatf("status request for edge %0d offered too late, at %0d", target, cycle));
+    end
+    while (cycle < target - cand_wait) begin
+      @(negedge clk);
+    end
+    cand_put(BIST_STATUS, ITEM);
+    index = statuses_requested - 1;
+    if (cand_edge != target) begin
+      fail($sformatf("status request offered for edge %0d was taken at %0d", target, cand_edge));
+    end
+    while (statuses_received <= index) begin
+      @(negedge clk);
+    end
+    status = status_log[index];
+    if (status_edges[index] != cand_edge + 3) begin
+      fail($sformatf("status request taken at edge %0d was loaded at %0d, expected %0d", cand_edge,
+                     status_edges[index] - 1, cand_edge + 2));
+    end
+  endtask
+
+  task automatic expect_status(input logic [63:0] status, input logic [2:0] state, input logic [15:0] flags,
+                               input string when);
+    if (status[59:57] !== state || status[47:32] !== flags) begin
+      fail($sformatf("status %h %s, expected done, running, fault seen %b and pass flags %h", status, when,
+                     state, flags));
+    end
+  endtask
+
   task automatic start_bist(output longint start_edge);
     cand_put(BIST_START, ITEM);
     start_edge = cand_edge;
@@ -1124,6 +1186,99 @@
     wait_results();
   endtask
 
+  task automatic run_fault_seen();
+    longint start_edge;
+    logic [63:0] status;
+    longint shown;
+    int     cycles;
+
+    // a failing test, then a passing one
+    poll_status(status, shown);
+    expect_status(status, 3'b000, 16'h0000, "after reset");
+    inject("u_grad1", 17, 200, 1'b1);
+    start_bist(start_edge);
+    finish_bist(start_edge, 16'hFDFF, 16'h0000, 1'b1, cycles);
+    sram_fault::stuck_enable = 1'b0;
+    repeat (2) begin
+      repeat (50) @(negedge clk);
+      poll_status(status, shown);
+      expect_status(status, 3'b101, 16'hFDFF, "between a failing and a passing test");
+    end
+    start_bist(start_edge);
+    finish_bist(start_edge, 16'hFFFF, 16'hFDFF, 1'b0, cycles);
+    repeat (50) @(negedge clk);
+    poll_status(status, shown);
+    expect_status(status, 3'b101, 16'hFFFF, "after a passing test that followed a failing one");
+
+    // a reset part way through a failing test, then a fresh test
+    inject("u_rate0", 40, 3, 1'b0);
+    start_bist(start_edge);
+    repeat (1000) @(negedge clk);
+    apply_reset();
+    repeat (2) @(negedge clk);
+    poll_status(status, shown);
+    expect_status(status, 3'b000, 16'h0000, "after a reset during a test");
+    while (cycle < start_edge + longint'(cycles) + 100) begin
+      @(negedge clk);
+    end
+    poll_status(status, shown);
+    expect_status(status, 3'b000, 16'h0000, "after the end that a reset during the test prevented");
+    sram_fault::stuck_enable = 1'b0;
+    start_bist(start_edge);
+    finish_bist(start_edge, 16'hFFFF, 16'h0000, 1'b1, cycles);
+    poll_status(status, shown);
+    expect_status(status, 3'b100, 16'hFFFF, "after a passing test that followed a reset");
+  endtask
+
+  // Each request is timed against the length of the first test, so every
+  // later test must take exactly as long.
+  task automatic run_status_timing();
+    longint      start_edge;
+    logic [63:0] status;
+    longint      shown;
+    int          length;
+    int          cycles;
+    string       macros[3];
+    logic [15:0] flags[3];
+    string       edges[3];
+
+    start_bist(start_edge);
+    finish_bist(start_edge, 16'hFFFF, 16'h0000, 1'b1, length);
+
+    // two edges before the end: running, with the flags of the test before
+    inject("u_ref0_tile1_even", 90, 11, 1'b1);
+    start_bist(start_edge);
+    repeat (50) @(negedge clk);
+    poll_status(status, shown);
+    timed_status(start_edge + longint'(length) - 2, status);
+    expect_status(status, 3'b110, 16'hFFFF, "taken two edges before the end of a failing test");
+    finish_bist(start_edge, 16'hFFFB, 16'hFFFF, 1'b0, cycles);
+    if (cycles != length) begin
+      fail($sformatf("test took %0d cycles, the first one %0d", cycles, length));
+    end
+
+    // the edge before the end, the end and the edge after, each on the first failing test after a reset
+    macros = '{"u_ref1_tile1_odd", "u_source3", "u_rate1"};
+    flags = '{16'hFF7F, 16'hDFFF, 16'h7FFF};
+    edges = '{"on the edge before the end of", "on the edge that ends", "on the edge after the end of"};
+    for (int offset = -1; offset <= 1; offset++) begin
+      apply_reset();
+      repeat (2) @(negedge clk);
+      inject(macros[offset + 1], 33, 5, offset != 0);
+      start_bist(start_edge);
+      repeat (50) @(negedge clk);
+      poll_status(status, shown);
+      timed_status(start_edge + longint'(length + offset), status);
+      expect_status(status, 3'b101, flags[offset + 1],
+                    {"taken ", edges[offset + 1], " the first test after a reset"});
+      finish_bist(start_edge, flags[offset + 1], 16'h0000, 1'b1, cycles);
+      if (cycles != length) begin
+        fail($sformatf("test took %0d cycles, the first one %0d", cycles, length));
+      end
+    end
+    sram_fault::stuck_enable = 1'b0;
+  endtask
+
   // Test mode from reset on: one block a section, each alone in the unit
   task automatic run_test_mode();
     while (cand_items.size() > 0) begin
@@ -1183,6 +1338,7 @@
     tests_started = 0;
     bist_watch = 1'b0;
     bist_start_edge = -1;
+    fault_expected = 1'b0;
     ref_section_edge = -1;
     src_section_edge = -1;
     ref_section_start = 1'b0;
@@ -1227,7 +1383,9 @@
     poll_gap = POLL_INTERVAL;
 
     // stimulus and expected results
-    path = {"tests/cases/", test_name, ".hex"};
+    cases_dir = `CASES_DIR;
+    void'($value$plusargs("cases=%s", cases_dir));
+    path = {cases_dir, "/", test_name, ".hex"};
     file = $fopen(path, "r");
     if (file == 0) begin
       fail({"cannot read ", path});
@@ -1257,16 +1415,19 @@
     @(negedge clk);
 
     case (test_name)
-      "workload":     run_workload();
-      "blocks":       run_blocks();
-      "ranges":       begin run_sections(); wait_results(); end
-      "backpressure": run_backpressure();
-      "reset":        run_reset();
-      "bist":         run_bist();
-      "bist_fault":   run_bist_fault();
-      "bist_race":    run_bist_race();
-      "test_mode":    run_test_mode();
-      default:        fail({"unknown test ", test_name});
+      "workload":      run_workload();
+      "blocks":        run_blocks();
+      "ranges":        begin run_sections(); wait_results(); end
+      "backpressure":  run_backpressure();
+      "reset":         run_reset();
+      "bist":          run_bist();
+      "bist_fault":    run_bist_fault();
+      "bist_race":     run_bist_race();
+      "range_flag":    begin run_sections(); wait_results(); end
+      "fault_seen":    run_fault_seen();
+      "status_timing": run_status_timing();
+      "test_mode":     run_test_mode();
+      default:         fail({"unknown test ", test_name});
     endcase
 
     // nothing more may leave the port
