source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

set stage $::env(CHECK_STAGE)
set mode $::env(CHECK_MODE)
set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

set ::clock_tree_built 1
load_corners $stage
source $platform_dir/setRC.tcl

# CONSTRAINTS
# Every warning of the reader is a constraint that matches nothing or does
# nothing.
with_output_to_variable sdc_log { read_sdc $::env(CHECK_SDC) }
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  with_output_to_variable case_log { source $::env(CHECK_CASE) }
  append sdc_log $case_log
}
foreach line [split $sdc_log \n] {
  if {[regexp {not found|does nothing|matches nothing} $line]} { fail "constraint: $line" }
}

foreach corner $corners {
  read_spef -corner $corner $build_dir/$stage.spef
}

# UNCONSTRAINED ENDPOINTS
# The timer lists an endpoint whose only bound is a set_max_delay, and an
# input port that drives nothing, as unconstrained. The first counts as
# constrained when a bounded setup path reaches it, and the second is no
# endpoint when its net has no load.
proc bounded {endpoint} {
  foreach path_end [find_timing_paths -path_delay max -to $endpoint -group_path_count 1 -endpoint_path_count 1 -slack_max 1e9] {
    if {[get_property $path_end slack] ne "INF"} { return 1 }
  }
  return 0
}
proc unloaded_input {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} { return 0 }
  set net [$bterm getNet]
  if {$net eq "NULL"} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 0 }
  }
  return 1
}

with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
set endpoints {}
set bounded_count 0
set unloaded_count 0
foreach line [lsearch -all -inline -regexp [split $unconstrained \n] {^\s+\S}] {
  set name [string trim $line]
  if {[unloaded_input $name]} {
    incr unloaded_count
  } elseif {[llength [set object [get_pins -quiet $name]]] && [bounded $object]} {
    incr bounded_count
  } elseif {[llength [set object [get_ports -quiet $name]]] && [bounded $object]} {
    incr bounded_count
  } else {
    lappend endpoints $name
  }
}
puts "unconstrained endpoints: [llength $endpoints], bounded only by set_max_delay $bounded_count, unloaded inputs $unloaded_count"
if {[llength $endpoints]} {
  fail "[llength $endpoints] unconstrained endpoints in mode $mode"
  foreach name [lrange $endpoints 0 9] {
    puts "  $name"
  }
}

# MACROS
set die [[block] getDieArea]
set core [[block] getCoreArea]
set macros {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach other $macros {
    set box_other [$other getBBox]
    if {[$box xMin] < [$box_other xMax] && [$box_other xMin] < [$box xMax] &&
        [$box yMin] < [$box_other yMax] && [$box_other yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# SUPPLIES
set unconnected 0
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      incr unconnected
      if {$unconnected <= 10} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net of its kind" }
    }
  }
}
if {$unconnected > 10} { fail "$unconnected supply pins unconnected in all" }
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND} && ![llength [$net getSWires]]} {
    fail "supply net [$net getName] has no wires"
  }
}

# ROUTING
set unrouted 0
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 10} { fail "net [$net getName] is not routed" }
  }
}
if {$unrouted > 10} { fail "$unrouted nets unrouted in all" }

set drc_file $report_dir/check-$mode-drc.rpt
set violations 0
if {[catch {detailed_route -check_only -output_drc $drc_file} message]} {
  fail "the router's check could not run: $message"
}
if {[file exists $drc_file]} {
  set channel [open $drc_file]
  foreach line [split [read $channel] \n] {
    if {[regexp -nocase {^\s*violation type} $line]} { incr violations }
  }
  close $channel
}
if {$violations} { fail "$violations router violations (see $drc_file)" }

# SLACK
set pending {}
if {[file exists signoff/pending]} {
  set channel [open signoff/pending]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*#} $line] || [string trim $line] eq ""} continue
    lappend pending [lindex $line 0]
  }
  close $channel
}
proc listed {item} {
  foreach key $::pending {
    lassign [split $key :] name check pattern
    if {$name eq $::top && $check eq "slack" && [string match $pattern $item]} { return 1 }
  }
  return 0
}
foreach corner $corners {
  set corner_name [string toupper $corner]
  foreach {side kind} {max setup min hold} {
    set slack [worst_slack -$side -scene $corner]
    set item $kind/$mode/$corner_name
    puts [format "%-18s %8.1f ps" $item $slack]
    if {$slack < 0 && ![listed $item]} { fail "$item slack [format %.1f $slack] ps, not in signoff/pending" }
  }
}

if {[llength $failures]} {
  puts "check_route: [llength $failures] failures in mode $mode"
  exit 1
}
puts "check_route: mode $mode clean"
