Release 2.3: the gate of cluster spare_02 is in use, so its output leaves the list that is taken as unknown.

--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -23,9 +23,13 @@
 set_case_analysis 0 [get_ports scan_en]
 set_case_analysis 0 [get_ports scan_mode]
 
-# Time the spare flip-flops as clocked. Their gates' enables are tied low until a metal change ties them to a
-# live signal, and the timer would take the tie as a constant that stops their clocks.
-set spare_clocks [get_pins -quiet spare_*_gate/GCLK]
+# Leave the unused spare gates' outputs unknown, as in release 2.2, with their enables tied low. The gate
+# of cluster spare_02 is in use, with its enable tied high, so it passes clk_core to its two flops like any
+# other clock gate and stays out of this list.
+set spare_clocks [get_pins -quiet {spare_00_gate/GCLK spare_01_gate/GCLK spare_03_gate/GCLK spare_04_gate/GCLK
+  spare_05_gate/GCLK spare_06_gate/GCLK spare_07_gate/GCLK spare_08_gate/GCLK
+  spare_09_gate/GCLK spare_10_gate/GCLK spare_11_gate/GCLK spare_12_gate/GCLK
+  spare_13_gate/GCLK spare_14_gate/GCLK spare_15_gate/GCLK spare_16_gate/GCLK}]
 if {[llength $spare_clocks] > 0} {
   set_logic_dc $spare_clocks
 }
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -19,9 +19,13 @@
 set_case_analysis 1 [get_ports scan_en]
 set_case_analysis 1 [get_ports scan_mode]
 
-# Time the spare flip-flops as clocked. Their gates' enables are tied low until a metal change ties them to a
-# live signal, and the timer would take the tie as a constant that stops their clocks.
-set spare_clocks [get_pins -quiet spare_*_gate/GCLK]
+# Leave the unused spare gates' outputs unknown, as in release 2.2, with their enables tied low. The gate
+# of cluster spare_02 is in use, with its enable tied high, so it passes clk_core to its two flops like any
+# other clock gate and stays out of this list.
+set spare_clocks [get_pins -quiet {spare_00_gate/GCLK spare_01_gate/GCLK spare_03_gate/GCLK spare_04_gate/GCLK
+  spare_05_gate/GCLK spare_06_gate/GCLK spare_07_gate/GCLK spare_08_gate/GCLK
+  spare_09_gate/GCLK spare_10_gate/GCLK spare_11_gate/GCLK spare_12_gate/GCLK
+  spare_13_gate/GCLK spare_14_gate/GCLK spare_15_gate/GCLK spare_16_gate/GCLK}]
 if {[llength $spare_clocks] > 0} {
   set_logic_dc $spare_clocks
 }
