Release 2.3: STATUS[11] UNLOCK, a sticky flag set at a strobe whose track evaluation took the lock away and
cleared by writing 1, with a new event winning over a clear in the same cycle. ID reads 0x444C_5304.
The two new registers, control.locked_prev and registers.core.unlock_flag, are the flip-flops of one clk_core
spare cluster in the layout.

--- a/rtl/dlsync.sv
+++ b/rtl/dlsync.sv
@@ -55,6 +55,7 @@
   logic         status_aligned;
   logic         status_range;
   logic         status_void;
+  logic         status_unlock;
   logic [23:0]  status_timing;
   logic [15:0]  status_applied;
 
@@ -172,6 +173,7 @@
     .status_aligned (status_aligned),
     .status_range   (status_range),
     .status_void    (status_void),
+    .status_unlock  (status_unlock),
     .status_timing  (status_timing),
     .status_applied (status_applied),
     .hm_pre_req     (hm_pre_req),
@@ -313,6 +315,7 @@
     .status_aligned (status_aligned),
     .status_range   (status_range),
     .status_void    (status_void),
+    .status_unlock  (status_unlock),
     .status_timing  (status_timing),
     .status_applied (status_applied)
   );
--- a/rtl/dlsync_control.sv
+++ b/rtl/dlsync_control.sv
@@ -38,6 +38,7 @@
   output logic        status_aligned,
   output logic        status_range,
   output logic        status_void,
+  output logic        status_unlock,
   output logic [23:0] status_timing,
   output logic [15:0] status_applied
 );
@@ -110,6 +111,7 @@
   logic [11:0] report_position;
   logic [5:0]  report_fraction;
   logic        locked;
+  logic        locked_prev;
   logic [3:0]  miss_count;
   logic        miss_limit;
   logic [11:0] use_position;
@@ -436,6 +438,13 @@
     end
   end
 
+  // Loss of lock in track: a strobe whose evaluation took the lock away. A fall of locked without a strobe
+  // (ENABLE cleared, a core reset) is no event, and tim_strobe is cleared by both, so locked_prev needs no reset.
+  always_ff @(posedge clk_core) begin
+    locked_prev <= locked;
+  end
+
+  assign status_unlock = tim_strobe & locked_prev & ~locked;
   assign tim_lock = locked;
   assign status_lock = locked;
   assign status_aligned = rs_aligned;
--- a/rtl/dlsync_registers.sv
+++ b/rtl/dlsync_registers.sv
@@ -28,6 +28,7 @@
   input  logic        status_aligned,
   input  logic        status_range,
   input  logic        status_void,
+  input  logic        status_unlock,
   input  logic [23:0] status_timing,
   input  logic [15:0] status_applied,
 
@@ -115,6 +116,7 @@
     .status_aligned (status_aligned),
     .status_range   (status_range),
     .status_void    (status_void),
+    .status_unlock  (status_unlock),
     .status_timing  (status_timing),
     .status_applied (status_applied),
     .hm_pre_req     (hm_pre_req),
--- a/rtl/dlsync_registers_core.sv
+++ b/rtl/dlsync_registers_core.sv
@@ -31,6 +31,7 @@
   input  logic        status_aligned,
   input  logic        status_range,
   input  logic        status_void,
+  input  logic        status_unlock,
   input  logic [23:0] status_timing,
   input  logic [15:0] status_applied,
 
@@ -57,7 +58,7 @@
   input  logic [31:0] hm_res_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h444C_5303;
+  localparam logic [31:0] ID_VALUE = 32'h444C_5304;
 
   logic        port_reset_req_sync;
   logic        port_reset_ack_sync;
@@ -74,6 +75,7 @@
   logic        range_flag;
   logic        host_error;
   logic        void_flag;
+  logic        unlock_flag;
   logic [11:0] mem_index;
   logic        mem_memory;
 
@@ -320,10 +322,12 @@
       range_flag <= 1'b0;
       host_error <= 1'b0;
       void_flag <= 1'b0;
+      unlock_flag <= 1'b0;
     end else begin
       range_flag <= status_range | (range_flag & ~(write & select_status & access_wdata[8]));
       host_error <= (write & reject) | (host_error & ~(write & select_status & access_wdata[9]));
       void_flag <= status_void | (void_flag & ~(write & select_status & access_wdata[10]));
+      unlock_flag <= status_unlock | (unlock_flag & ~(write & select_status & access_wdata[11]));
     end
   end
 
@@ -337,7 +341,7 @@
       12'h004: register_rdata = {8'b0, thresh, 4'b0, loss_frames, 5'b0, frames_log2};
       12'h005: register_rdata = {19'b0, base};
       12'h006: register_rdata = {20'b0, sym_len};
-      12'h008: register_rdata = {21'b0, void_flag, host_error, range_flag, 6'b0, status_aligned, status_lock};
+      12'h008: register_rdata = {20'b0, unlock_flag, void_flag, host_error, range_flag, 6'b0, status_aligned, status_lock};
       12'h009: register_rdata = {8'b0, status_timing};
       12'h00A: register_rdata = {16'b0, status_applied};
       12'h010: register_rdata = {19'b0, mem_memory, mem_index};
