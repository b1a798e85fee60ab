foreach lib $::env(SCAN_EN_LIBS) {
  read_liberty $lib
}
read_db $::env(SCAN_EN_DB)

# SE pins of the scan flops and clock gates
set flops [get_cells -quiet * -filter "ref_name =~ SDFH*"]
set gates [get_cells -quiet * -filter "ref_name =~ ICG*"]
set enables [get_pins -quiet -of_objects [concat $flops $gates] -filter "lib_pin_name == SE"]
if {[llength $enables] == 0} {
  error "check scan_en: no SE pin of a scan flop or clock gate"
}
if {[llength $enables] != [llength $flops] + [llength $gates]} {
  error "check scan_en: [llength $enables] SE pins on [llength $flops] scan flops and [llength $gates] clock gates"
}

# fan-out of scan_en through buffers and inverters
# Every load must be an SE pin, reached with the port's own polarity, or the
# input of another buffer or inverter. The walk needs no constraints, so a
# netlist that fails it is reported without timing.
set label "[string toupper $::env(SCAN_EN_CORNER)] $::env(SCAN_EN_PARASITICS)"
set report [open $::env(SCAN_EN_REPORT) w]
puts $report "constraints [file normalize $::env(SCAN_EN_SDC)]"
puts $report "SE pins [llength $enables]: [llength $flops] scan flops, [llength $gates] clock gates"

set enable_names {}
foreach pin $enables {
  dict set enable_names [get_full_name $pin] 1
}
set port_net [get_nets [[[[ord::get_db_block] findBTerm scan_en] getNet] getName]]
set reached {}
set others {}
set inverted {}
set buffers 0
set inverters 0
set visited {}
set frontier [list [list $port_net 0]]
while {[llength $frontier]} {
  set next {}
  foreach branch $frontier {
    lassign $branch net parity
    if {[dict exists $visited [get_full_name $net]]} {
      continue
    }
    dict set visited [get_full_name $net] 1
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_full_name $port] ne "scan_en"} {
        lappend others "[get_full_name $port] (port)"
      }
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set lib_cell [get_lib_cells -of_objects $cell]
      set inverter [get_property $lib_cell is_inverter]
      if {[dict exists $enable_names [get_full_name $pin]]} {
        dict set reached [get_full_name $pin] 1
        if {$parity} {
          lappend inverted [get_full_name $pin]
        }
      } elseif {[get_property $lib_cell is_buffer] || $inverter} {
        if {$inverter} {
          incr inverters
        } else {
          incr buffers
        }
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set output_net [get_nets -quiet -of_objects $output]
          if {[llength $output_net]} {
            lappend next [list $output_net [expr {$parity ^ $inverter}]]
          }
        }
      } else {
        lappend others "[get_full_name $pin] ([get_property $lib_cell name])"
      }
    }
  }
  set frontier $next
}
set missed {}
foreach pin $enables {
  if {![dict exists $reached [get_full_name $pin]]} {
    lappend missed [get_full_name $pin]
  }
}
set fanout "fan-out [dict size $reached] SE pins, $buffers buffers, $inverters inverters, [llength $others] other loads"
if {[llength $inverted]} {
  append fanout ", [llength $inverted] inverted"
}
puts $report $fanout
foreach load $others {
  puts $report "  other  $load"
}
foreach pin $inverted {
  puts $report "  inverted  $pin"
}
foreach pin $missed {
  puts $report "  missed  $pin"
}
if {[llength $others] || [llength $inverted] || [llength $missed]} {
  puts $report "scan_en $label: [llength $enables] SE pins, $fanout, timing not run: FAIL"
  close $report
  puts "check scan_en $label: $fanout, among them [join [lrange [concat $others $inverted $missed] 0 2] {, }]"
  puts "check scan_en $label: FAIL"
  exit
}

# The SDC is read after the parasitics, because its port budgets count from
# the extracted clock tree, and the parasitics are read again after it,
# because port loads set after them are timed wrongly.
proc read_parasitics {} {
  if {$::env(SCAN_EN_SPEF_MIN) eq $::env(SCAN_EN_SPEF_MAX)} {
    read_spef $::env(SCAN_EN_SPEF_MAX)
  } else {
    read_spef -min $::env(SCAN_EN_SPEF_MIN)
    read_spef -max $::env(SCAN_EN_SPEF_MAX)
  }
}
read_parasitics
set ::clock_tree_built 1
source $::env(SCAN_EN_SDC)
set_propagated_clock [all_clocks]
read_parasitics

source [file join [file dirname [info script]] views_annotation.tcl]
views_unannotated_loads

# worst path from scan_en to each SE pin, for setup and for hold
set summary [list $fanout]
set failed 0
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -from [get_ports scan_en] -to $enables -path_delay $side \
    -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
  set slacks {}
  set failing {}
  foreach end $ends {
    set slack [get_property $end slack]
    dict set slacks [get_full_name [get_property $end endpoint]] $slack
    if {$slack < 0} {
      lappend failing [format "  %8.1f  %s" $slack [get_full_name [get_property $end endpoint]]]
    }
  }
  set unreached {}
  foreach pin $enables {
    if {![dict exists $slacks [get_full_name $pin]]} {
      lappend unreached [get_full_name $pin]
    }
  }
  set worst [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none"}]
  puts $report "$check wns $worst endpoints [dict size $slacks] failing [llength $failing] unreached [llength $unreached]"
  foreach line $failing {
    puts $report $line
  }
  foreach pin $unreached {
    puts $report "  unreached  $pin"
  }
  lappend summary "$check wns $worst, [dict size $slacks] reached, [llength $failing] failing, [llength $unreached] unreached"
  if {[llength $unreached]} {
    puts "check scan_en $label: $check, [llength $unreached] SE pins unreached, among them [lrange $unreached 0 2]"
  }
  if {[llength $failing] || [llength $unreached]} {
    set failed 1
  }
}
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts $report "scan_en $label: [llength $enables] SE pins, [join $summary {; }]: $verdict"
close $report
puts "check scan_en $label: $verdict"
