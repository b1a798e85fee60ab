# A routed database spoilt in four ways that the floorplan check must catch:
# a segment of scan_in[0]'s wire on a reserved M7 track, an M6 to M7 via of
# scan_in[2]'s wire on another, a segment of scan_in[1]'s wire on M8, and the
# scan input of one flop cut from its chain.
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set m7_rule_only 1
source [file join [file dirname [info script]] .. .. flow m7_reserve.tcl]

proc add_segment {net_name layer_name x1 y1 x2 y2} {
  set net [[ord::get_db_block] findNet $net_name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "$net_name has no routed wire"
  }
  set encoder [odb::dbWireEncoder]
  $encoder append $wire
  $encoder newPath [[ord::get_db_tech] findLayer $layer_name] ROUTED
  $encoder addPoint $x1 $y1
  $encoder addPoint $x2 $y2
  $encoder end
  puts "spoilt: $net_name $layer_name ($x1 $y1) to ($x2 $y2)"
}

set reserved [m7_reserved_tracks]
set x [lindex $reserved [expr {[llength $reserved] / 2}]]
set y [expr {[$die yMin] + 20 * $dbu}]
add_segment {scan_in[0]} M7 $x $y $x [expr {$y + 2 * $dbu}]

set via_x [lindex $reserved [expr {[llength $reserved] / 2 + 10}]]
set encoder [odb::dbWireEncoder]
$encoder append [[$block findNet {scan_in[2]}] getWire]
$encoder newPath [$tech findLayer M6] ROUTED
$encoder addPoint $via_x $y
$encoder addTechVia [$tech findVia VIA67]
$encoder end
puts "spoilt: scan_in\[2\] VIA67 at ($via_x $y)"

set m8_y [lindex [[$block findTrackGrid [$tech findLayer M8]] getGridY] 100]
set m8_x [expr {[$die xMin] + 40 * $dbu}]
add_segment {scan_in[1]} M8 $m8_x $m8_y [expr {$m8_x + 2 * $dbu}] $m8_y

foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    puts "spoilt: [$inst getName] SI disconnected"
    break
  }
}

write_db $::env(BAD_DB)
