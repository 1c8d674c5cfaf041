--- a/rtl/slice/sl_rx_update.sv
+++ b/rtl/slice/sl_rx_update.sv
@@ -76,6 +76,7 @@
   localparam logic [2:0] CAUSE_RECEIVE = 3'd0;
   localparam logic [2:0] CAUSE_CONFIG  = 3'd2;
   localparam logic [2:0] CAUSE_REMOTE  = 3'd3;
+  localparam logic [2:0] CAUSE_ADMIN   = 3'd4;
 
   // compare the local and remote intervals
   // The profile fields come from the memory even when the word is forwarded from the
@@ -362,7 +363,7 @@
   logic         r6_reserved;
   logic         r6_event;
   logic [1:0]   r6_event_state;
-  logic [1:0]   r6_event_cause;
+  logic [2:0]   r6_event_cause;
   logic         r6_arm_config;
   logic [127:0] r6_word;
   logic [27:0]  r6_product_low;
@@ -421,7 +422,13 @@
       r6_ignored     <= !rx_applies;
       r6_event       <= rx_applies && rx_changed;
       r6_event_state <= rx_state;
-      r6_event_cause <= 2'(rx_to_down ? CAUSE_REMOTE : CAUSE_RECEIVE);
+      if (!rx_to_down) begin
+        r6_event_cause <= CAUSE_RECEIVE;
+      end else if (record_state == STATE_ADMIN_DOWN) begin
+        r6_event_cause <= CAUSE_ADMIN;
+      end else begin
+        r6_event_cause <= CAUSE_REMOTE;
+      end
       r6_arm_config  <= 1'b0;
       r6_word        <= rx_applies ? record_word : r5_word;
     end else begin
@@ -429,7 +436,7 @@
       r6_ignored     <= 1'b0;
       r6_event       <= r5_kind == KIND_STATE && config_write && config_index_ok && config_event;
       r6_event_state <= config_data[W_STATE_LO +: 2];
-      r6_event_cause <= 2'(CAUSE_CONFIG);
+      r6_event_cause <= CAUSE_CONFIG;
       r6_arm_config  <= r5_kind == KIND_STATE && config_write && config_index_ok && config_mode != 2'd3
                      && config_word[W_ENABLE];
       r6_word        <= r5_kind == KIND_STATE && config_write && config_index_ok ? config_word : r5_word;
@@ -516,8 +523,7 @@
 
   // use or release the event reservation
   assign evt_push_a    = r6_valid && r6_event;
-  // The session comes from r6_session, and every cause of this pipeline is below 4.
-  assign evt_data_a    = {r6_session, r6_event_state, 3'(r6_event_cause)};
+  assign evt_data_a    = {r6_session, r6_event_state, r6_event_cause};
   assign evt_cancel_a  = r6_valid && r6_reserved && !r6_event;
   assign count_ignored = r6_valid && r6_record && r6_ignored;
 
