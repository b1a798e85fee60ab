# Grid via mend on a routed database: every cut that the power grid draws
# between a riser and a strap keeps the enclosure that the kit's rules ask of
# the riser's metal on two opposite sides.
#
# The M7 risers are one wire wide, as wide as a V7 cut, so a V7 cut is
# enclosed along the riser only, and needs 11 nm of M7 beyond it at both
# ends (V7.M7.EN.1). The grid ends the VSS risers 9 nm above the top cut of
# the via array that joins them to the top M8 strap, which the core edge
# cuts short. This stage finds each grid via whose cut rows lie closer than
# that to the end of the wire that they stand on, and puts in its place a
# via of the same rule, cut size and pitch without those rows, so that the
# other rows keep their places. Nothing else of the database changes.
#
# GRID_INPUT_ODB  routed database
# GRID_ODB        database written with the vias mended
#
# It stops, writing nothing, where a via would lose every row or rows in its
# middle, or where a cut stands on no wire of its net.

read_db $::env(GRID_INPUT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# cut layer, the metal below it whose enclosure is mended, the enclosure in um
set grid_rules {
  V7 M7 0.011
}

proc grid_um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# the extent along y of the wires of one net on one layer that hold a cut:
# boxes of the net on that layer that span the cut in x, joined while they
# overlap or abut in y
proc grid_extent {boxes cut} {
  lassign $cut cx1 cy1 cx2 cy2
  set lo ""
  set hi ""
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x1 <= $cx1 && $x2 >= $cx2 && $y1 <= $cy1 && $y2 >= $cy2} {
      set lo $y1
      set hi $y2
      break
    }
  }
  if {$lo eq ""} {
    return {}
  }
  set grown 1
  while {$grown} {
    set grown 0
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x1 > $cx1 || $x2 < $cx2} {
        continue
      }
      if {$y1 < $lo && $y2 >= $lo} {
        set lo $y1
        set grown 1
      }
      if {$y2 > $hi && $y1 <= $hi} {
        set hi $y2
        set grown 1
      }
    }
  }
  return [list $lo $hi]
}

set mended 0
set rows_dropped 0
set measured 0
set new_vias [dict create]
set replacements {}
foreach {cut_name metal_name enclosure_um} $grid_rules {
  set cut_layer [$tech findLayer $cut_name]
  set metal_layer [$tech findLayer $metal_name]
  set enclosure [expr {round($enclosure_um * $dbu)}]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    # the net's wires on the layer
    set boxes {}
    set vias {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          if {[$sbox getTechLayer] eq $metal_layer} {
            lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          }
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          continue
        }
        set params [$via getViaParams]
        if {[$params getCutLayer] ne $cut_layer} {
          continue
        }
        lappend vias [list $swire $sbox $via]
      }
    }
    foreach entry $vias {
      lassign $entry swire sbox via
      set params [$via getViaParams]
      if {[$params getBottomLayer] ne $metal_layer} {
        error "grid vias: [$via getName] has $metal_name above its cut, which this stage does not mend"
      }
      lassign [$sbox getViaXY] vx vy
      set rows [$params getNumCutRows]
      set cols [$params getNumCutCols]
      set cut_h [$params getYCutSize]
      set pitch [expr {$cut_h + [$params getYCutSpacing]}]
      # cut rows from the via's own boxes, bottom to top
      set row_ys {}
      set cut_boxes {}
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $cut_layer} {
          lappend cut_boxes [list [expr {[$box xMin] + $vx}] [expr {[$box yMin] + $vy}] \
            [expr {[$box xMax] + $vx}] [expr {[$box yMax] + $vy}]]
          lappend row_ys [expr {[$box yMin] + $vy}]
        }
      }
      set row_ys [lsort -integer -unique $row_ys]
      if {[llength $row_ys] != $rows || [llength $cut_boxes] != $rows * $cols} {
        error "grid vias: [$via getName] at ([grid_um $vx], [grid_um $vy]) has [llength $cut_boxes] cuts in [llength $row_ys] rows, not $rows by $cols"
      }
      # a row misses when any of its cuts has less than the enclosure of the
      # wire on both pairs of sides
      set missed_rows {}
      foreach cut $cut_boxes {
        incr measured
        lassign $cut cx1 cy1 cx2 cy2
        set extent [grid_extent $boxes $cut]
        if {$extent eq ""} {
          error "grid vias: the cut at ([grid_um $cx1], [grid_um $cy1]) of [$via getName] stands on no $metal_name wire of [$net getName]"
        }
        lassign $extent lo hi
        set along [expr {min($cy1 - $lo, $hi - $cy2)}]
        # across the wire: the widest wire box that holds the cut
        set across -1
        foreach box $boxes {
          lassign $box x1 y1 x2 y2
          if {$x1 <= $cx1 && $x2 >= $cx2 && $y1 <= $cy1 && $y2 >= $cy2} {
            set across [expr {max($across, min($cx1 - $x1, $x2 - $cx2))}]
          }
        }
        if {$along < $enclosure && $across < $enclosure} {
          lappend missed_rows [lsearch -exact $row_ys $cy1]
        }
      }
      set missed_rows [lsort -integer -unique $missed_rows]
      if {[llength $missed_rows] == 0} {
        continue
      }
      # keep the rows between the missed ones at either end
      set first 0
      set last [expr {$rows - 1}]
      while {$first <= $last && $first in $missed_rows} {
        incr first
      }
      while {$last >= $first && $last in $missed_rows} {
        incr last -1
      }
      set kept [expr {$last - $first + 1}]
      if {$kept <= 0} {
        error "grid vias: [$via getName] at ([grid_um $vx], [grid_um $vy]) would lose every row"
      }
      foreach row $missed_rows {
        if {$row >= $first && $row <= $last} {
          error "grid vias: [$via getName] at ([grid_um $vx], [grid_um $vy]) misses in row $row, inside the array"
        }
      }
      # The array is centred on the via's origin, so the kept rows are
      # centred at the mean of their first and last row.
      set shift [expr {(($first + $last) - ($rows - 1)) * $pitch / 2}]
      if {(($first + $last) - ($rows - 1)) * $pitch % 2 != 0} {
        error "grid vias: [$via getName] would move off the database grid"
      }
      set key "[$via getName]/$first/$last"
      if {![dict exists $new_vias $key]} {
        set name "[$via getName]_rows_${first}_$last"
        if {[$block findVia $name] ne "NULL"} {
          error "grid vias: a via $name is already in the database"
        }
        set new_params [$via getViaParams]
        $new_params setNumCutRows $kept
        set new_via [odb::dbVia_create $block $name]
        $new_via setViaGenerateRule [$via getViaGenerateRule]
        $new_via setViaParams $new_params
        dict set new_vias $key $new_via
      }
      lappend replacements [list $swire $sbox [dict get $new_vias $key] $vx [expr {$vy + $shift}] \
        [expr {$rows - $kept}] [$net getName] [$via getName]]
    }
  }
}

foreach replacement $replacements {
  lassign $replacement swire sbox new_via x y dropped net old_name
  set type [$sbox getWireShapeType]
  odb::dbSBox_create $swire $new_via $x $y $type
  odb::dbSBox_destroy $sbox
  incr mended
  incr rows_dropped $dropped
  if {$mended <= 5} {
    puts "grid vias: $net $old_name at ([grid_um $x], [grid_um [expr {$y}]]): [$new_via getName], $dropped row(s) dropped"
  }
}
puts "grid vias: $measured grid cuts measured, $mended vias mended, $rows_dropped cut rows dropped, [dict size $new_vias] new via definitions"
write_db $::env(GRID_ODB)
