# Timing ECO on the routed database, in the functional mode, with the top
# level's bus on the reserved M7 tracks. At both corners the bus coupling is
# grounded at twice its value on late paths and left out on early ones, the
# bound that the block's timing views assume, clock branches included. Clock
# leaves whose far pins break the clock slew limit are split first. Only
# new and resized cells move, and only their nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_common.tcl]
read_db $::env(ECO_INPUT_ODB)

# parasitics first, so that the SDC's port budgets count from the routed tree
foreach corner {slow fast} {
  read_spef -corner $corner -max $::env(ECO_SPEF_LATE)
  read_spef -corner $corner -min $::env(ECO_SPEF_EARLY)
}
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] final_rc.tcl]
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max
report_worst_slack -min
report_tns

set block [ord::get_db_block]
set before [eco_cells]

remove_fillers
global_route -start_incremental

# Clock leaves first, so that the repairs below see their new arrivals. The
# sign-off limits register clock pins to ECO_CLOCK_SLEW ps at the typical
# corner; this session holds the slow corner to it. The nets that change
# lose their parasitics until they are routed, so their pins' clock arrives
# early here by the leaf wire's delay (20 ps at the slow corner on run 010's
# layout), and those pins get that much more hold uncertainty than the
# SDC's 8 ps.
set moved [eco_clock_leaves $::env(ECO_CLOCK_SLEW) $::env(ECO_CLOCK_BUFFER)]
if {[llength $moved] > 0} {
  set_clock_uncertainty -hold [expr {8 + $::env(ECO_LEAF_MARGIN)}] $moved
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
report_worst_slack -max
report_worst_slack -min
report_tns

eco_route $before $::env(ECO_ODB)
