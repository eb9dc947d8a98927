--- a/tb/mdet_tb.sv
+++ b/tb/mdet_tb.sv
@@ -207,6 +207,9 @@
   realtime edge_time = 0.0;
   realtime ring_edge_time = 0.0;
 
+  // The core and its port gates change this many edges after the pin: its
+  // copies are registered from the synchronizer's second stage.
+  localparam int CORE_RESET_EDGES = 3;
   int core_assert_edge = 1;
   int core_release_edge = 1000000000;
   int core_release_at = 40;
@@ -326,7 +329,8 @@
   endfunction
 
   function automatic bit core_in_reset(input int edge_number);
-    return edge_number >= core_assert_edge + 2 && edge_number <= core_release_edge + 1;
+    return edge_number >= core_assert_edge + CORE_RESET_EDGES
+           && edge_number <= core_release_edge + CORE_RESET_EDGES - 1;
   endfunction
 
   function automatic bit ring_node_in_reset();
@@ -412,7 +416,7 @@
   task automatic check_first_transfers(input logic [2:0] fire);
     logic [2:0] ready;
     ready = {s_prior_ready === 1'b1, s_vec_ready === 1'b1, s_chan_ready === 1'b1};
-    if (first_check && cycle > core_release_edge + 1) begin
+    if (first_check && cycle > core_release_edge + CORE_RESET_EDGES - 1) begin
       for (int s = 0; s < 3; s++) begin
         if (ready[s] && !first_seen[s]) begin
           first_seen[s] = 1'b1;
@@ -530,14 +534,14 @@
         ready_deadline = cycle + int'(READY_RING_CYCLES * RING_PERIOD / core_period) + 2;
         $display("ring node out of reset before core edge %0d, after the core's release at edge %0d", cycle,
                  core_release_edge);
-      end else if (cycle > core_release_edge + 1 && (s_chan_ready !== 1'b0 || s_vec_ready !== 1'b0
+      end else if (cycle > core_release_edge + CORE_RESET_EDGES - 1 && (s_chan_ready !== 1'b0 || s_vec_ready !== 1'b0
                                                      || s_prior_ready !== 1'b0)) begin
         fail($sformatf("ready output high at edge %0d, out of core reset but with the ring node in reset", cycle));
       end
     end
 
     // ready after a core reset
-    if (cycle > core_release_edge + 1) begin
+    if (cycle > core_release_edge + CORE_RESET_EDGES - 1) begin
       if (s_chan_ready === 1'b1 && !chan_ready_seen)
         $display("core reset released before edge %0d: chan_ready high at edge %0d, channel %s",
                  core_release_edge, cycle, s_chan_valid === 1'b1 ? "taken there" : "not offered");
@@ -714,7 +718,7 @@
     if (cycle == core_release_at) begin
       core_rst_n = 1'b1;
       core_release_edge = cycle + 1;
-      ready_deadline = core_release_edge + 2 + int'(READY_RING_CYCLES * RING_PERIOD / core_period) + 2;
+      ready_deadline = core_release_edge + CORE_RESET_EDGES + int'(READY_RING_CYCLES * RING_PERIOD / core_period) + 2;
       chan_ready_seen = 1'b0;
       vec_ready_seen = 1'b0;
       prior_ready_seen = 1'b0;
@@ -1014,7 +1018,7 @@
     core_release_edge = 1000000000;
     core_release_at = core_assert_edge + low_cycles;
     core_waits_for_ring = 1'b0;
-    while (cycle < core_assert_edge + 1) wait_core_edges(1);
+    while (cycle < core_assert_edge + CORE_RESET_EDGES - 1) wait_core_edges(1);
     flush_core();
     if (record[FLAG_STRIKE]) begin
       first_check = 1'b1;
