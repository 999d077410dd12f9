diff -ruN a/rtl/top/cfec_ahb_slave.sv b/rtl/top/cfec_ahb_slave.sv
--- a/rtl/top/cfec_ahb_slave.sv	2026-12-25 01:41:18.343107540 +0000
+++ b/rtl/top/cfec_ahb_slave.sv	2026-12-25 01:41:25.587402233 +0000
@@ -68,7 +68,7 @@
   assign group_register = haddr_q[11:8] == 4'h1 && haddr_q[4:2] != 3'd7;
   assign id_access      = haddr_q[11:2] == 10'h000;
   assign core_access    = group_register
-                       || (haddr_q[11:5] == 7'h00 && haddr_q[4:2] >= 3'd1 && haddr_q[4:2] <= 3'd4);
+                       || (haddr_q[11:5] == 7'h00 && haddr_q[4:2] >= 3'd1 && haddr_q[4:2] <= 3'd5);
   assign legal          = hsize_q == 3'b010 && haddr_q[1:0] == 2'b00;
 
   // ==========================================================================
diff -ruN a/rtl/top/cfec_group_regs.sv b/rtl/top/cfec_group_regs.sv
--- a/rtl/top/cfec_group_regs.sv	2026-12-25 01:41:18.293600853 +0000
+++ b/rtl/top/cfec_group_regs.sv	2026-12-25 01:41:25.587137036 +0000
@@ -41,7 +41,8 @@
   input  logic         evt_rx_flit,
 
   output logic [1:0]   grade_threshold,
-  output logic [11:0]  replay_timeout
+  output logic [11:0]  replay_timeout,
+  output logic         replay_force
 );
 
   localparam int COUNTERS = 6;
@@ -50,6 +51,7 @@
   localparam logic [8:2] ADDRESS_TIMEOUT = 7'h02;
   localparam logic [8:2] ADDRESS_EVENTS  = 7'h03;
   localparam logic [8:2] ADDRESS_LOCKED  = 7'h04;
+  localparam logic [8:2] ADDRESS_FORCE   = 7'h05;
 
   logic                       own_address;
   logic                       write_strobe;
@@ -104,6 +106,9 @@
       replay_timeout <= request_data[11:0];
   end
 
+  // The force is a one-cycle request, held by the retry logic
+  assign replay_force = write_strobe && request_address == ADDRESS_FORCE && request_data[GROUP];
+
   // ==========================================================================
   // Events and lock
   // ==========================================================================
diff -ruN a/rtl/top/cfec_retry.sv b/rtl/top/cfec_retry.sv
--- a/rtl/top/cfec_retry.sv	2026-12-25 01:41:18.271028689 +0000
+++ b/rtl/top/cfec_retry.sv	2026-12-25 01:41:25.587721883 +0000
@@ -37,6 +37,7 @@
 
   input  logic [1:0]   grade_threshold,
   input  logic [11:0]  replay_timeout,
+  input  logic         replay_force,
   output logic [25:0]  status,
   output logic         locked,
 
@@ -250,12 +251,15 @@
   logic        timer_due;
   logic        timer_restart;
   logic        timer_active;
+  logic        timer_off;
+  logic        force_pending;
 
   always_ff @(posedge clk) begin
     timeout_copy <= replay_timeout;
   end
 
-  assign timer_limit   = (timeout_copy == 12'd0) ? 12'd1 : timeout_copy;
+  assign timer_off     = timeout_copy == 12'd0;
+  assign timer_limit   = timer_off ? 12'd1 : timeout_copy;
   assign timer_running = sent_count != 6'd0 && !restart_pending && !ack_owed && !holding;
   assign timer_expired = timer_running && timer_active && timer_due;
 
@@ -455,12 +459,29 @@
       end else begin
         if (timer < timer_limit)
           timer <= timer + 12'd1;
-        timer_due <= {1'b0, timer} + 13'd1 >= {1'b0, timer_limit};
+        timer_due <= ({1'b0, timer} + 13'd1 >= {1'b0, timer_limit} && !timer_off) || force_pending;
       end
     end
   end
 
   // ==========================================================================
+  // Forced replay
+  // ==========================================================================
+
+  // A forced replay goes through the expiry, so it waits and is masked as an
+  // expiry is. The request ends with the first replay, whatever starts it:
+  // replay_wait is 3 only in the cycle after a flush. It is dropped once the
+  // spacing is over if the group had nothing to replay or was not running.
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      force_pending <= 1'b0;
+    else
+      force_pending <= replay_force
+                       || (force_pending && replay_wait != REPLAY_SPACING
+                           && (timer_active || replay_wait != 2'd0));
+  end
+
+  // ==========================================================================
   // Receiver registers
   // ==========================================================================
 
diff -ruN a/rtl/top/cfec_top.sv b/rtl/top/cfec_top.sv
--- a/rtl/top/cfec_top.sv	2026-12-25 01:41:18.314493720 +0000
+++ b/rtl/top/cfec_top.sv	2026-12-25 01:41:25.586637048 +0000
@@ -184,6 +184,7 @@
     logic        group_rst_n;
     logic [1:0]  grade_threshold;
     logic [11:0] replay_timeout;
+    logic        replay_force;
 
     cfec_reset_sync u_reset_sync (
       .clk       (core_clk),
@@ -251,6 +252,7 @@
       .rx_room             (rx_room[g]),
       .grade_threshold     (grade_threshold),
       .replay_timeout      (replay_timeout),
+      .replay_force        (replay_force),
       .status              (group_status[g]),
       .locked              (group_locked[g]),
       .evt_corrected       (evt_corrected[g]),
@@ -407,7 +409,8 @@
       .evt_dropped        (evt_dropped[g]),
       .evt_rx_flit        (evt_rx_flit[g]),
       .grade_threshold    (grade_threshold),
-      .replay_timeout     (replay_timeout)
+      .replay_timeout     (replay_timeout),
+      .replay_force       (replay_force)
     );
 
   end
