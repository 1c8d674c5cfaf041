diff --git a/tb/engine/bfd_engine_pkg.sv b/tb/engine/bfd_engine_pkg.sv
index 847a84a..e6d4408 100644
--- a/tb/engine/bfd_engine_pkg.sv
+++ b/tb/engine/bfd_engine_pkg.sv
@@ -82,6 +82,7 @@ package bfd_engine_pkg;
   localparam bit [2:0] CAUSE_DETECT      = 3'd1;
   localparam bit [2:0] CAUSE_CONFIG      = 3'd2;
   localparam bit [2:0] CAUSE_REMOTE_DOWN = 3'd3;
+  localparam bit [2:0] CAUSE_REMOTE_ADMIN = 3'd4;
 
   localparam int DOWN_TX_US = 1000000;
   localparam int TICK_LIMIT = (1 << 23) - 1;
diff --git a/tb/engine/bfd_engine_tb.sv b/tb/engine/bfd_engine_tb.sv
index f5042b4..92339da 100644
--- a/tb/engine/bfd_engine_tb.sv
+++ b/tb/engine/bfd_engine_tb.sv
@@ -1405,7 +1405,8 @@ module bfd_engine_tb;
     peer_update(info, state, 32'd16, 32'd16, 8'd50, 1'b0, 1'b0, 1'b0);
     if (int'(info.view.state) != earlier)
       sb.due_push(info.slice, {8'(info.index), info.view.state,
-                                        (info.view.state == DOWN) ? CAUSE_REMOTE_DOWN : CAUSE_RECEIVE});
+                               (info.view.state != DOWN) ? CAUSE_RECEIVE :
+                               (state == ADMIN_DOWN) ? CAUSE_REMOTE_ADMIN : CAUSE_REMOTE_DOWN});
   endtask
 
   task automatic drain_events_due(int timeout = 30000);
@@ -2016,6 +2017,85 @@ module bfd_engine_tb;
     end
   endtask
 
+  // admin: received AdminDown and Down with their causes, from every slice
+
+  // Wait for the next event on evt_ and compare all 16 bits, slice number included
+  task automatic expect_evt_data(int slice, int index, bit [1:0] state, bit [2:0] cause, int timeout = 3000);
+    int start = edge_count;
+    bit [15:0] expected = {3'(slice), 8'(index), state, cause};
+    while (sb.event_log.size() == 0) begin
+      @(negedge clk);
+      if (edge_count - start > timeout) begin
+        sb.fail($sformatf("no evt_data %04x (slice %0d %s)", expected, slice, sb.event_text(expected[12:0])));
+        return;
+      end
+    end
+    if (sb.event_log[0][15:0] != expected)
+      sb.fail($sformatf("evt_data %04x (slice %0d %s), expected %04x (slice %0d %s)", sb.event_log[0][15:0],
+                        sb.event_log[0][15:13], sb.event_text(sb.event_log[0][12:0]), expected, slice,
+                        sb.event_text(expected[12:0])));
+    else
+      sb.slice_events[slice]++;
+    sb.event_log.delete(0);
+  endtask
+
+  task automatic test_admin();
+    session_info init_admin[SLICES];
+    session_info up_admin[SLICES];
+    session_info up_down[SLICES];
+    session_info down_admin[SLICES];
+    session_info list[$];
+
+    wait_ready();
+    setup_slices(2, sb.make_profile(2, 2, 3));
+    for (int s = 0; s < SLICES; s++) begin
+      init_admin[s] = sb.new_session(s, 16 * s + 1, 0, 2);
+      up_admin[s] = sb.new_session(s, 16 * s + 2, 3, 2);
+      up_down[s] = sb.new_session(s, 16 * s + 3, 5, 2);
+      down_admin[s] = sb.new_session(s, 16 * s + 4, 6, 2);
+      list.push_back(init_admin[s]);
+      list.push_back(up_admin[s]);
+      list.push_back(up_down[s]);
+      list.push_back(down_admin[s]);
+    end
+    create_sessions(list, 1);
+
+    $display("admin: sessions to Init and Up in every slice");
+    for (int s = 0; s < SLICES; s++) begin
+      peer_update(init_admin[s], DOWN, 32'd16, 32'd16, 8'd10);
+      peer_update(up_admin[s], INIT, 32'd16, 32'd16, 8'd10);
+      peer_update(up_down[s], INIT, 32'd16, 32'd16, 8'd10);
+    end
+    wait_cycles(30);
+
+    $display("admin: AdminDown from Init and Up gives cause 4, Down from Up cause 3, AdminDown in Down nothing");
+    for (int s = 0; s < SLICES; s++) begin
+      peer_update(init_admin[s], ADMIN_DOWN, 32'd16, 32'd16, 8'd10, 1'b0, 1'b0, 1'b0);
+      expect_evt_data(s, init_admin[s].index, DOWN, CAUSE_REMOTE_ADMIN);
+      peer_update(up_admin[s], ADMIN_DOWN, 32'd16, 32'd16, 8'd10, 1'b0, 1'b0, 1'b0);
+      expect_evt_data(s, up_admin[s].index, DOWN, CAUSE_REMOTE_ADMIN);
+      peer_update(up_down[s], DOWN, 32'd16, 32'd16, 8'd10, 1'b0, 1'b0, 1'b0);
+      expect_evt_data(s, up_down[s].index, DOWN, CAUSE_REMOTE_DOWN);
+      peer_update(down_admin[s], ADMIN_DOWN, 32'd16, 32'd16, 8'd10, 1'b0, 1'b0, 1'b0);
+    end
+    wait_cycles(200);
+    if (sb.event_log.size() != 0)
+      sb.fail($sformatf("%0d events after AdminDown in Down, expected none", sb.event_log.size()));
+
+    $display("admin: every session Down with diagnostic 3, and the slice counters");
+    for (int s = 0; s < SLICES; s++) begin
+      check_state(init_admin[s], sb.mask_no_slot(), "AdminDown from Init");
+      check_state(up_admin[s], sb.mask_no_slot(), "AdminDown from Up");
+      check_state(up_down[s], sb.mask_no_slot(), "Down from Up");
+      check_state(down_admin[s], sb.mask_no_slot(), "AdminDown in Down");
+      if (init_admin[s].view.diag != 5'd3 || up_admin[s].view.diag != 5'd3 || up_down[s].view.diag != 5'd3)
+        sb.fail($sformatf("slice %0d: the bench expects a diagnostic other than 3", s));
+      check_slice_counters(s, 7, 0, 0);
+    end
+    wait_responses();
+    expect_top_counter(TOP_EVT_EVENTS, events_total);
+  endtask
+
   // Run
 
   initial begin : main
@@ -2049,6 +2129,7 @@ module bfd_engine_tb;
       "workload":     test_workload();
       "order":        test_order();
       "basic":        test_basic();
+      "admin":        test_admin();
       default:        sb.fail($sformatf("unknown test %s", name));
     endcase
 
diff --git a/tb/engine/bfd_scoreboard_pkg.sv b/tb/engine/bfd_scoreboard_pkg.sv
index 36ad329..822a004 100644
--- a/tb/engine/bfd_scoreboard_pkg.sv
+++ b/tb/engine/bfd_scoreboard_pkg.sv
@@ -146,7 +146,7 @@ package bfd_scoreboard_pkg;
         fail($sformatf("event %04x from slice %0d", data, slice));
       else
         event_log.push_back({32'(edge_number), data});
-      if (data[2:0] > 3)
+      if (data[2:0] > 4)
         fail($sformatf("event %04x with cause %0d", data, data[2:0]));
       if (event_recording)
         event_slices.push_back(slice);
@@ -769,12 +769,13 @@ package bfd_scoreboard_pkg;
           else if (packet.state == INIT) begin next.state = UP; raised = 1'b1; end
         end
         INIT: begin
-          if (packet.state == ADMIN_DOWN) begin next.state = DOWN; next.diag = 5'd3; raised = 1'b1; cause = CAUSE_REMOTE_DOWN; end
+          if (packet.state == ADMIN_DOWN) begin next.state = DOWN; next.diag = 5'd3; raised = 1'b1; cause = CAUSE_REMOTE_ADMIN; end
           else if (packet.state != DOWN) begin next.state = UP; raised = 1'b1; end
         end
         UP: begin
           if (packet.state == ADMIN_DOWN || packet.state == DOWN) begin
-            next.state = DOWN; next.diag = 5'd3; raised = 1'b1; cause = CAUSE_REMOTE_DOWN;
+            next.state = DOWN; next.diag = 5'd3; raised = 1'b1;
+            cause = (packet.state == ADMIN_DOWN) ? CAUSE_REMOTE_ADMIN : CAUSE_REMOTE_DOWN;
           end
         end
         default: ;
