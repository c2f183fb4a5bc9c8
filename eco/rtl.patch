--- a/rtl/bist_controller.sv
+++ b/rtl/bist_controller.sv
@@ -21,6 +21,7 @@
 
   output logic        done,
   output logic        running,
+  output logic        fault_seen,
   output logic [15:0] pass,
   output logic [23:0] cycles
 );
@@ -192,23 +193,27 @@
   );
 
   logic                   done_flag;
+  logic                   fault_flag;
   logic [15:0]            pass_flags;
   logic [COUNT_WIDTH-1:0] test_cycles;
 
   always_ff @(posedge result_clk) begin
     if (!rst_n) begin
       done_flag   <= 1'b0;
+      fault_flag  <= 1'b0;
       pass_flags  <= 16'd0;
       test_cycles <= '0;
     end else begin
       done_flag   <= 1'b1;
+      fault_flag  <= fault_flag | (|fail);
       pass_flags  <= ~fail;
       test_cycles <= count;
     end
   end
 
-  assign done   = done_flag;
-  assign pass   = pass_flags;
-  assign cycles = {{(24 - COUNT_WIDTH){1'b0}}, test_cycles};
+  assign done       = done_flag;
+  assign fault_seen = fault_flag;
+  assign pass       = pass_flags;
+  assign cycles     = {{(24 - COUNT_WIDTH){1'b0}}, test_cycles};
 
 endmodule
--- a/rtl/cost_select.sv
+++ b/rtl/cost_select.sv
@@ -26,6 +26,7 @@
   input  logic        status_request,
   input  logic        bist_done,
   input  logic        bist_running,
+  input  logic        bist_fault,
   input  logic [15:0] bist_pass,
   input  logic [23:0] bist_cycles,
 
@@ -242,7 +243,7 @@
 
   assign best_cost  = better_q ? decide_cost_q : best_cost_q;
   assign best_index = better_q ? decide_index_q : best_index_q;
-  assign outside    = (~first_q & outside_q) | decide_outside_q;
+  assign outside    = decide_outside_q & (first_q | outside_q);
 
   always_ff @(posedge clk) begin
     if (decide_valid_q) begin
@@ -352,7 +353,7 @@
   assign load_port   = take_result | load_status;
 
   assign result_word = {TYPE_RESULT, head[52:37], head[36:33], head[32:29], 3'b000, head[28], 4'h0, head[27:0]};
-  assign status_word = {TYPE_STATUS, bist_done, bist_running, 10'd0, bist_pass, 8'd0, bist_cycles};
+  assign status_word = {TYPE_STATUS, bist_done, bist_running, bist_fault, 9'd0, bist_pass, 8'd0, bist_cycles};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- a/rtl/motion_search.sv
+++ b/rtl/motion_search.sv
@@ -67,6 +67,7 @@
   logic [7:0]  bist_addr;
   logic        bist_done;
   logic        bist_running;
+  logic        bist_fault_seen;
   logic [15:0] bist_pass;
   logic [23:0] bist_cycles;
 
@@ -86,6 +87,7 @@
     .bist_addr   (bist_addr),
     .done        (bist_done),
     .running     (bist_running),
+    .fault_seen  (bist_fault_seen),
     .pass        (bist_pass),
     .cycles      (bist_cycles)
   );
@@ -530,6 +532,7 @@
     .status_request (status_request),
     .bist_done      (bist_done),
     .bist_running   (bist_running),
+    .bist_fault     (bist_fault_seen),
     .bist_pass      (bist_pass),
     .bist_cycles    (bist_cycles),
     .res_valid      (res_valid),
