--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -35,6 +35,7 @@
   logic        accept;
   logic        complete;
   logic        release_request;
+  logic        cancel_request;
   logic        held_write;
   logic [11:0] held_address;
   logic [31:0] held_data;
@@ -63,10 +64,14 @@
     .q     (core_ack_seen)
   );
 
-  assign accept = reg_req & ~request & ~core_in_reset & ~core_ack_seen;
+  assign accept = reg_req & ~request & ~reg_ack & ~core_in_reset & ~core_ack_seen;
   assign complete = request & ~reg_ack & core_ack_seen;
   assign release_request = reg_ack & ~reg_req;
 
+  // An acknowledged request is withdrawn once the core reset is seen, so that core_clk does not
+  // make its access again after the reset while reg_req is still high.
+  assign cancel_request = reg_ack & core_in_reset;
+
   always_ff @(posedge buf_clk or negedge buf_rst_n) begin
     if (!buf_rst_n) begin
       request <= 1'b0;
@@ -74,7 +79,7 @@
     end else begin
       if (accept) begin
         request <= 1'b1;
-      end else if (release_request) begin
+      end else if (release_request | cancel_request) begin
         request <= 1'b0;
       end
       if (complete) begin
--- a/model/choices.py
+++ b/model/choices.py
@@ -39,7 +39,7 @@
 # An acknowledged request stays with core_clk until reg_req falls, so a core reset that ends
 # while reg_req is still high has the access made again. True withdraws it once the buf_clk side
 # sees the core reset.
-ACKNOWLEDGED_REQUEST_WITHDRAWN = False
+ACKNOWLEDGED_REQUEST_WITHDRAWN = True
 
 # A read of COMMAND, or of a write-only field, returns zero.
 WRITE_ONLY_READS_ZERO = True
--- a/model/cases.py
+++ b/model/cases.py
@@ -467,7 +467,7 @@
 SWEEP_TRIALS = 210
 # Release 1.0's port makes an acknowledged access again when a slow requester meets a core reset,
 # so these trials are turned on by its ECO.
-SWEEP_SLOW_TRIALS = 0
+SWEEP_SLOW_TRIALS = 80
 SWEEP_SPACING = 140
 SWEEP_LENGTH_US = 300
 
