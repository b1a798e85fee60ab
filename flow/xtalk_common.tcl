# Procedures that the crosstalk-bound ECO's timing rounds and trials share.

# The crosstalk bound's parasitics at both corners: the late SPEF holds the
# bus coupling grounded at 2 and the block's own coupling doubled, read at
# a factor of 1; the early one is read at a factor of 0, which drops every
# coupling capacitance. OpenSTA keeps the factor as a bool, so 2 would read
# as 1.
proc xtalk_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner -max -coupling_reduction_factor 1 $::env(XTALK_SPEF_LATE)
    read_spef -corner $corner -min -coupling_reduction_factor 0 $::env(XTALK_SPEF_EARLY)
  }
}

# Setup's worst slack, total and failing endpoints, logged; returns the
# cells on the failing paths. The path objects are read before anything
# else searches again, since a new search frees them.
proc xtalk_setup_cells {label} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set names {}
  foreach end $ends {
    foreach point [get_property $end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne ""} {
        lappend names [get_full_name $cell]
      }
    }
  }
  utl::info FLW 985 [format "%s: setup WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $label \
    $worst $total [llength $ends]]
  return [lsort -unique $names]
}

# Each combinational cell of the given ones in R or L swapped to its SLVT
# twin, which has the same footprint, so no cell moves and no wire changes.
# Registers and clock gates keep their cells. Returns the count.
proc xtalk_slvt_swap {names} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isBlock]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} {
      continue
    }
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base vt]} {
      continue
    }
    if {[$db findMaster ${base}_ASAP7_75t_SL] eq "NULL"} {
      continue
    }
    replace_cell $name ${base}_ASAP7_75t_SL
    incr count
  }
  return $count
}

# Release 1.0's eco_route (flow/eco_common.tcl), with two additions for a
# pin that loses its last access point while the router works around it
# (DRT-1231, seen in run 016 on a scan enable pin that the ECO never
# touched): the nets of the instances named in XTALK_ACCESS_INSTS lose
# their wires as well before routing, and a DRT-1231 during routing takes
# the nets of the named pin's instance the same way and routes again, at
# most three times.
proc xtalk_route {before odb} {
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
    if {![eco_unchanged $before $inst]} {
      dict set touched [$inst getName] $inst
    }
  }
  foreach name [split [string trim $::env(XTALK_ACCESS_INSTS)]] {
    if {$name eq ""} {
      continue
    }
    set inst [xtalk_find_inst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 995 "instance $name of XTALK_ACCESS_INSTS is not in the design"
    }
    dict set touched $name $inst
  }
  set count [xtalk_unroute [dict values $touched]]
  utl::info FLW 930 "$count nets rerouted after the ECO"
  global_route -end_incremental

  set drc $::env(REPORTS_DIR)/[file rootname [file tail $odb]]_drc.rpt
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $drc -verbose 1 -or_seed 1} message]} {
      break
    }
    # the error returns only its id, so the pin is read from the session's
    # log, where the router printed it
    set pin ""
    set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
    if {$message eq "DRT-1231" && [file readable $log]} {
      set channel [open $log]
      foreach {all found} [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]] {
        set pin $found
      }
      close $channel
    }
    if {$attempt > 3 || $pin eq ""} {
      utl::error FLW 996 "detailed routing stopped: $message"
    }
    set name [regsub {/[^/]+$} $pin ""]
    set inst [xtalk_find_inst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 997 "detailed routing stopped at $pin, whose instance is not found"
    }
    utl::warn FLW 998 "routing again after DRT-1231 at $pin: [xtalk_unroute [list $inst]] nets of $name lose their wires"
    global_route -start_incremental
    global_route -end_incremental
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_db $odb
}

# an instance by its name as the router prints it, with or without the
# escapes of its brackets
proc xtalk_find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ ""} $name]]
  }
  return $inst
}

# the wires of every signal net on the given instances destroyed; returns
# the count of nets
proc xtalk_unroute {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $nets]
}
