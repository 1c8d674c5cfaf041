diff --git a/model/bfd_layout_pkg.sv b/model/bfd_layout_pkg.sv
index 58058bf..57f10d7 100644
--- a/model/bfd_layout_pkg.sv
+++ b/model/bfd_layout_pkg.sv
@@ -38,6 +38,7 @@ package bfd_layout_pkg;
   localparam bit [2:0] CAUSE_DETECT = 3'd1;
   localparam bit [2:0] CAUSE_CONFIG = 3'd2;
   localparam bit [2:0] CAUSE_REMOTE_DOWN = 3'd3;
+  localparam bit [2:0] CAUSE_REMOTE_ADMIN_DOWN = 3'd4;
 
   // Slice registers
   localparam int REG_DOWN_TX_TICKS = 0;
diff --git a/model/bfd_slice_model_pkg.sv b/model/bfd_slice_model_pkg.sv
index 1631d27..e5670f7 100644
--- a/model/bfd_slice_model_pkg.sv
+++ b/model/bfd_slice_model_pkg.sv
@@ -181,8 +181,11 @@ package bfd_slice_model_pkg;
       end
       word.deadline = now + saturate(product);
       if (word.state != old_state || packet.poll) word.next_tx = now;
-      if (word.state != old_state)
-        raise_event(session, word.state, (word.state == DOWN) ? CAUSE_REMOTE_DOWN : CAUSE_RECEIVE);
+      if (word.state != old_state) begin
+        if (word.state != DOWN) raise_event(session, word.state, CAUSE_RECEIVE);
+        else if (packet.state == ADMIN_DOWN) raise_event(session, DOWN, CAUSE_REMOTE_ADMIN_DOWN);
+        else raise_event(session, DOWN, CAUSE_REMOTE_DOWN);
+      end
       state[session] = word;
       begin
         bit [5:0] slot;
