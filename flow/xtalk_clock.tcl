# Crosstalk-bound ECO (deferred), first stage: the clock nets routed again with a non-default
# rule that keeps every other net's wire at least one free track away, so
# that their coupling, which the crosstalk bound scales by 0 on early paths
# and 2 on late ones, falls to what a wire two tracks off contributes. No
# cell moves: only the clock nets lose their wires, and the router may move
# the wires of the nets beside them.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(XTALK_INPUT_ODB)
set block [ord::get_db_block]

# Spacing of the rule on each routing layer, in um: two pitches less one
# width, so that the nearest track on either side stays free.
set spacing {}
set width {}
foreach {layer pitch} {M2 0.036 M3 0.036 M4 0.048 M5 0.048 M6 0.064 M7 0.064} {
  set min_width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  lappend spacing $layer [format %.3f [expr {2 * $pitch - $min_width}]]
  lappend width $layer [format %.3f $min_width]
}
utl::info FLW 970 "clock rule spacing $spacing"
create_ndr -name xtalk_clock -spacing $spacing -width $width

set clocks {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clocks $net
  }
}
set before_rules 0
foreach net $clocks {
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr before_rules
  }
}
utl::info FLW 971 "[llength $clocks] clock nets, $before_rules with a non-default rule before"
set rule [$block findNonDefaultRule xtalk_clock]
if {$rule eq "NULL"} {
  utl::error FLW 972 "the clock rule was not made"
}

global_route -start_incremental
foreach net $clocks {
  $net setNonDefaultRule $rule
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 973 "[llength $clocks] clock nets rerouted under the rule"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/xtalk_clock_drc.rpt -verbose 1 -or_seed 1
global_connect
check_placement -verbose
write_db $::env(XTALK_ODB)
