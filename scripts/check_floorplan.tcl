# Holds a floorplan, placed or routed database and the flow's settings to the
# floorplan targets. Every item prints PASS or FAIL, and the run exits 1 on
# any failure or on an error that stops a check.
#   CHECK_DB          database to read
#   CHECK_STAGE       floorplan (outline and rows), placed (scan chains) or
#                     routed (scan chains and signal wires)
#   CHECK_SETTINGS    flow variables as NAME=VALUE words
#   CHECK_REPORT      report file

set passed 0
set failed 0
set report [open $::env(CHECK_REPORT) w]

proc result {ok item detail} {
  global passed failed report
  if {$ok} {
    incr passed
    set line "PASS $item: $detail"
  } else {
    incr failed
    set line "FAIL $item: $detail"
  }
  puts $line
  puts $report $line
}

# A check that stops with an error counts as failed.
proc check {item body} {
  if {[catch {uplevel 1 $body} message]} {
    result 0 $item "check stopped: $message"
  }
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan placed routed}} {
  puts "FAIL stage: $stage, wanted floorplan, placed or routed"
  exit 1
}
set m7_rule_only 1
source [file join [file dirname [info script]] .. flow m7_reserve.tcl]

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# flow settings
set settings [dict create]
foreach word $::env(CHECK_SETTINGS) {
  set split [string first = $word]
  dict set settings [string range $word 0 [expr {$split - 1}]] [string range $word [expr {$split + 1}] end]
}
check settings {
  foreach {name wanted} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
    set value [expr {[dict exists $settings $name] ? [dict get $settings $name] : "unset"}]
    result [expr {$value eq $wanted}] "settings:$name" "$value, wanted $wanted"
  }
  set value [expr {[dict exists $settings MIN_CLK_ROUTING_LAYER] ? [dict get $settings MIN_CLK_ROUTING_LAYER] : "unset"}]
  set level [expr {$value eq "unset" ? 0 : [[$tech findLayer $value] getRoutingLevel]}]
  result [expr {$level >= 2 && $level <= 7}] "settings:MIN_CLK_ROUTING_LAYER" "$value, wanted M2 to M7"
}

# macro roles and their pin sides
set roles {
  vf_key_way0      fakeram7_128x64    {vf_match.*key_way0}        west
  vf_key_way1      fakeram7_128x64    {vf_match.*key_way1}        west
  vf_action        fakeram7_256x32    {vf_match.*action}          west
  flow_key_way0    fakeram_256x128    {flow_match.*key_way0}      east
  flow_key_way1    fakeram_256x128    {flow_match.*key_way1}      west
  flow_action_way0 fakeram7_256x32    {flow_match.*action_way0}   west
  flow_action_way1 fakeram7_256x32    {flow_match.*action_way1}   east
  rss_table        fakeram_256x128    {rss.*table}                east
  packets_low      fakeregfile_128x64 {counters.*packets_low}     east
  packets_high     fakeregfile_128x64 {counters.*packets_high}    west
  bytes_low        fakeregfile_128x64 {counters.*bytes_low}       east
  bytes_high       fakeregfile_128x64 {counters.*bytes_high}      west
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check macros:count {
  result [expr {[llength $macros] == [llength $roles] / 4}] macros:count "[llength $macros] macros"
}

# the signal pin edge of a placed macro, from its pin shapes
proc pin_side {inst} {
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "POWER" || [$iterm getSigType] eq "GROUND"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    if {$x < $centre} {
      incr west
    } else {
      incr east
    }
  }
  if {$west > 0 && $east == 0} {
    return west
  } elseif {$east > 0 && $west == 0} {
    return east
  }
  return "both ($west west, $east east)"
}

foreach {role master_name pattern side} $roles {
  check macros:$role {
    set found {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      error "$master_name $pattern matches [llength $found] instances"
    }
    set inst [lindex $found 0]
    set role_inst($role) $inst
    set role_side($role) $side
    set box [$inst getBBox]
    set status [$inst getPlacementStatus]
    result [expr {$status eq "FIRM" || $status eq "LOCKED" || $status eq "COVER"}] "macros:$role:fixed" $status
    set orientation [$inst getOrient]
    result [expr {$orientation eq "R0" || $orientation eq "MY"}] "macros:$role:orientation" \
      "$orientation, wanted R0 or MY so that pins stay on a vertical edge"
    set actual [pin_side $inst]
    result [expr {$actual eq $side}] "macros:$role:pin_side" "pins $actual, wanted $side"
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] \
      && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    result $inside "macros:$role:inside" "([um [$box xMin]], [um [$box yMin]]) to ([um [$box xMax]], [um [$box yMax]])"
    # pins on track: M4 stubs on 0.048-um tracks in y, their centres on M5 tracks in x
    set pin_x [expr {$side eq "west" ? [$box xMin] + 12 : [$box xMax] - 12}]
    set on_grid [expr {([$box yMin] % 48) == 0 && (($pin_x - 12) % 48) == 0}]
    result $on_grid "macros:$role:track" "origin ([um [$box xMin]], [um [$box yMin]])"
  }
}

# overlaps and the room in front of every pin edge
check macros:overlap {
  set overlaps {}
  foreach a $macros {
    foreach b $macros {
      if {[$a getName] >= [$b getName]} {
        continue
      }
      set box_a [$a getBBox]
      set box_b [$b getBBox]
      if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] \
          && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
        lappend overlaps "[$a getName] [$b getName]"
      }
    }
  }
  result [expr {[llength $overlaps] == 0}] macros:overlap "[llength $overlaps] overlapping pairs [join $overlaps {, }]"
}
set pin_room [expr {round(5.0 * $dbu)}]
foreach {role master_name pattern side} $roles {
  check keepout:$role {
    set box [$role_inst($role) getBBox]
    if {$side eq "west"} {
      set room [expr {[$box xMin] - [$core xMin]}]
    } else {
      set room [expr {[$core xMax] - [$box xMax]}]
    }
    set facing "core edge"
    foreach other $macros {
      if {$other eq $role_inst($role)} {
        continue
      }
      set other_box [$other getBBox]
      if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
        continue
      }
      if {$side eq "west" && [$other_box xMax] <= [$box xMin]} {
        set gap [expr {[$box xMin] - [$other_box xMax]}]
      } elseif {$side eq "east" && [$other_box xMin] >= [$box xMax]} {
        set gap [expr {[$other_box xMin] - [$box xMax]}]
      } else {
        continue
      }
      if {$gap < $room} {
        set room $gap
        set facing [$other getName]
      }
    }
    result [expr {$room >= $pin_room}] keepout:$role "[um $room] um in front of the $side pin edge, to $facing"
  }
}

# rows: none within the halo of a macro, and a tap in every row segment
check rows {
  set halo [expr {round(2.0 * $dbu)}]
  if {[dict exists $settings MACRO_ROWS_HALO_X]} {
    set halo [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
  }
  set close 0
  set untapped 0
  set rows [$block getRows]
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      lappend taps [$inst getBBox]
    }
  }
  foreach row $rows {
    set row_box [$row getBBox]
    foreach inst $macros {
      set box [$inst getBBox]
      if {[$row_box xMin] < [$box xMax] + $halo - 1 && [$box xMin] - $halo + 1 < [$row_box xMax] \
          && [$row_box yMin] < [$box yMax] && [$box yMin] < [$row_box yMax]} {
        incr close
      }
    }
  }
  result [expr {[llength $rows] > 0 && $close == 0}] rows:keepout "[llength $rows] row segments, $close within [um $halo] um of a macro"
  if {$stage eq "floorplan"} {
    set taps_by_row [dict create]
    foreach tap $taps {
      dict lappend taps_by_row [$tap yMin] [list [$tap xMin] [$tap xMax]]
    }
    foreach row $rows {
      set row_box [$row getBBox]
      set found 0
      if {[dict exists $taps_by_row [$row_box yMin]]} {
        foreach span [dict get $taps_by_row [$row_box yMin]] {
          if {[lindex $span 0] >= [$row_box xMin] && [lindex $span 1] <= [$row_box xMax]} {
            set found 1
            break
          }
        }
      }
      if {!$found} {
        incr untapped
      }
    }
    result [expr {$untapped == 0}] rows:taps "$untapped of [llength $rows] row segments without a tap cell"
  }
}

# outline and utilisation at the floorplan
if {$stage eq "floorplan"} {
  check outline {
    set width [expr {double([$core dx]) / $dbu}]
    set height [expr {double([$core dy]) / $dbu}]
    set aspect [expr {$width / $height}]
    result [expr {abs($aspect - 1.5) <= 0.02}] outline:aspect [format "%.3f x %.3f um, %.3f:1, wanted 1.5:1" $width $height $aspect]
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_WELLTAP"} {
        continue
      }
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
    set frozen [expr {abs($width - 179.280) < 0.001 && abs($height - 118.800) < 0.001}]
    result $frozen outline:frozen [format "core %.3f x %.3f um, fixed at 179.280 x 118.800 um" $width $height]
    result [expr {$utilization <= 55.0}] outline:utilization \
      [format "%.2f%% of cells and macros, at most 55" $utilization]
  }
}

# pins by side
set sides {
  s_axis_* west
  m_axis_* east
  clk south rst_n south scan_clk south test_mode south scan_en south scan_in* south scan_out* south
}
check pins {
  set wrong {}
  set unplaced {}
  set off_track {}
  set seen 0
  set south_low [$die xMax]
  set south_high [$die xMin]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
      continue
    }
    incr seen
    set wanted ""
    foreach {pattern side} $sides {
      if {[string match $pattern $name]} {
        set wanted $side
        break
      }
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0 || !([[lindex $pins 0] getPlacementStatus] in {PLACED FIRM LOCKED COVER})} {
      lappend unplaced $name
      continue
    }
    foreach box [[lindex $pins 0] getBoxes] {
      set layer [$box getTechLayer]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      } else {
        set side north
      }
      if {$side ne $wanted} {
        lappend wrong "$name $side"
      }
      if {$side eq "south"} {
        set south_low [expr {min($south_low, $x)}]
        set south_high [expr {max($south_high, $x)}]
      }
      set grid [$block findTrackGrid $layer]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
        set position $y
      } else {
        set tracks [$grid getGridX]
        set position $x
      }
      set level [$layer getRoutingLevel]
      if {[lsearch -exact -integer -sorted $tracks $position] < 0 || $level < 2 || $level > 7} {
        lappend off_track "$name [$layer getName] [um $position]"
      }
      if {[$layer getName] eq "M7" && [m7_reserved $x]} {
        lappend off_track "$name on a reserved M7 track"
      }
    }
  }
  result [expr {$seen > 0 && [llength $unplaced] == 0}] pins:placed "$seen ports, [llength $unplaced] unplaced [lrange $unplaced 0 4]"
  result [expr {[llength $wrong] == 0}] pins:sides "[llength $wrong] on the wrong edge [lrange $wrong 0 4]"
  result [expr {[llength $off_track] == 0}] pins:tracks "[llength $off_track] off a track or layer [lrange $off_track 0 4]"
  set third [expr {([$die xMax] - [$die xMin]) / 3}]
  result [expr {$south_low >= [$die xMin] + $third && $south_high <= [$die xMax] - $third}] pins:south_middle \
    "clock, reset and test pins from x = [um $south_low] to [um $south_high] um, middle third [um $third] to [um [expr {2 * $third}]]"
}

# shapes of a routed wire on the given layers, as {layer xMin yMin xMax yMax}
# The decoder is read directly because dbWirePathItr drops the RECT patches.
set wire_opcodes [dict create]
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE} {
  dict set wire_opcodes [set ::odb::dbWireDecoder_$name] $name
}
set wire_decoder [odb::dbWireDecoder]
proc wire_shapes {wire layers} {
  global wire_opcodes wire_decoder
  set decoder $wire_decoder
  $decoder begin $wire
  set shapes {}
  set start 1
  set ndr NULL
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    switch [dict get $wire_opcodes $opcode] {
      PATH - JUNCTION - SHORT - VWIRE {
        set start 1
        set ndr NULL
        set half [expr {[$layer getWidth] / 2}]
      }
      RULE {
        set rule [$decoder getRule]
        set ndr [$rule getNonDefaultRule]
        set half [expr {[$rule getWidth] / 2}]
      }
      POINT - POINT_EXT {
        if {$opcode == $::odb::dbWireDecoder_POINT} {
          lassign [$decoder getPoint] x y
          set ext $half
        } else {
          lassign [$decoder getPoint_ext] x y ext
          if {!$start && $x == $last_x && $y == $last_y} {
            set last_ext $ext
            continue
          }
        }
        if {!$start && [$layer getName] in $layers} {
          if {$x == $last_x} {
            set low [expr {min($y, $last_y) - ($y < $last_y ? $ext : $last_ext)}]
            set high [expr {max($y, $last_y) + ($y < $last_y ? $last_ext : $ext)}]
            lappend shapes [list [$layer getName] [expr {$x - $half}] $low [expr {$x + $half}] $high]
          } else {
            set low [expr {min($x, $last_x) - ($x < $last_x ? $ext : $last_ext)}]
            set high [expr {max($x, $last_x) + ($x < $last_x ? $last_ext : $ext)}]
            lappend shapes [list [$layer getName] $low [expr {$y - $half}] $high [expr {$y + $half}]]
          }
        }
        set start 0
        set last_x $x
        set last_y $y
        set last_ext $ext
      }
      VIA - TECH_VIA {
        set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        foreach box [$via getBoxes] {
          set box_layer [$box getTechLayer]
          if {[$box_layer getName] in $layers} {
            lappend shapes [list [$box_layer getName] [expr {$last_x + [$box xMin]}] [expr {$last_y + [$box yMin]}] \
              [expr {$last_x + [$box xMax]}] [expr {$last_y + [$box yMax]}]]
          }
        }
        set half [expr {[$layer getWidth] / 2}]
        if {$ndr ne "NULL" && [set rule [$ndr getLayerRule $layer]] ne "NULL"} {
          set half [expr {[$rule getWidth] / 2}]
        }
        set last_ext $half
      }
      RECT {
        # getRect has no Tcl form for its output arguments, so the offsets from
        # the last point are read from the four data words at the opcode.
        if {[$layer getName] in $layers} {
          set id [$decoder getJunctionId]
          lassign [lmap k {0 1 2 3} {$wire getData [expr {$id + $k}]}] x1 y1 x2 y2
          lappend shapes [list [$layer getName] [expr {$last_x + min($x1, $x2)}] [expr {$last_y + min($y1, $y2)}] \
            [expr {$last_x + max($x1, $x2)}] [expr {$last_y + max($y1, $y2)}]]
        }
      }
    }
  }
  return $shapes
}

# M7 to M9 shapes of every routed wire as {net supply layer xMin yMin xMax yMax},
# decoded once for the layer and M7 checks
proc routed_shapes {} {
  global block routed
  if {![info exists routed]} {
    set found {}
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        continue
      }
      set supply [expr {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"}]
      foreach shape [wire_shapes $wire {M7 M8 M9}] {
        lappend found [list [$net getName] $supply {*}$shape]
      }
    }
    set routed $found
  }
  return $routed
}

# routing layers: signals M2 to M7, M8 and M9 carry supply only
check layers {
  set m8 [$tech findLayer M8]
  set m9 [$tech findLayer M9]
  set signal_top 0
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"}]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {!$supply && ![$box isVia] && [$box getTechLayer] in [list $m8 $m9]} {
          incr signal_top
        }
      }
    }
  }
  foreach shape [routed_shapes] {
    lassign $shape name supply layer
    if {!$supply && $layer in {M8 M9}} {
      incr signal_top
    }
  }
  result [expr {$signal_top == 0}] layers:signal "$signal_top signal shapes on M8 or M9"
  foreach net_name {VDD VSS} {
    set top 0
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [$box getTechLayer] eq $m9} {
            incr top
          }
        }
      }
    }
    result [expr {$top > 0}] layers:$net_name "$top M9 straps"
  }
}

# reserved M7 tracks: an obstruction on each, and no metal of the block on
# the track or within the wire spacing of it
check m7 {
  set m7 [$tech findLayer M7]
  set half [expr {[$m7 getWidth] / 2}]
  set spacing [$m7 getSpacing]
  set reserved [m7_reserved_tracks]
  set obstructed [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      dict set obstructed [expr {([$box xMin] + [$box xMax]) / 2}] 1
    }
  }
  set missing 0
  foreach x $reserved {
    if {![dict exists $obstructed $x]} {
      incr missing
    }
  }
  result [expr {[llength $reserved] > 0 && $missing == 0}] m7:obstructions "$missing of [llength $reserved] reserved tracks without an obstruction"
  set shapes {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] via_x via_y
          foreach via_box [$via getBoxes] {
            if {[$via_box getTechLayer] eq $m7} {
              lappend shapes [list [$net getName] [expr {$via_x + [$via_box xMin]}] [expr {$via_x + [$via_box xMax]}]]
            }
          }
        } elseif {[$box getTechLayer] eq $m7} {
          lappend shapes [list [$net getName] [$box xMin] [$box xMax]]
        }
      }
    }
  }
  foreach shape [routed_shapes] {
    lassign $shape name supply layer low bottom high top
    if {$layer eq "M7"} {
      lappend shapes [list $name $low $high]
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $m7} {
          lappend shapes [list [$bterm getName] [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set hits {}
  set period [expr {3 * ([lindex [m7_tracks] 1] - [lindex [m7_tracks] 0])}]
  set first [lindex $reserved 0]
  foreach shape $shapes {
    lassign $shape name low high
    set k [expr {int(floor(double($low - $first) / $period))}]
    foreach track [list [expr {$first + $k * $period}] [expr {$first + ($k + 1) * $period}]] {
      if {$low < $track + $half + $spacing && $high > $track - $half - $spacing} {
        lappend hits "$name [um $low]-[um $high]"
      }
    }
  }
  result [expr {[llength $hits] == 0}] m7:free "[llength $shapes] M7 shapes of the block, [llength $hits] on or beside a reserved track [lrange $hits 0 3]"
}

# routed signal wires: one on every net with two or more pins
if {$stage eq "routed"} {
  check wires {
    set connected 0
    set unrouted {}
    foreach net [$block getNets] {
      if {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
        continue
      }
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
      }
      incr connected
      if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
      }
    }
    set layers [dict create M7 0 M8 0 M9 0]
    foreach shape [routed_shapes] {
      lassign $shape name supply layer
      if {!$supply} {
        dict incr layers $layer
      }
    }
    result [expr {$connected > 0 && [llength $unrouted] == 0}] wires:routed \
      "[expr {$connected - [llength $unrouted]}] of $connected signal nets with two or more pins routed,\
      [dict get $layers M7] M7 shapes and [expr {[dict get $layers M8] + [dict get $layers M9]}] M8 or M9 shapes\
      in their wires [lrange $unrouted 0 4]"
  }
}

# scan chains: scan_in[k] through scan flops to scan_out[k], balanced
if {$stage in {placed routed}} {
  # A flop's output net also feeds functional and hold buffers, so the search
  # goes breadth first through every buffer, inverter and AND gate and stops
  # at the first level that reaches a scan input or a scan-out port.
  proc next_stages {net} {
    set level [list $net]
    set seen [dict create $net 1]
    set visited 0
    while {[llength $level] > 0 && $visited < 5000} {
      set found {}
      set next_level {}
      foreach net $level {
        incr visited
        foreach port [$net getBTerms] {
          if {[string match scan_out* [$port getName]]} {
            lappend found [list port [$port getName]]
          }
        }
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
          } elseif {[regexp {^(BUF|INV|AND2|HB)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
              set out_net [$out getNet]
              if {[$out isOutputSignal] && $out_net ne "NULL" && ![dict exists $seen $out_net]} {
                dict set seen $out_net 1
                lappend next_level $out_net
              }
            }
          }
        }
      }
      if {[llength $found] > 0} {
        return $found
      }
      set level $next_level
    }
    return {}
  }

  check scan {
    set scan_flops 0
    foreach inst [$block getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
      }
    }
    set lengths {}
    set broken {}
    set on_chain [dict create]
    set index 0
    while {[set bterm [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
      set net [$bterm getNet]
      set length 0
      set end ""
      set last "the port"
      set hops 0
      while {$net ne "NULL" && $hops < 20000} {
        incr hops
        set steps [next_stages $net]
        if {[llength $steps] > 1} {
          set names [lmap step $steps {expr {[lindex $step 0] eq "port" ? [lindex $step 1] : [[lindex $step 1] getName]}}]
          set end "a fork to [join [lrange $names 0 2] {, }]"
        }
        if {[llength $steps] != 1} {
          break
        }
        lassign [lindex $steps 0] kind next
        if {$kind eq "port"} {
          set end $next
          break
        }
        if {[dict exists $on_chain $next]} {
          set end "a loop back to [$next getName]"
          break
        }
        dict set on_chain $next 1
        incr length
        set last [$next getName]
        set net [[$next findITerm QN] getNet]
      }
      if {$end ne "scan_out\[$index\]"} {
        lappend broken "scan_in\[$index\] ends at [expr {$end eq {} ? {no port} : $end}] after $length flops, past $last"
      }
      lappend lengths $length
      incr index
    }
    set chained [dict size $on_chain]
    result [expr {$index == 8 && [llength $broken] == 0}] scan:chains "$index chains [lrange $broken 0 2]"
    set spread [expr {[llength $lengths] > 0 ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
    result [expr {$spread >= 0 && $spread <= 1}] scan:balance "lengths $lengths"
    result [expr {$chained == $scan_flops && $scan_flops > 0}] scan:flops "$chained of $scan_flops scan flops on a chain"
  }
}

set summary "$passed passed, $failed failed"
puts $report $summary
close $report
puts "FLOORPLAN CHECK ($stage): $summary"
puts $summary
exit [expr {$failed == 0 && $passed > 0 ? 0 : 1}]
