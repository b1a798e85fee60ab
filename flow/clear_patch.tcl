# Release 1.1 on release 1.0's final database: READ_COUNTER bit 9 clears the
# counter that it reads. The gates below are the change of the patched RTL
# in u_counters, written by hand against the release's netlist, which has no
# names for its gates. Equivalence with the resynthesised RTL is left to
# sign-off. Only new cells move, and only the nets whose pins changed are
# routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_common.tcl]
read_db $::env(CLEAR_INPUT_ODB)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set touched [dict create]
set created {}

proc inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 950 "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 951 "[$inst getName]/$pin has no net"
  }
  return $net
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# a new cell, with its pins joined as "PIN net ..."
proc add_cell {master name args} {
  global created
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    utl::error FLW 952 "could not create $name of $master"
  }
  foreach {pin net} $args {
    connect $cell $pin $net
  }
  lappend created $cell
  return $cell
}

proc add_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# move a pin to a net; both nets are routed again
proc connect {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] $net
}

# output of a flop, QN (the scan flops have no Q)
proc flop_qn {name} {
  return [pin_net [inst $name] QN]
}

# names as the resynthesised RTL gives them
set renames {
  {u_counters.count_6$_SDFF_PP0_} {u_counters.update_6$_SDFF_PP0_}
  {u_counters.use_bypass_6$_DFF_P_} {u_counters.use_bypass_packets_6$_DFF_P_}
  {u_counters.operand_2\[9\]$_SDFF_PP0_} {u_counters.operand_2\[9\]$_DFF_P_}
}
foreach {old new} $renames {
  if {![[inst $old] rename $new]} {
    utl::error FLW 953 "could not rename $old"
  }
}

set before [eco_cells]
remove_fillers
global_route -start_incremental

# edge 1: a READ_COUNTER takes descriptor bit 9 into operand_2[9], a LOOKUP
# its length bit. The release's gate gave length & ~read.
set operand_flop [inst {u_counters.operand_2\[9\]$_DFF_P_}]
set old_gate [driver_inst [pin_net $operand_flop D]]
if {[[$old_gate getMaster] getName] ne "NOR2x1_ASAP7_75t_R" ||
    [[pin_net $old_gate A] getName] ne [[flop_qn {u_ingress.data_1\[201\]$_DFF_P_}] getName]} {
  utl::error FLW 954 "operand_2\[9\] is not fed by the release's gate"
}
set read_1 [pin_net $old_gate B]
set read_1_n [add_net eco_clear_read_1_n]
add_cell INVx1_ASAP7_75t_R eco_clear_read_1_inv A $read_1 Y $read_1_n
add_cell AOI22x1_ASAP7_75t_R eco_clear_operand_select \
  A1 $read_1 A2 [flop_qn {u_ingress.data_1\[9\]$_DFF_P_}] \
  B1 $read_1_n B2 [pin_net $old_gate A] \
  Y [pin_net $operand_flop D]
dict set touched [[pin_net $old_gate Y] getName] [pin_net $old_gate Y]
foreach iterm [$old_gate getITerms] {
  if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
    dict set touched [[$iterm getNet] getName] [$iterm getNet]
  }
}
odb::dbInst_destroy $old_gate

# stage 5: clear = read_5 & operand_5[9]; update = count | clear
set read_5_n [flop_qn {u_counters.read_5$_SDFF_PP0_}]
set clear_n [flop_qn {u_counters.operand_5\[9\]$_DFF_P_}]
set bytes_n [flop_qn {u_counters.operand_5\[8\]$_DFF_P_}]
set clear [add_net eco_clear_clear_5]
add_cell NOR2x1_ASAP7_75t_R eco_clear_clear A $read_5_n B $clear_n Y $clear

# The release's gate gives ~reset & count to count_6, now update_6, and to
# the write enables of both halves, so an update in place of its count makes
# a clear write like a hit.
set update_flop [inst {u_counters.update_6$_SDFF_PP0_}]
set update_gate [driver_inst [pin_net $update_flop D]]
set count [pin_net $update_gate B]
set update [add_net eco_clear_update_5]
add_cell OR2x2_ASAP7_75t_R eco_clear_update A $count B $clear Y $update
connect $update_gate B $update

# edge 6: which counter the clear zeroes
set clear_packets_d [add_net eco_clear_clear_packets_5]
set clear_bytes_d [add_net eco_clear_clear_bytes_5]
add_cell AND2x2_ASAP7_75t_R eco_clear_packets A $clear B $bytes_n Y $clear_packets_d
add_cell NOR3x1_ASAP7_75t_R eco_clear_bytes A $read_5_n B $clear_n C $bytes_n Y $clear_bytes_d

set bypass_flop [inst {u_counters.use_bypass_packets_6$_DFF_P_}]
set clock [pin_net $update_flop CLK]
set shift [pin_net $update_flop SE]
set clear_packets_n [add_net eco_clear_clear_packets_6_n]
set clear_bytes_n [add_net eco_clear_clear_bytes_6_n]
add_cell SDFHx1_ASAP7_75t_L {u_counters.clear_packets_6$_DFF_P_} \
  CLK $clock D $clear_packets_d SE $shift QN $clear_packets_n
add_cell SDFHx1_ASAP7_75t_L {u_counters.clear_bytes_6$_DFF_P_} \
  CLK $clock D $clear_bytes_d SE $shift QN $clear_bytes_n

# the bypass selects split by counter, each off after a clear of its counter
set repeat [pin_net $bypass_flop D]
set bypass_packets_d [add_net eco_clear_use_bypass_packets_5]
set bypass_bytes_d [add_net eco_clear_use_bypass_bytes_5]
add_cell AND2x2_ASAP7_75t_R eco_clear_bypass_packets A $repeat B $clear_packets_n Y $bypass_packets_d
add_cell AND2x2_ASAP7_75t_R eco_clear_bypass_bytes A $repeat B $clear_bytes_n Y $bypass_bytes_d
connect $bypass_flop D $bypass_packets_d
set bypass_bytes_n [add_net eco_clear_use_bypass_bytes_6_n]
add_cell SDFHx1_ASAP7_75t_L {u_counters.use_bypass_bytes_6$_DFF_P_} \
  CLK [pin_net $bypass_flop CLK] D $bypass_bytes_d SE [pin_net $bypass_flop SE] QN $bypass_bytes_n

# The release's select fans out through buffers and inverters to the
# operand gates, which take it with bit i of packets_7 or bytes_7 or of a
# counter array. Gates whose other inputs come from bytes_7 or a byte array
# move to the new select, at the polarity that they had.
proc bypass_leaves {net inverted} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set cell [$iterm getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend leaves {*}[bypass_leaves [pin_net $cell Y] $inverted]
    } elseif {[regexp {^INV} $master]} {
      lappend leaves {*}[bypass_leaves [pin_net $cell Y] [expr {!$inverted}]]
    } else {
      lappend leaves [list $iterm $inverted]
    }
  }
  return $leaves
}

# the register or macro behind a net, through buffers and inverters
proc source_register {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set cell [driver_inst $net]
    if {$cell eq "NULL"} {
      return ""
    }
    if {[[$cell getMaster] isSequential] || [[$cell getMaster] isBlock]} {
      return [$cell getName]
    }
    if {![regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} {
      return ""
    }
    set net [pin_net $cell A]
  }
  return ""
}

set bypass_bytes [add_net eco_clear_use_bypass_bytes_6]
add_cell INVx2_ASAP7_75t_R eco_clear_bypass_bytes_inv A $bypass_bytes_n Y $bypass_bytes
set moved_bytes 0
set kept_packets 0
foreach leaf [bypass_leaves [pin_net $bypass_flop QN] 0] {
  lassign $leaf iterm inverted
  set cell [$iterm getInst]
  if {[[$cell getMaster] isSequential]} {
    # the scan chain's next flop
    continue
  }
  set word ""
  foreach other [$cell getITerms] {
    if {$other eq $iterm || ![$other isInputSignal] || [$other getNet] eq "NULL"} {
      continue
    }
    if {[regexp {^u_counters\.(?:u_)?(packets|bytes)_} [source_register [$other getNet]] -> found]} {
      if {$word ne "" && $found ne $word} {
        utl::error FLW 968 "bypass select load [$cell getName] takes both counters"
      }
      set word $found
    }
  }
  if {$word eq ""} {
    utl::error FLW 955 "bypass select load [$cell getName]/[[$iterm getMTerm] getName] not understood"
  }
  if {$word eq "bytes"} {
    connect $cell [[$iterm getMTerm] getName] [expr {$inverted ? $bypass_bytes : $bypass_bytes_n}]
    incr moved_bytes
  } else {
    incr kept_packets
  }
}
utl::info FLW 956 "bypass select: $moved_bytes byte gates moved, $kept_packets packet gates kept"
if {$moved_bytes != 64 || $kept_packets != 64} {
  utl::error FLW 957 "expected 64 gates of each counter on the bypass select"
}

# buffers left with nothing to drive
set removed 1
while {$removed} {
  set removed 0
  foreach cell [$block getInsts] {
    if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
      continue
    }
    set out [[$cell findITerm Y] getNet]
    if {$out eq "NULL" || ![dict exists $touched [$out getName]]} {
      continue
    }
    if {[llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
      dict set touched [[pin_net $cell A] getName] [pin_net $cell A]
      dict unset touched [$out getName]
      utl::info FLW 958 "removed [$cell getName], which drove nothing"
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $out
      set removed 1
    }
  }
}

# edge 7: a clear writes its counter as zero. One gate sits ahead of the
# write data pins of each data net, which most bits share between halves.
set masks 0
foreach word {packets bytes} mask [list $clear_packets_n $clear_bytes_n] {
  for {set bit 0} {$bit < 64} {incr bit} {
    set pins [dict create]
    foreach half {low high} {
      set macro [inst u_counters.u_${word}_${half}.u_macro]
      dict lappend pins [pin_net $macro "wdata_in\[$bit\]"] $macro
    }
    set copy 0
    dict for {data macros} $pins {
      set masked [add_net eco_clear_${word}_write_${bit}_$copy]
      add_cell AND2x2_ASAP7_75t_L eco_clear_${word}_mask_${bit}_$copy A $data B $mask Y $masked
      foreach macro $macros {
        connect $macro "wdata_in\[$bit\]" $masked
      }
      incr copy
      incr masks
    }
  }
}
utl::info FLW 959 "$masks write data gates"

# Scan: each new flop joins a chain of the shortest length, after the
# flop of that chain nearest to it, so the chains stay within one flop.
# Chains are walked from scan_out back to scan_in as the scan check does.
proc chains {} {
  set block [ord::get_db_block]
  set result {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set flops {}
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    while {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getIoType] ne "INPUT"} {
      set cell [driver_inst $net]
      if {$cell eq "NULL"} {
        utl::error FLW 960 "chain $chain: [$net getName] has no driver"
      }
      set master [[$cell getMaster] getName]
      if {[string match SDF* $master]} {
        set flops [linsert $flops 0 $cell]
        set net [pin_net $cell SI]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set net [pin_net $cell A]
      } else {
        # the test_mode gate ahead of scan_out
        set net ""
        foreach iterm [$cell getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [source_register [$iterm getNet]] ne ""} {
            set net [$iterm getNet]
          }
        }
        if {$net eq ""} {
          utl::error FLW 961 "chain $chain: no register behind [$cell getName]"
        }
      }
    }
    lappend result $flops
  }
  return $result
}

# Each new cell goes to the centre of the placed pins on its nets, nets of
# more than 20 pins (the clear masks, the byte bypass select) aside unless
# it has no other. Cells whose neighbours are all new wait for a later pass.
proc centre {cell {limit 20}} {
  set xs {}
  set ys {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $limit} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {SE SI}} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $cell || [$inst getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$other getAvgXY] ok x y
      if {$ok} {
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return [expr {$limit < 1000 ? [centre $cell 1000000] : {}}]
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set new_flops {}
foreach cell $created {
  if {[[$cell getMaster] isSequential]} {
    lappend new_flops $cell
  }
}
set waiting $created
while {[llength $waiting] > 0} {
  set places {}
  foreach cell $waiting {
    dict set places $cell [centre $cell]
  }
  set next {}
  dict for {cell place} $places {
    if {$place eq ""} {
      lappend next $cell
    } else {
      $cell setLocation {*}$place
      $cell setPlacementStatus PLACED
    }
  }
  if {[llength $next] == [llength $waiting]} {
    utl::error FLW 962 "[llength $next] new cells have no placed neighbour"
  }
  set waiting $next
}

foreach flop $new_flops {
  set all [chains]
  set lengths [lmap chain $all {llength $chain}]
  set shortest [tcl::mathfunc::min {*}$lengths]
  lassign [$flop getLocation] fx fy
  set best ""
  set best_distance 0
  for {set chain 0} {$chain < 8} {incr chain} {
    if {[lindex $lengths $chain] != $shortest} {
      continue
    }
    set members [lindex $all $chain]
    for {set i 0} {$i < [llength $members] - 1} {incr i} {
      lassign [[lindex $members $i] getLocation] x y
      set distance [expr {abs($x - $fx) + abs($y - $fy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $chain [lindex $members [expr {$i + 1}]]]
        set best_distance $distance
      }
    }
  }
  lassign $best chain next
  set scan_in [pin_net $next SI]
  connect $flop SI $scan_in
  connect $next SI [pin_net $flop QN]
  utl::info FLW 963 "[$flop getName] joins chain $chain ahead of [$next getName], [format %.1f [expr {$best_distance / double($dbu)}]] um away"
}
set lengths [lmap chain [chains] {llength $chain}]
utl::info FLW 964 "chain lengths $lengths"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  utl::error FLW 965 "chains differ by more than one flop"
}

# slew, capacitance and fanout of the new nets, from placement estimates
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] final_rc.tcl]
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(CLEAR_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
repair_design -verbose

utl::info FLW 966 "[llength $created] cells added, [dict size $touched] nets with changed pins"

# Legalise with every unchanged cell locked, then reroute each net whose pins
# changed or moved. Nets that only lost a pin are routed again too, so that
# no wire is left on a pin of another net.
set locked {}
foreach cell [$block getInsts] {
  if {[$cell getPlacementStatus] eq "PLACED" && [eco_unchanged $before $cell]} {
    $cell setPlacementStatus LOCKED
    lappend locked $cell
  }
}
detailed_placement
foreach cell $locked {
  $cell setPlacementStatus PLACED
}
foreach cell [$block getInsts] {
  if {[eco_unchanged $before $cell]} {
    continue
  }
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set rerouted 0
dict for {name net} $touched {
  if {[$block findNet $name] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 967 "$rerouted nets rerouted after the functional ECO"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/clear_patch_drc.rpt -verbose 1 -or_seed 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(CLEAR_ODB)
