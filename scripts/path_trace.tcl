# Worst hold path of one corner and mode, stage by stage, on a routed
# database, in the own checks' timer session (scripts/corner_session.tcl:
# OpenROAD's extraction, the mode's constraints, propagated clocks, no
# derates). With TRACE_TO set, the worst hold path into that pin as well, so
# that the same path can be read on two layouts.
source [file join [file dirname [info script]] corner_session.tcl]

set paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1]
if {![llength $paths]} {
  puts "FAIL  no hold path found"
  exit 1
}
set path [lindex $paths 0]
puts [format "worst hold %s: %.3f ps, %s to %s" [string toupper $corner] [get_property $path slack] \
  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
report_checks -path_delay min -to [get_property $path endpoint] -format full_clock_expanded -fields {cap slew input_pins} -digits 3
if {[info exists ::env(TRACE_TO)] && $::env(TRACE_TO) ne ""} {
  set pins [get_pins -quiet $::env(TRACE_TO)]
  if {![llength $pins]} {
    puts "FAIL  no pin $::env(TRACE_TO)"
    exit 1
  }
  puts "hold path into $::env(TRACE_TO):"
  report_checks -path_delay min -to $pins -format full_clock_expanded -fields {cap slew input_pins} -digits 3
}
