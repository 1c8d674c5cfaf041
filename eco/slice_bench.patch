diff --git a/tb/bfd_slice_tb.sv b/tb/bfd_slice_tb.sv
index 566b2d7..93f532a 100644
--- a/tb/bfd_slice_tb.sv
+++ b/tb/bfd_slice_tb.sv
@@ -143,6 +143,8 @@ module bfd_slice_tb;
   bytes_t      observed_frames[$];
   bytes_t      allowed_frames[int][$];
   bit [12:0]   observed_events[$];
+  bit          record_events = 1'b0;
+  bit [12:0]   recorded_events[$];
 
   // Queue one item for the record bus driver
   typedef struct {
@@ -433,6 +435,7 @@ module bfd_slice_tb;
       events_seen++;
       event_edges[int'(evs_data[12:5])] = edge_count;
       observed_events.push_back(evs_data);
+      if (record_events) recorded_events.push_back(evs_data);
       check_event_edge(evs_data);
     endfunction
 
@@ -1056,6 +1059,112 @@ module bfd_slice_tb;
     end
   endtask
 
+  // Compare the events seen since the last call with a list written out by hand
+  function automatic void expect_events(string what, bit [12:0] expected[$]);
+    if (recorded_events.size() != expected.size())
+      calls.fail($sformatf("%s: %0d events, expected %0d", what, recorded_events.size(), expected.size()));
+    foreach (expected[i]) begin
+      if (i < recorded_events.size() && recorded_events[i] !== expected[i])
+        calls.fail($sformatf("%s: event %0d is session %0d state %0d cause %0d, expected session %0d state %0d cause %0d",
+                             what, i, recorded_events[i][12:5], recorded_events[i][4:3], recorded_events[i][2:0],
+                             expected[i][12:5], expected[i][4:3], expected[i][2:0]));
+    end
+    recorded_events.delete();
+  endfunction
+
+  // Check that a session went Down on a received state with diagnostic 3
+  function automatic void expect_neighbor_down(int session);
+    if (model.state[session].state != DOWN || model.state[session].diag != 5'd3)
+      calls.fail($sformatf("model session %0d is %s with diag %0d, expected Down with diag 3", session,
+                           state_name(model.state[session].state), model.state[session].diag));
+  endfunction
+
+  // Received AdminDown and Down, each with its own cause
+  task automatic test_admin();
+    apply_reset(8);
+    wait_ready();
+    calls.write_table(TABLE_REGISTER, REG_DOWN_TX_TICKS, 0, 128'd6);
+    calls.write_profile(0, 32'd1000, 32'd2000, 24'd8, 24'd5, 8'd3);
+    calls.write_templates();
+    for (int s = 0; s < 16; s++) calls.create_session(s, s % SHAPES, 0);
+    settle();
+    record_events = 1'b1;
+    recorded_events.delete();
+
+    $display("admin: sessions to Init and Up");
+    calls.remote(0, DOWN);
+    calls.remote(1, INIT);
+    calls.remote(2, INIT);
+    calls.remote(4, DOWN);
+    for (int s = 8; s < 16; s++) calls.remote(s, INIT);
+    advance(1);
+    settle();
+    expect_events("bring-up", '{event_word(0, INIT, CAUSE_RECEIVE), event_word(1, UP, CAUSE_RECEIVE),
+                                event_word(2, UP, CAUSE_RECEIVE), event_word(4, INIT, CAUSE_RECEIVE),
+                                event_word(8, UP, CAUSE_RECEIVE), event_word(9, UP, CAUSE_RECEIVE),
+                                event_word(10, UP, CAUSE_RECEIVE), event_word(11, UP, CAUSE_RECEIVE),
+                                event_word(12, UP, CAUSE_RECEIVE), event_word(13, UP, CAUSE_RECEIVE),
+                                event_word(14, UP, CAUSE_RECEIVE), event_word(15, UP, CAUSE_RECEIVE)});
+
+    $display("admin: AdminDown from Init and from Up, Down from Up, AdminDown and Down that change nothing");
+    calls.remote(0, ADMIN_DOWN);
+    calls.remote(1, ADMIN_DOWN);
+    calls.remote(2, DOWN);
+    calls.remote(3, ADMIN_DOWN);
+    calls.remote(4, DOWN);
+    advance(1);
+    settle();
+    expect_events("first change", '{event_word(0, DOWN, CAUSE_REMOTE_ADMIN_DOWN),
+                                    event_word(1, DOWN, CAUSE_REMOTE_ADMIN_DOWN),
+                                    event_word(2, DOWN, CAUSE_REMOTE_DOWN)});
+    for (int s = 0; s < 3; s++) expect_neighbor_down(s);
+    calls.read_sessions(0, 5);
+    settle();
+
+    $display("admin: a second bring-up, then AdminDown again");
+    calls.remote(0, ADMIN_DOWN);
+    calls.remote(1, DOWN);
+    calls.remote(2, INIT);
+    calls.remote(1, ADMIN_DOWN);
+    calls.remote(2, ADMIN_DOWN);
+    calls.remote(4, ADMIN_DOWN);
+    advance(1);
+    settle();
+    expect_events("second change", '{event_word(1, INIT, CAUSE_RECEIVE), event_word(2, UP, CAUSE_RECEIVE),
+                                     event_word(1, DOWN, CAUSE_REMOTE_ADMIN_DOWN),
+                                     event_word(2, DOWN, CAUSE_REMOTE_ADMIN_DOWN),
+                                     event_word(4, DOWN, CAUSE_REMOTE_ADMIN_DOWN)});
+    expect_neighbor_down(4);
+    calls.read_sessions(0, 5);
+    settle();
+
+    // Hold evs_ready low so that the eight events fill every FIFO entry, once with cause 4 in the even
+    // entries and once in the odd ones
+    for (int round = 0; round < 2; round++) begin
+      bit [12:0] expected[$];
+      $display("admin: eight causes 3 and 4 held in the event FIFO, round %0d", round);
+      evs_ready = 1'b0;
+      for (int s = 8; s < 16; s++) begin
+        bit admin;
+        admin = (s % 2 == round);
+        calls.remote(s, admin ? ADMIN_DOWN : DOWN);
+        expected.push_back(event_word(8'(s), DOWN, admin ? CAUSE_REMOTE_ADMIN_DOWN : CAUSE_REMOTE_DOWN));
+      end
+      repeat (200) @(negedge clk);
+      if (recorded_events.size() != 0) calls.fail("an event left with evs_ready low");
+      evs_ready = 1'b1;
+      settle();
+      expect_events("held events", expected);
+      calls.read_sessions(8, 8);
+      for (int s = 8; s < 16; s++) calls.remote(s, INIT);
+      advance(1);
+      settle();
+      recorded_events.delete();
+    end
+    record_events = 1'b0;
+    calls.read_registers();
+  endtask
+
   // Drive a tick and records at chosen edges. The records of the list go 4 edges apart and end at record_edge.
   task automatic tick_and_records(int unsigned tick_edge, int unsigned record_edge, int sessions[$],
                                   bit [31:0] my_discs[$]);
@@ -2337,10 +2446,15 @@ module bfd_slice_tb;
       "wheel": test_wheel();
       "resets": test_resets();
       "backpressure": test_backpressure();
+      "admin": test_admin();
       default: begin
         calls.fail($sformatf("unknown test %s", test_name));
       end
     endcase
+    if ($test$plusargs("admin") && test_name != "admin") begin
+      settle();
+      test_admin();
+    end
     settle();
     $display("frames %0d, responses %0d, events %0d, credits %0d, edges %0d", frames_seen, responses_seen,
              events_seen, credits_seen, edge_count);
