--- a/flow/eco.tcl
+++ b/flow/eco.tcl
@@ -1,7 +1,11 @@
-# Timing ECO on the routed database, in the shift mode: buffer trees for
-# scan_en and test_mode, which the flow leaves unbuffered because both modes
-# hold them constant, and hold repair on the tester's inputs. Only new and
-# resized cells move, and only their nets are routed again.
+# Timing ECO on the routed database, in the shift mode: a buffer tree for
+# test_mode, which the flow leaves unbuffered because both modes hold it
+# constant, buffer trees for scan_en, and hold repair on the tester's
+# inputs, scan_en among them, which the shift mode times with the tester's
+# budget to every SE pin. At both corners the top level's bus on the
+# reserved M7 tracks is grounded at twice its coupling on late paths and
+# left out on early ones, the bound that the coupling check judges. Only new
+# and resized cells move, and only their nets are routed again.
 source $::env(SCRIPTS_DIR)/load.tcl
 source $::env(SCRIPTS_DIR)/read_liberty.tcl
 source [file join [file dirname [info script]] eco_common.tcl]
@@ -12,7 +16,8 @@
 # and without wires it picked a register 19 ps off sign-off's. Extraction in
 # this session would drop the router's patches, so the SPEF is read.
 foreach corner {slow fast} {
-  read_spef -corner $corner $::env(ECO_INPUT_SPEF)
+  read_spef -corner $corner -max $::env(ECO_SPEF_LATE)
+  read_spef -corner $corner -min $::env(ECO_SPEF_EARLY)
 }
 set ::clock_tree_built 1
 source $::env(ECO_SDC)
@@ -21,12 +26,10 @@
 source [file join [file dirname [info script]] final_rc.tcl]
 set_dont_use $::env(DONT_USE_CELLS)
 
-# scan_en and test_mode are timed here as inputs, so that repair sees the
-# slew of the nets that they alone drive
-foreach port {scan_en test_mode} {
-  unset_case_analysis [get_ports $port]
-  set_input_delay 0 -clock [lindex [all_clocks] 0] [get_ports $port]
-}
+# test_mode is timed here as an input, so that repair sees the slew of the
+# net that it alone drives; scan_en keeps the SDC's tester budget
+unset_case_analysis [get_ports test_mode]
+set_input_delay 0 -clock [lindex [all_clocks] 0] [get_ports test_mode]
 report_worst_slack -max
 report_worst_slack -min
 
@@ -38,17 +41,9 @@
 repair_design -verbose
 
 # A free test_mode makes the root mux's select a data input, so it is held
-# again for hold repair. OpenSTA passes no clock edge through a clock gate
-# whose SE is held at 1, which would leave every gated register untimed, so
-# scan_en stays free at the gates and the scan flops' SE pins are held
-# instead. Its own paths are false here only, since both modes hold it.
+# again for hold repair. scan_en stays free, so that its paths to the SE pins
+# of the scan flops and clock gates are repaired with the tester's budget.
 set_case_analysis 1 [get_ports test_mode]
-set scan_enables {}
-foreach cell [get_cells -filter "ref_name =~ SDFH*" *] {
-  lappend scan_enables [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
-}
-set_case_analysis 1 $scan_enables
-set_false_path -from [get_ports scan_en]
 
 # After routing, a chain's first flop missed hold by 24 ps more than this
 # session had estimated, so the heads' clock pins get more hold uncertainty
--- a/flow/eco_common.tcl
+++ b/flow/eco_common.tcl
@@ -13,9 +13,44 @@
     [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]}]
 }
 
+# the wires of every signal net on the given instances destroyed; returns
+# the count of nets
+proc eco_unroute {insts} {
+  set nets {}
+  foreach inst $insts {
+    foreach iterm [$inst getITerms] {
+      set net [$iterm getNet]
+      if {$net ne "NULL" && ![$net isSpecial]} {
+        dict set nets [$net getName] $net
+      }
+    }
+  }
+  dict for {name net} $nets {
+    set wire [$net getWire]
+    if {$wire ne "NULL"} {
+      odb::dbWire_destroy $wire
+    }
+  }
+  return [dict size $nets]
+}
+
+# an instance by its name as the router prints it, with or without the
+# escapes of its brackets
+proc eco_find_inst {name} {
+  set block [ord::get_db_block]
+  set inst [$block findInst $name]
+  if {$inst eq "NULL"} {
+    set inst [$block findInst [string map {\\ ""} $name]]
+  }
+  return $inst
+}
+
 # Legalise, reroute and fill after the edits. Unchanged cells are locked, so
 # legalisation moves only the new and resized ones, and only the nets of
-# changed cells lose their wires.
+# changed cells lose their wires. A pin of an untouched cell beside the new
+# ones can lose every access point, which stops detailed routing (DRT-1231):
+# the nets of the instances in ECO_ACCESS_INSTS lose their wires too, and a
+# stop names its pin in the log, whose instance's nets are then routed again.
 proc eco_route {before odb} {
   set block [ord::get_db_block]
   set locked {}
@@ -32,26 +67,52 @@
 
   set touched {}
   foreach inst [$block getInsts] {
-    if {[eco_unchanged $before $inst]} {
-      continue
-    }
-    foreach iterm [$inst getITerms] {
-      set net [$iterm getNet]
-      if {$net ne "NULL" && ![$net isSpecial]} {
-        dict set touched [$net getName] $net
-      }
+    if {![eco_unchanged $before $inst]} {
+      dict set touched [$inst getName] $inst
     }
   }
-  dict for {name net} $touched {
-    set wire [$net getWire]
-    if {$wire ne "NULL"} {
-      odb::dbWire_destroy $wire
+  if {[info exists ::env(ECO_ACCESS_INSTS)]} {
+    foreach name [split [string trim $::env(ECO_ACCESS_INSTS)]] {
+      if {$name eq ""} {
+        continue
+      }
+      set inst [eco_find_inst $name]
+      if {$inst eq "NULL"} {
+        utl::error FLW 933 "instance $name of ECO_ACCESS_INSTS is not in the design"
+      }
+      dict set touched [$inst getName] $inst
     }
   }
-  utl::info FLW 930 "[dict size $touched] nets rerouted after the ECO"
+  utl::info FLW 930 "[eco_unroute [dict values $touched]] nets rerouted after the ECO"
   global_route -end_incremental
 
-  detailed_route -output_drc $::env(REPORTS_DIR)/[file rootname [file tail $odb]]_drc.rpt -verbose 1 -or_seed 1
+  set drc $::env(REPORTS_DIR)/[file rootname [file tail $odb]]_drc.rpt
+  for {set attempt 1} {1} {incr attempt} {
+    if {![catch {detailed_route -output_drc $drc -verbose 1 -or_seed 1} message]} {
+      break
+    }
+    # the error returns only its id, so the pin is read from the log
+    set pin ""
+    set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
+    if {$message eq "DRT-1231" && [file readable $log]} {
+      set channel [open $log]
+      foreach {all found} [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]] {
+        set pin $found
+      }
+      close $channel
+    }
+    if {$attempt > 3 || $pin eq ""} {
+      utl::error FLW 934 "detailed routing stopped: $message"
+    }
+    set name [regsub {/[^/]+$} $pin ""]
+    set inst [eco_find_inst $name]
+    if {$inst eq "NULL"} {
+      utl::error FLW 935 "detailed routing stopped at $pin, whose instance is not found"
+    }
+    utl::warn FLW 936 "routing again after DRT-1231 at $pin: [eco_unroute [list $inst]] nets of $name lose their wires"
+    global_route -start_incremental
+    global_route -end_incremental
+  }
   filler_placement $::env(FILL_CELLS)
   global_connect
   check_placement -verbose
--- a/mk/flow_eco.mk
+++ b/mk/flow_eco.mk
@@ -13,7 +13,10 @@
 ECO_CLOCK_BUFFER ?= BUFx12_ASAP7_75t_L
 # hold uncertainty added at the pins behind a split leaf, for the leaf wire
 ECO_LEAF_MARGIN ?= 25
-ECO_INPUTS := flow/eco.tcl flow/eco_coupling.tcl flow/eco_common.tcl flow/final_rc.tcl mk/flow_eco.mk \
+# flops whose pins lost their access points beside the first round's cells
+# (DRT-1231); their nets are routed again with the round's
+ECO_ACCESS_INSTS ?= u_key_builder.key_2\[66\]$$$$_DFF_P_
+ECO_INPUTS := flow/eco.tcl flow/eco_coupling.tcl flow/eco_common.tcl flow/final_rc.tcl mk/flow_eco.mk constraints/fse_shift.sdc \
   scripts/views_extract.tcl scripts/coupling_spef.py
 ECO_EXTRACT = FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -no_splash -threads 1 scripts/views_extract.tcl
 
@@ -37,21 +40,23 @@
 	  ECO_INPUT_ODB=$< ECO_SPEF_LATE=$(ECO_RESULTS)/bus_2.spef ECO_SPEF_EARLY=$(ECO_RESULTS)/bus_0.spef \
 	  ECO_ODB=$@ ECO_SDC=$(CURDIR)/constraints/fse_func.sdc ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
 	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_CLOCK_BUFFER=$(ECO_CLOCK_BUFFER) \
-	  ECO_LEAF_MARGIN=$(ECO_LEAF_MARGIN)
+	  ECO_LEAF_MARGIN=$(ECO_LEAF_MARGIN) ECO_ACCESS_INSTS='$(ECO_ACCESS_INSTS)'
 	test -f $@
 
-# the first round's wires, extracted as for sign-off
-$(ECO_RESULTS)/7_1_coupling.spef: $(ECO_RESULTS)/7_1_coupling.odb
-	VIEWS_DB=$< VIEWS_HOST_BUS=0 VIEWS_KEEP_COUPLING=0 VIEWS_SPEF=$@ $(ECO_EXTRACT) > $(@D)/7_1_extract.log 2>&1 || \
+# the first round's wires with the bus, grounded at 2 and 0 as before it
+$(ECO_RESULTS)/7_1_bus_2.spef $(ECO_RESULTS)/7_1_bus_0.spef &: $(ECO_RESULTS)/7_1_coupling.odb
+	VIEWS_DB=$< VIEWS_HOST_BUS=1 VIEWS_KEEP_COUPLING=1 VIEWS_SPEF=$(@D)/7_1_bus.spef $(ECO_EXTRACT) > $(@D)/7_1_extract.log 2>&1 || \
 	  { tail -5 $(@D)/7_1_extract.log; exit 1; }
 	! grep -E '^\[ERROR' $(@D)/7_1_extract.log
+	python3 scripts/coupling_spef.py $(@D)/7_1_bus.spef 2:$(@D)/7_1_bus_2.spef 0:$(@D)/7_1_bus_0.spef
+	rm $(@D)/7_1_bus.spef
 
-$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/7_1_coupling.odb $(ECO_RESULTS)/7_1_coupling.spef
+$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/7_1_coupling.odb $(ECO_RESULTS)/7_1_bus_2.spef $(ECO_RESULTS)/7_1_bus_0.spef
 	rm -f $@
 	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_2_$(ECO_VARIANT) \
-	  ECO_INPUT_ODB=$< ECO_INPUT_SPEF=$(ECO_RESULTS)/7_1_coupling.spef \
+	  ECO_INPUT_ODB=$< ECO_SPEF_LATE=$(ECO_RESULTS)/7_1_bus_2.spef ECO_SPEF_EARLY=$(ECO_RESULTS)/7_1_bus_0.spef \
 	  ECO_ODB=$@ ECO_SDC=$(CURDIR)/constraints/fse_shift.sdc ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
-	  ECO_HEAD_MARGIN=$(ECO_HEAD_MARGIN)
+	  ECO_HEAD_MARGIN=$(ECO_HEAD_MARGIN) ECO_ACCESS_INSTS='$(ECO_ACCESS_INSTS)'
 	test -f $@
 	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
 	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
--- /dev/null
+++ b/mk/flow_eco_access.mk
@@ -0,0 +1,18 @@
+# Flops whose pins the shift round's router found without an access point
+# (DRT-1231) although the round left their nets alone. The round routes their
+# nets again with its own from the start: a retry inside the round continues
+# from the stopped router's database, and in run 018 it ended with 194
+# spacing violations on clock and rail wires that no iteration removed.
+$(ECO_RESULTS)/6_1_fill.odb: ECO_ACCESS_INSTS += u_insert_engine.held_valid0$$$$_DFFE_PP_
+$(eval $(call stage-stamp,$(ECO_VARIANT)_access,mk/flow_eco_access.mk))
+$(ECO_RESULTS)/6_1_fill.odb: $(STAMPS)/$(ECO_VARIANT)_access
+
+# every round's routing ends without a violation
+ECO_DRC_REPORTS := $(FLOW_WORK)/reports/asap7/fse/base
+$(ECO_RESULTS)/%.drc_clean: $(ECO_RESULTS)/%.odb
+	@test -f $(ECO_DRC_REPORTS)/$*_drc.rpt || { echo "$*: no routing report"; exit 1; }
+	@! grep -q 'violation type' $(ECO_DRC_REPORTS)/$*_drc.rpt || \
+	  { echo "$*: $$(grep -c 'violation type' $(ECO_DRC_REPORTS)/$*_drc.rpt) routing violations"; exit 1; }
+	@touch $@
+$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/7_1_coupling.drc_clean
+$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.drc_clean
--- /dev/null
+++ b/flow/eco_close.tcl
@@ -0,0 +1,40 @@
+# Closing round on the routed database of the two timing rounds, in the
+# functional mode with the top level's bus at the bound, as the first round.
+# Once routed, the first round's repairs came out 30 ps short on the insert
+# engine's row registers, whose new nets it had timed with estimated wires,
+# and one net of 73 loads broke the slew limit. This round repairs slew,
+# capacitance, setup and hold on the routed wires, with margins that cover
+# that difference. Only new and resized cells move, and only their nets are
+# routed again.
+source $::env(SCRIPTS_DIR)/load.tcl
+source $::env(SCRIPTS_DIR)/read_liberty.tcl
+source [file join [file dirname [info script]] eco_common.tcl]
+read_db $::env(ECO_INPUT_ODB)
+
+foreach corner {slow fast} {
+  read_spef -corner $corner -max $::env(ECO_SPEF_LATE)
+  read_spef -corner $corner -min $::env(ECO_SPEF_EARLY)
+}
+set ::clock_tree_built 1
+source $::env(ECO_SDC)
+set_propagated_clock [all_clocks]
+source $::env(PLATFORM_DIR)/setRC.tcl
+source [file join [file dirname [info script]] final_rc.tcl]
+set_dont_use $::env(DONT_USE_CELLS)
+report_worst_slack -max
+report_worst_slack -min
+report_tns
+
+set block [ord::get_db_block]
+set before [eco_cells]
+
+remove_fillers
+global_route -start_incremental
+repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
+repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
+repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
+report_worst_slack -max
+report_worst_slack -min
+report_tns
+
+eco_route $before $::env(ECO_ODB)
--- /dev/null
+++ b/mk/flow_eco_close.mk
@@ -0,0 +1,51 @@
+# Closing round on the layout of the two timing rounds (flow/eco_close.tcl),
+# written as the flow variant closure, whose final report and GDS come from
+# the flow's own steps. Its layout is the final one.
+CLOSE_VARIANT := closure
+CLOSE_RESULTS := $(FLOW_WORK)/results/asap7/fse/$(CLOSE_VARIANT)
+CLOSE_SETUP_MARGIN ?= 20
+CLOSE_SLEW_MARGIN ?= 10
+CLOSE_ACCESS_INSTS ?= $(ECO_ACCESS_INSTS) u_insert_engine.held_valid0$$$$_DFFE_PP_
+CLOSE_INPUTS := flow/eco_close.tcl flow/eco_common.tcl mk/flow_eco_close.mk constraints/fse_func.sdc
+
+$(eval $(call stage-stamp,$(CLOSE_VARIANT),$(CLOSE_INPUTS)))
+
+eco: $(CLOSE_RESULTS)/6_final.odb $(CLOSE_RESULTS)/6_final.gds
+
+$(CLOSE_RESULTS)/bus_2.spef $(CLOSE_RESULTS)/bus_0.spef &: $(ECO_RESULTS)/6_final.odb $(STAMPS)/$(CLOSE_VARIANT)
+	mkdir -p $(@D)
+	VIEWS_DB=$< VIEWS_HOST_BUS=1 VIEWS_KEEP_COUPLING=1 VIEWS_SPEF=$(@D)/bus.spef $(ECO_EXTRACT) > $(@D)/bus_extract.log 2>&1 || \
+	  { tail -5 $(@D)/bus_extract.log; exit 1; }
+	! grep -E '^\[ERROR' $(@D)/bus_extract.log
+	python3 scripts/coupling_spef.py $(@D)/bus.spef 2:$(@D)/bus_2.spef 0:$(@D)/bus_0.spef
+	rm $(@D)/bus.spef
+
+$(CLOSE_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_final.odb $(CLOSE_RESULTS)/bus_2.spef $(CLOSE_RESULTS)/bus_0.spef
+	rm -f $@
+	$(ORFS) FLOW_VARIANT=$(CLOSE_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco_close.tcl RUN_LOG_NAME_STEM=7_3_$(CLOSE_VARIANT) \
+	  ECO_INPUT_ODB=$< ECO_SPEF_LATE=$(CLOSE_RESULTS)/bus_2.spef ECO_SPEF_EARLY=$(CLOSE_RESULTS)/bus_0.spef \
+	  ECO_ODB=$@ ECO_SDC=$(CURDIR)/constraints/fse_func.sdc ECO_SETUP_MARGIN=$(CLOSE_SETUP_MARGIN) \
+	  ECO_SLEW_MARGIN=$(CLOSE_SLEW_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_ACCESS_INSTS='$(CLOSE_ACCESS_INSTS)'
+	test -f $@
+	cp $(FLOW_RESULTS)/6_final.sdc $(CLOSE_RESULTS)/6_1_fill.sdc
+	cp $(FLOW_RESULTS)/6_final.sdc $(CLOSE_RESULTS)/6_final.sdc
+
+$(CLOSE_RESULTS)/6_1_fill.drc_clean: $(CLOSE_RESULTS)/6_1_fill.odb
+	@report=$(FLOW_WORK)/reports/asap7/fse/$(CLOSE_VARIANT)/6_1_fill_drc.rpt; \
+	  test -f $$report || { echo "closure: no routing report"; exit 1; }; \
+	  ! grep -q 'violation type' $$report || { echo "closure: $$(grep -c 'violation type' $$report) routing violations"; exit 1; }
+	@touch $@
+
+$(CLOSE_RESULTS)/6_final.odb: $(CLOSE_RESULTS)/6_1_fill.odb $(CLOSE_RESULTS)/6_1_fill.drc_clean
+	$(ORFS) FLOW_VARIANT=$(CLOSE_VARIANT) do-6_report
+
+$(CLOSE_RESULTS)/6_final.gds: $(CLOSE_RESULTS)/6_final.odb
+	$(ORFS) FLOW_VARIANT=$(CLOSE_VARIANT) do-gds
+
+SCAN_DB := $(CLOSE_RESULTS)/6_final.odb
+XCHECK_NETLISTS := $(XCHECK_SYNTH) $(CLOSE_RESULTS)/6_final.v
+BENCH_NETLIST := $(CLOSE_RESULTS)/6_final.v
+SLVT_DB := $(CLOSE_RESULTS)/6_final.odb
+IMAGE_ODB := $(CLOSE_RESULTS)/6_final.odb
+VIEWS_DB := $(CLOSE_RESULTS)/6_final.odb
+IR_REPORT_DB := $(CLOSE_RESULTS)/6_final.odb
