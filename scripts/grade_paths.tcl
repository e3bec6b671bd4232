# Setup paths of a layout by class, at one corner, in the own checks' timer
# session (extracted wires, the mode's constraints, propagated clocks): every
# endpoint whose worst path has less than the class's bar, counted and timed
# by class, with the worst path of each class. The grade's plan reads release
# 1.4's routed layout with the 1.6 GHz grade's constraints this way.
#
# Classes, the first that matches wins:
#   crossing bound     between asynchronous clocks (set_max_delay bounds)
#   ctl-to-core        clk_ctl launch, clk_core capture; bar: the 40 ps late
#                      allowance of the clock-pair window
#   core-to-ctl        clk_core launch, clk_ctl capture; bar: the 9 ps early
#                      allowance
#   AXI4-Lite port     from or to an s_axi_* port
#   other port         from or to another port
#   SRAM read          from an SRAM's clock pin
#   SRAM write         into an SRAM's input pin
#   CRC                through a cell of a CRC unit
#   dispatch hop       from or to a register of the dispatch or its merge
#   clk_core datapath  other clk_core paths
#   clk_ctl datapath, other clocks
source [file join [file dirname [info script]] corner_session.tcl]

set report $::env(CHECK_REPORT)
set bar_pair_late 40.0
set bar_pair_early 9.0
set bar 0.0
if {[info exists ::env(CHECK_BAR)]} { set bar $::env(CHECK_BAR) }

proc clock_of {clock} {
  if {$clock eq "NULL" || $clock eq ""} { return "" }
  return [get_property $clock name]
}

proc classify {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set from [clock_of [get_property $path startpoint_clock]]
  set to [clock_of [get_property $path endpoint_clock]]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set pair [list $from $to]
  set synchronous {clk_core clk_ctl}
  if {$from ne "" && $to ne "" && $from ne $to && !($from in $synchronous && $to in $synchronous)} {
    return "crossing bound"
  }
  if {$pair eq {clk_ctl clk_core}} { return "ctl-to-core" }
  if {$pair eq {clk_core clk_ctl}} { return "core-to-ctl" }
  if {[string match s_axi_* $start_name] || [string match s_axi_* $end_name]} { return "AXI4-Lite port" }
  if {[get_property $start is_port] || [get_property $end is_port]} { return "other port" }
  set start_cell [get_property [get_cells -of_objects $start] ref_name]
  set end_cell [get_property [get_cells -of_objects $end] ref_name]
  if {[string match fakeram* $start_cell]} { return "SRAM read" }
  if {[string match fakeram* $end_cell]} { return "SRAM write" }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[string match *crc* [get_full_name $pin]]} { return "CRC" }
  }
  if {[string match *u_dispatch* $start_name] || [string match *u_dispatch* $end_name]} { return "dispatch hop" }
  if {$to eq "clk_core"} { return "clk_core datapath" }
  if {$to eq "clk_ctl"} { return "clk_ctl datapath" }
  return "$to datapath"
}

# An endpoint's worst path can hide a path of another class into it, so the
# two clock-pair classes are read on their own, and the other classes from
# each endpoint's worst path.
set count [dict create]
set worst [dict create]
set groups [dict create]
set group_worst [dict create]
set bars {"ctl-to-core" 40.0 "core-to-ctl" 9.0}
set paths {}
foreach {from to} {clk_ctl clk_core clk_core clk_ctl} {
  lappend paths {*}[find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
    -group_path_count 200000 -endpoint_path_count 1 -slack_max [expr {$bar_pair_late + 1.0}] -sort_by_slack]
}
set pair_paths [llength $paths]
lappend paths {*}[find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max [expr {$bar + 1.0}] -sort_by_slack]
set index 0
foreach path $paths {
  set class [classify $path]
  incr index
  if {$index > $pair_paths && $class in {ctl-to-core core-to-ctl}} { continue }
  set slack [get_property $path slack]
  set limit [expr {[dict exists $bars $class] ? [dict get $bars $class] : $bar}]
  if {$slack >= $limit} { continue }
  dict incr count $class
  if {![dict exists $worst $class]} { dict set worst $class $path }
  set register [regsub -all {\[[0-9]+\]} [regsub {\$.*$} [get_full_name [get_property $path endpoint]] ""] {[*]}]
  dict incr groups "$class|$register"
  if {![dict exists $group_worst "$class|$register"]} { dict set group_worst "$class|$register" $slack }
}

set channel [open $report w]
puts $channel "Setup by class, [string toupper $corner], $database, constraints $mode_sdc, parasitics: $parasitics"
puts $channel [format "%-18s %9s %10s %9s  %s" class "bar ps" endpoints "worst ps" "worst path"]
set order {"clk_core datapath" "SRAM read" "SRAM write" "dispatch hop" "CRC" "ctl-to-core" "core-to-ctl" \
  "AXI4-Lite port" "other port" "crossing bound" "clk_ctl datapath"}
foreach class [concat $order [lsort [dict keys $count]]] {
  if {[info exists seen($class)]} { continue }
  set seen($class) 1
  set limit [expr {[dict exists $bars $class] ? [dict get $bars $class] : $bar}]
  if {![dict exists $count $class]} {
    puts $channel [format "%-18s %9.1f %10d %9s  -" $class $limit 0 -]
    continue
  }
  set path [dict get $worst $class]
  set points [get_property $path points]
  puts $channel [format "%-18s %9.1f %10d %9.1f  %s -> %s (%d pins)" $class $limit [dict get $count $class] \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [llength $points]]
}
puts $channel ""
puts $channel "Endpoints below the bar by class and register"
foreach key [lsort [dict keys $groups]] {
  lassign [split $key |] class register
  puts $channel [format "  %-18s %5d  worst %7.1f ps  %s" $class [dict get $groups $key] [dict get $group_worst $key] $register]
}
puts $channel ""
foreach class [dict keys $worst] {
  puts $channel "WORST $class"
  close $channel
  set path [dict get $worst $class]
  report_checks -path_delay max -through [get_property $path startpoint] -to [get_property $path endpoint] \
    -format full_clock_expanded -fields {cap slew fanout} -digits 1 >> $report
  set channel [open $report a]
}
close $channel
puts "setup classes written to $report"
