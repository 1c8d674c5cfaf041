diff --git a/tb/bfd_top_tb.sv b/tb/bfd_top_tb.sv
index d5b2ce2..1821a61 100644
--- a/tb/bfd_top_tb.sv
+++ b/tb/bfd_top_tb.sv
@@ -142,6 +142,8 @@ module bfd_top_tb;
   int           burst_source[$];
   int           burst_beats[$];
   int           event_sources[$];
+  bit           record_events = 1'b0;
+  bit [15:0]    recorded_events[$];
 
   // Bench calls, kept as class methods so that the simulator builds each once
   class top_calls;
@@ -596,6 +598,7 @@ module bfd_top_tb;
       if (event_recording) event_sources.push_back(int'(evt_data[15:13]));
       model.counter[TOP_EVT_EVENTS]++;
       observed_events.push_back(evt_data);
+      if (record_events) recorded_events.push_back(evt_data);
     endfunction
 
     function bit events_pending();
@@ -1921,6 +1924,73 @@ module bfd_top_tb;
     $finish;
   end
 
+  // Find each listed event, all 16 bits of evt_data, among those seen since the last call
+  function automatic void expect_events(string what, bit [15:0] expected[$]);
+    foreach (expected[i]) begin
+      int at;
+      at = -1;
+      foreach (recorded_events[k]) if (at < 0 && recorded_events[k] === expected[i]) at = k;
+      if (at < 0)
+        calls.fail($sformatf("%s: no evt_data %04x (slice %0d session %0d state %0d cause %0d)", what, expected[i],
+                             expected[i][15:13], expected[i][12:5], expected[i][4:3], expected[i][2:0]));
+      else
+        recorded_events.delete(at);
+    end
+    foreach (recorded_events[k])
+      calls.fail($sformatf("%s: unexpected evt_data %04x (slice %0d session %0d state %0d cause %0d)", what,
+                           recorded_events[k], recorded_events[k][15:13], recorded_events[k][12:5],
+                           recorded_events[k][4:3], recorded_events[k][2:0]));
+    recorded_events.delete();
+  endfunction
+
+  // Received AdminDown and Down with their causes, in every slice
+  task automatic test_admin();
+    bit [15:0] expected[$];
+    start();
+    for (int s = 0; s < num_slices; s++) begin
+      calls.write(8'(s), TABLE_REGISTER, REG_DOWN_TX_TICKS, 0, 128'd3);
+      calls.write(8'(s), TABLE_PROFILE, 0, 0, profile_entry(32'd24000, 32'd24000, 24'd3, 24'd3, 8'd3));
+      calls.write_templates(s);
+      for (int session = 1; session <= 4; session++) calls.create_session(s, session, session, 0);
+    end
+    settle();
+    record_events = 1'b1;
+    recorded_events.delete();
+
+    $display("admin: sessions to Init and Up in every slice");
+    for (int s = 0; s < num_slices; s++) begin
+      calls.remote(s, 1, 1, DOWN);
+      calls.remote(s, 2, 2, INIT);
+      calls.remote(s, 3, 3, INIT);
+      expected.push_back({3'(s), 8'd1, INIT, CAUSE_RECEIVE});
+      expected.push_back({3'(s), 8'd2, UP, CAUSE_RECEIVE});
+      expected.push_back({3'(s), 8'd3, UP, CAUSE_RECEIVE});
+    end
+    advance(1);
+    settle();
+    expect_events("bring-up", expected);
+
+    $display("admin: AdminDown from Init and Up, Down from Up, AdminDown in Down");
+    expected.delete();
+    for (int s = 0; s < num_slices; s++) begin
+      calls.remote(s, 1, 1, ADMIN_DOWN);
+      calls.remote(s, 2, 2, ADMIN_DOWN);
+      calls.remote(s, 3, 3, DOWN);
+      calls.remote(s, 4, 4, ADMIN_DOWN);
+      expected.push_back({3'(s), 8'd1, DOWN, CAUSE_REMOTE_ADMIN_DOWN});
+      expected.push_back({3'(s), 8'd2, DOWN, CAUSE_REMOTE_ADMIN_DOWN});
+      expected.push_back({3'(s), 8'd3, DOWN, CAUSE_REMOTE_DOWN});
+    end
+    advance(1);
+    settle();
+    expect_events("change", expected);
+    for (int s = 0; s < num_slices; s++)
+      for (int session = 1; session <= 4; session++) calls.read(8'(s), TABLE_STATE, session);
+    settle();
+    record_events = 1'b0;
+    calls.read_registers();
+  endtask
+
   // Run the selected test
   initial begin
     #0.01;
@@ -1954,8 +2024,13 @@ module bfd_top_tb;
       "workload": test_workload();
       "order": test_order();
       "backlog": test_backlog();
+      "admin": test_admin();
       default: calls.fail($sformatf("unknown test %s", test_name));
     endcase
+    if ($test$plusargs("admin") && test_name != "admin") begin
+      settle();
+      test_admin();
+    end
     settle();
     $display("frames %0d, beats %0d, events %0d, edges %0d", frames_seen, beats_seen, events_seen, edge_count);
     if (errors == 0) $display("BENCH PASS");
