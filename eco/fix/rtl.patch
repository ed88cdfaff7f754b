--- a/pfp_settings_xfer.sv
+++ b/pfp_settings_xfer.sv
@@ -51,34 +51,26 @@
   logic [7:0]  commit_xfer_clamp;
   logic [7:0]  commit_xfer_min_count;
 
+  // The transfer register has no reset. A register reset withdraws the
+  // request, and the core can still copy the register until its
+  // synchronizer shows the request low, so the register must not move then.
   pfp_clock_gate u_gate_xfer (
     .clk         (apb_clk),
     .enable      (commit_start),
-    .rst_n       (apb_rst_n),
+    .rst_n       (1'b1),
     .test_enable (scan_en),
     .gclk        (xfer_clk)
   );
 
   always_ff @(posedge xfer_clk) begin
-    if (!apb_rst_n) begin
-      commit_xfer_enable <= 1'b0;
-      commit_xfer_rows <= 9'd511;
-      commit_xfer_hit <= 16'h0040;
-      commit_xfer_cluster <= 16'h0020;
-      commit_xfer_energy <= 16'h0100;
-      commit_xfer_shift <= 3'd3;
-      commit_xfer_clamp <= 8'h80;
-      commit_xfer_min_count <= 8'h10;
-    end else begin
-      commit_xfer_enable <= stage_enable;
-      commit_xfer_rows <= stage_rows;
-      commit_xfer_hit <= stage_hit;
-      commit_xfer_cluster <= stage_cluster;
-      commit_xfer_energy <= stage_energy;
-      commit_xfer_shift <= stage_shift;
-      commit_xfer_clamp <= stage_clamp;
-      commit_xfer_min_count <= stage_min_count;
-    end
+    commit_xfer_enable <= stage_enable;
+    commit_xfer_rows <= stage_rows;
+    commit_xfer_hit <= stage_hit;
+    commit_xfer_cluster <= stage_cluster;
+    commit_xfer_energy <= stage_energy;
+    commit_xfer_shift <= stage_shift;
+    commit_xfer_clamp <= stage_clamp;
+    commit_xfer_min_count <= stage_min_count;
   end
 
   // REQUEST
@@ -123,8 +115,6 @@
   logic [7:0]  held_clamp;
   logic [7:0]  held_min_count;
 
-  assign capture = (state == IDLE) & commit_req_sync & ~commit_ack;
-
   pfp_clock_gate u_gate_copy (
     .clk         (core_clk),
     .enable      (capture),
@@ -162,19 +152,28 @@
 
   assign apply_ready = apply_pending & (state == IDLE);
 
+  // The set is copied when the wait ends, so that a request withdrawn by a
+  // register reset during the wait leaves nothing behind.
+  assign capture = (state == WAIT) & commit_req_sync & ~pending_any & (quiet == 4'(QUIET_CLOCKS));
+
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
       state <= IDLE;
       quiet <= 4'd0;
       step <= 3'd0;
       apply_pending <= 1'b0;
-      commit_ack <= 1'b0;
       cfg_valid <= 1'b0;
+
+      // A raised acknowledge stays up while the request does, so that the
+      // core cannot take that request again once it leaves reset.
+      commit_ack <= commit_ack & commit_req_sync;
     end else begin
       cfg_valid <= 1'b0;
       case (state)
         WAIT: begin
-          if (pending_any) begin
+          if (!commit_req_sync) begin
+            state <= IDLE;
+          end else if (pending_any) begin
             quiet <= 4'd0;
           end else if (quiet == 4'(QUIET_CLOCKS)) begin
             state <= SEND;
@@ -189,11 +188,11 @@
           if (step == 3'(SEND_STEPS - 1)) begin
             state <= IDLE;
             apply_pending <= 1'b1;
-            commit_ack <= 1'b1;
+            commit_ack <= commit_req_sync;
           end
         end
         default: begin  // IDLE
-          if (capture) begin
+          if (commit_req_sync && !commit_ack) begin
             state <= WAIT;
             quiet <= 4'd0;
           end else if (!commit_req_sync) begin
--- a/pfp_status_xfer.sv
+++ b/pfp_status_xfer.sv
@@ -47,11 +47,9 @@
   always_ff @(posedge apb_clk) begin
     if (!apb_rst_n) begin
       status_req <= 1'b0;
-      status_clear <= 13'd0;
       clear_waiting <= 13'd0;
     end else if (launch) begin
       status_req <= 1'b1;
-      status_clear <= clear_waiting | clear_request;
       clear_waiting <= 13'd0;
     end else begin
       status_req <= status_req & ~arrive;
@@ -59,6 +57,15 @@
     end
   end
 
+  // The clear mask has no reset and holds through a register reset, because
+  // the core can still take it until its synchronizer shows the withdrawn
+  // request low.
+  always_ff @(posedge apb_clk) begin
+    if (apb_rst_n && launch) begin
+      status_clear <= clear_waiting | clear_request;
+    end
+  end
+
   // REGISTER PORT COPY
   // A field cleared after the open request was launched keeps its local
   // zero, because the returning snapshot was taken before that clear.
@@ -113,7 +120,10 @@
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
       clear_taken <= 1'b0;
-      status_ack <= 1'b0;
+
+      // A raised acknowledge stays up while the request does, as in the
+      // settings handshake.
+      status_ack <= status_ack & status_req_sync;
     end else begin
       clear_taken <= clear_capture;
       if (clear_taken) begin
