Release 1.1: the scan outputs are 0 in the functional mode, so their bounds in that mode match no path and go.

diff --git a/constraints/func.sdc b/constraints/func.sdc
index 9235a40..f597773 100644
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -126,10 +126,7 @@ if {[llength [get_pins -quiet */SI]] > 0} {
   set_max_delay -ignore_clock_latency 2000 -from [get_ports scan_in*]
   # A scan input has no hold requirement in this mode
   set_false_path -hold -from [get_ports scan_in*]
-  # A chain can end in any domain, so a scan output has no output delay and is only bounded in this mode
-  set_max_delay -ignore_clock_latency 2000 -to [get_ports scan_out*]
-  # A scan output has no hold requirement in this mode
-  set_false_path -hold -to [get_ports scan_out*]
+  # A scan output is 0 in this mode, gated by scan_mode at the end of its chain, so it has no path to bound
 
   # A lockup latch joins two clock domains in a chain. The join carries no data while scan_en is 0, and between
   # asynchronous clocks it has no common edge, so the path out of the latch is only bounded here and timed in
