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

# The result is written under a temporary name and renamed when complete, so
# that a session that stops leaves no result for make to take as up to date.
set report [open $::env(VIEWS_REPORT).new w]
puts $report "constraints [file normalize $::env(VIEWS_SDC)]"

# unconstrained endpoints as check_setup lists them
# check_setup also lists an endpoint that only a set_max_delay bounds (the
# first reset synchroniser stage in the functional mode), so each one is
# marked bounded or free, and the report judges them.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set unconstrained {}
set listed 0
foreach line [split $text "\n"] {
  if {[regexp {^Warning: There (?:is|are) ([0-9]+) unconstrained endpoints?\.$} $line -> listed]} {
    continue
  }
  if {[regexp {^  (\S+)$} $line -> name]} {
    lappend unconstrained $name
  } elseif {[string trim $line] ne ""} {
    error "coupling timing: unread line of check_setup '$line'"
  }
}
if {$listed != [llength $unconstrained]} {
  error "coupling timing: check_setup counts $listed unconstrained endpoints and lists [llength $unconstrained]"
}
puts $report "unconstrained endpoints [llength $unconstrained]"
foreach name $unconstrained {
  set state free
  foreach end [find_timing_paths -to $name -unconstrained] {
    if {![$end is_unconstrained]} {
      set state bounded
    }
  }
  puts $report "  unconstrained  $name  $state"
}
puts "coupling timing: [llength $unconstrained] unconstrained endpoints"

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
file rename -force $::env(VIEWS_REPORT).new $::env(VIEWS_REPORT)
