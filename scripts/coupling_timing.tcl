foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)

# Early paths (hold data, setup capture clock) read the min parasitics and
# late paths the max ones. A factor scales every coupling capacitance of the
# file as it is read.
set early [list $::env(VIEWS_SPEF_MIN) $::env(VIEWS_FACTOR_MIN)]
set late [list $::env(VIEWS_SPEF_MAX) $::env(VIEWS_FACTOR_MAX)]
if {$early eq $late} {
  set reads [list [list {} {*}$early]]
} else {
  set reads [list [list -min {*}$early] [list -max {*}$late]]
}
proc read_parasitics {reads} {
  foreach read $reads {
    lassign $read side spef factor
    set spef_args $side
    if {$factor ne ""} {
      lappend spef_args -coupling_reduction_factor $factor
    }
    read_spef {*}$spef_args $spef
  }
}

# The committed SDC is read as sign-off reads it, after the parasitics,
# because its port budgets count from the extracted clock tree. The
# parasitics are read again after it, since port loads set after them are
# timed wrongly.
read_parasitics $reads
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_parasitics $reads

source [file join [file dirname [info script]] views_annotation.tcl]
views_unannotated_loads

set report [open $::env(VIEWS_REPORT) w]
puts $report "constraints [file normalize $::env(VIEWS_SDC)]"
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
  set failing {}
  foreach end $ends {
    if {[get_property $end slack] < 0} {
      lappend failing $end
    }
  }
  puts $report [format "%s wns %.1f tns %.1f endpoints %d failing %d" $check $worst $total [llength $ends] [llength $failing]]
  foreach end $failing {
    puts $report [format "  %8.1f  %s" [get_property $end slack] [get_full_name [get_property $end endpoint]]]
  }
  puts [format "coupling timing: %s wns %.1f ps tns %.1f ps, %d of %d endpoints failing" \
    $check $worst $total [llength $failing] [llength $ends]]
}
close $report
