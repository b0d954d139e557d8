Release 1.1: the ID register reads 0x444C_5302, since the scan outputs are 0 outside test mode.
The reference model gives the same value, so the generated cases expect it.

diff --git a/model/dlsync_model.py b/model/dlsync_model.py
index 4e2f17f..2749614 100644
--- a/model/dlsync_model.py
+++ b/model/dlsync_model.py
@@ -6,7 +6,7 @@ from collections import defaultdict
 import numpy as np
 
 TAPS = 64
-ID_VALUE = 0x444C5301
+ID_VALUE = 0x444C5302
 CYCLES_PER_OP = 24
 SAFETY = 16
 MARGIN = 64
diff --git a/rtl/dlsync_registers_core.sv b/rtl/dlsync_registers_core.sv
index 77af83d..09db823 100644
--- a/rtl/dlsync_registers_core.sv
+++ b/rtl/dlsync_registers_core.sv
@@ -57,7 +57,7 @@ module dlsync_registers_core (
   input  logic [31:0] hm_res_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h444C_5301;
+  localparam logic [31:0] ID_VALUE = 32'h444C_5302;
 
   logic        port_reset_req_sync;
   logic        port_reset_ack_sync;
