# placement of every cell before an ECO's edits
proc eco_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

proc eco_unchanged {before inst} {
  set name [$inst getName]
  return [expr {[dict exists $before $name] &&
    [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]}]
}

# Legalise, reroute and fill after the edits. Unchanged cells are locked, so
# legalisation moves only the new and resized ones, and only the nets of
# changed cells lose their wires.
proc eco_route {before odb} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [eco_unchanged $before $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched {}
  foreach inst [$block getInsts] {
    if {[eco_unchanged $before $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 930 "[dict size $touched] nets rerouted after the ECO"
  global_route -end_incremental

  detailed_route -output_drc $::env(REPORTS_DIR)/[file rootname [file tail $odb]]_drc.rpt -verbose 1 -or_seed 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_db $odb
}

# Register clock pins whose slew exceeds the sign-off's clock slew limit at
# the slow corner, which never reads below the typical one, go behind a new
# clock buffer of their own, placed at their centroid and fed from their
# leaf net. The far end of a long leaf is what breaks the limit, so the pins
# that are over are also the ones that sit together.
proc eco_clock_leaves {limit_ps master} {
  set over {}
  set moved {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit_ps} {
      dict lappend over [get_full_name [get_nets -of_objects $pin]] $pin
      lappend moved $pin
      utl::info FLW 940 "clock pin [get_full_name $pin] slew [format %.1f $slew] ps, over $limit_ps ps"
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  dict for {name pins} $over {
    set x 0
    set y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set n [llength $pins]
    set location [list [expr {$x / $n / double($dbu)}] [expr {$y / $n / double($dbu)}]]
    insert_buffer -buffer_cell $master -net [get_nets $name] -load_pins $pins \
      -location $location -buffer_name eco_clkbuf_$count -net_name eco_clknet_$count
    utl::info FLW 941 "$n pins of $name behind eco_clkbuf_$count at $location um"
    incr count
  }
  utl::info FLW 942 "$count clock leaves split"
  return $moved
}
