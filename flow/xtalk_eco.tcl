# Crosstalk-bound ECO (deferred), a timing round at the crosstalk bound in one mode. Every
# coupling capacitance of the block, and the coupling to a wire on every
# reserved M7 track, counts twice on late paths and not at all on early
# ones. The late SPEF has the bus coupling grounded at 2 and the block's
# own coupling doubled, and is read at a factor of 1; the early one has the
# bus coupling grounded at 0 and is read at a factor of 0, which drops the
# block's own. OpenSTA keeps the factor as a bool, so 2 would read as 1.
# In the functional mode, cells on failing setup paths first go to their
# SLVT twins (XTALK_SLVT_PASSES). Hold is repaired at the bound. Then, on
# the parasitics as the sign-off extracts them, setup (where
# XTALK_NOMINAL_SETUP_MARGIN is set) and hold are repaired with the margins
# that keep release 1.0's signed-off slack. Only new cells and cells that
# the repairs resize move, and only their nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_common.tcl]
read_db $::env(XTALK_INPUT_ODB)

source [file join [file dirname [info script]] xtalk_common.tcl]

# parasitics first, so that the SDC's port budgets count from the routed
# tree, and again after it, since port loads set after them are timed wrongly
xtalk_parasitics
set ::clock_tree_built 1
source $::env(XTALK_SDC)
set_propagated_clock [all_clocks]
xtalk_parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] final_rc.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# which would leave every gated register untimed in the shift mode. There
# scan_en stays free at the gates and the scan flops' SE pins are held
# instead, as in release 1.0's shift round; its own paths are false here
# only, since every mode holds it.
if {$::env(XTALK_MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach cell [get_cells -filter "ref_name =~ SDFH*" *] {
    lappend scan_enables [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
  }
  set_case_analysis 1 $scan_enables
  set_false_path -from [get_ports scan_en]
  utl::info FLW 984 "[llength $scan_enables] scan enables held at 1, scan_en free at the clock gates"
}
utl::info FLW 980 "mode $::env(XTALK_MODE) at the bound, before"
report_worst_slack -max
report_worst_slack -min
report_tns

# Setup at the bound: each combinational cell on a failing path goes to its
# SLVT twin, a few passes over the paths that still fail. The twins have
# the same footprint and pins, so nothing moves and no wire changes, and the
# cells are taken as they are after the swaps: legalisation keeps them
# locked and their nets keep their wires (run record 015, attempt (c)).
if {$::env(XTALK_SLVT_PASSES) > 0} {
  for {set pass 1} {$pass <= $::env(XTALK_SLVT_PASSES)} {incr pass} {
    set count [xtalk_slvt_swap [xtalk_setup_cells "at the bound, before SLVT pass $pass"]]
    utl::info FLW 986 "SLVT pass $pass: $count cells swapped"
    if {$count == 0} {
      break
    }
  }
}
set before [eco_cells]
# the hold repair below may worsen setup at the bound (design review row
# 24), so it is logged before and after
xtalk_setup_cells "at the bound, before hold repair"
remove_fillers
global_route -start_incremental
# Setup at the bound misses by far more than a round can mend (runs/015),
# so hold repair may worsen it there; the repairs as extracted below keep
# the signed-off setup margin.
repair_timing -hold -hold_margin $::env(XTALK_HOLD_MARGIN) -allow_setup_violations -verbose
xtalk_setup_cells "at the bound, after hold repair"
utl::info FLW 981 "mode $::env(XTALK_MODE) at the bound, after repair, before routing"
report_worst_slack -max
report_worst_slack -min
report_tns

# nominal parasitics of the same wires, the new cells' nets estimated
foreach corner {slow fast} {
  read_spef -corner $corner $::env(XTALK_SPEF_NOMINAL)
}
utl::info FLW 982 "mode $::env(XTALK_MODE) as extracted, before repair"
report_worst_slack -max
report_worst_slack -min
if {$::env(XTALK_NOMINAL_SETUP_MARGIN) ne ""} {
  repair_timing -setup -setup_margin $::env(XTALK_NOMINAL_SETUP_MARGIN) -skip_buffer_removal -verbose
}
repair_timing -hold -hold_margin $::env(XTALK_NOMINAL_HOLD_MARGIN) -verbose
utl::info FLW 983 "mode $::env(XTALK_MODE) as extracted, after repair, before routing"
report_worst_slack -max
report_worst_slack -min
report_tns

# a trial judges the round here, with the new cells' wires estimated, and
# writes nothing
if {[info exists ::env(XTALK_TRIAL)] && $::env(XTALK_TRIAL) eq "1"} {
  utl::info FLW 987 "trial: nothing written"
  exit
}
# the repaired database, before routing, beside the stage's own
write_db [file rootname $::env(XTALK_ODB)]_repaired.odb
xtalk_route $before $::env(XTALK_ODB)
