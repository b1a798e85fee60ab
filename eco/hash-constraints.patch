--- a/constraints/fse_func.sdc
+++ b/constraints/fse_func.sdc
@@ -18,10 +18,14 @@
 set_timing_derate -early 0.95
 set_timing_derate -late 1.05
 
-# the SRAM views are typical only, so their delays carry 10% each way
+# The SRAM views are typical only, so their delays carry 10% each way, and
+# their setup and hold checks 10% more (50 ps in the views, 55 ps here).
+# OpenSTA applies the late check derate to setup and the early one to hold.
 foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64} {
   set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
   set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
+  set_timing_derate -cell_check -early 1.10 [get_lib_cells */$macro]
+  set_timing_derate -cell_check -late 1.10 [get_lib_cells */$macro]
 }
 
 # port environment
--- a/constraints/fse_shift.sdc
+++ b/constraints/fse_shift.sdc
@@ -8,17 +8,22 @@
 # scan shift mode
 # test_mode high selects scan_clk at the root mux and holds the macros' chip enables off
 set_case_analysis 1 [get_ports test_mode]
-# scan_en high gives every scan flop its scan input and opens every clock gate
-set_case_analysis 1 [get_ports scan_en]
+# scan_en is high while the chains shift and falls before each capture pulse,
+# so it is a tester input like the others, timed to every scan flop's and
+# clock gate's SE pin, and held by no case analysis
 
 # on-chip variation
 set_timing_derate -early 0.95
 set_timing_derate -late 1.05
 
-# the SRAM views are typical only, so their delays carry 10% each way
+# The SRAM views are typical only, so their delays carry 10% each way, and
+# their setup and hold checks 10% more (50 ps in the views, 55 ps here).
+# OpenSTA applies the late check derate to setup and the early one to hold.
 foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64} {
   set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
   set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
+  set_timing_derate -cell_check -early 1.10 [get_lib_cells */$macro]
+  set_timing_derate -cell_check -late 1.10 [get_lib_cells */$macro]
 }
 
 # port environment
@@ -36,7 +41,7 @@
 }
 
 # every port against the tester
-set tester_in [get_ports {rst_n s_axis_tdata[*] s_axis_tvalid m_axis_tready scan_in[*]}]
+set tester_in [get_ports {rst_n s_axis_tdata[*] s_axis_tvalid m_axis_tready scan_en scan_in[*]}]
 set_input_delay {*}$outside -max [expr {3000 + $mean}] $tester_in
 set_input_delay {*}$outside -min [expr {0 + $mean}] $tester_in
 set tester_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tuser[*] m_axis_tvalid scan_out[*]}]
