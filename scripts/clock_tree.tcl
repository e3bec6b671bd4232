# LIMITS
set insertion_limit 380.0           ;# ps, pin to every sink
set skew_limit 60.0                 ;# ps, within each tree
set pair_skew_limit 60.0            ;# ps, clk_core and clk_ctl sinks together
set sram_advance_limit 20.0         ;# ps, SRAM clock pin ahead of its drivers' mean
set clocks {clk_core clk_ctl clk_hrx clk_htx clk_nand}
if {[info exists ::env(CHECK_LIMITS)] && $::env(CHECK_LIMITS) ne ""} {
  source $::env(CHECK_LIMITS)
}

source [file join [file dirname [info script]] corner_session.tcl]
set report_file $::env(CHECK_REPORT)

# REPORT LINES
set failures 0
set lines {}
proc say {line} {
  lappend ::lines $line
}
proc judge {passed text} {
  if {!$passed} { incr ::failures }
  say [format "%s  %s" [expr {$passed ? "PASS" : "FAIL"}] $text]
}
proc stats {values} {
  set values [lsort -real $values]
  list [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]
}

# ARRIVALS
# Latency of the rising edge at every register, latch and SRAM clock pin. The
# 5% derates of the constraints are taken off, because they are a margin of
# the timing checks and not a delay of the tree.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set sram_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name == $sram_master"] {
  dict set sram_pins [get_full_name [get_pins -of_objects $cell -filter "lib_pin_name == $sram_clock_pin"]] $cell
}

set arrival {}
set sinks_of {}
set clock_of {}
foreach name $clocks {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    judge 0 "$name is not defined by the constraints"
    continue
  }
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set time [get_property $pin arrival_max_rise]
    if {$time eq "" || $time > 1e6} {
      judge 0 "$name reaches [get_full_name $pin] with no arrival"
      continue
    }
    dict set arrival [get_full_name $pin] $time
    dict set clock_of [get_full_name $pin] $name
    lappend sinks [get_full_name $pin]
  }
  dict set sinks_of $name $sinks
}
foreach pin [dict keys $sram_pins] {
  if {![dict exists $arrival $pin]} {
    judge 0 "SRAM clock pin $pin is reached by no clock"
  }
}

# TREES
say "Clock trees at [string toupper $corner], $database, parasitics: $parasitics, no derates"
say ""
say [format "%-18s %7s %6s %9s %9s %9s %8s" clock sinks srams "min (ps)" "mean" "max" "skew"]
set figures {}
foreach name $clocks {
  if {![dict exists $sinks_of $name] || ![llength [dict get $sinks_of $name]]} {
    judge 0 "$name has no sinks"
    continue
  }
  set times {}
  set srams 0
  foreach pin [dict get $sinks_of $name] {
    lappend times [dict get $arrival $pin]
    if {[dict exists $sram_pins $pin]} { incr srams }
  }
  lassign [stats $times] low mean high
  dict set figures $name [list $low $high]
  say [format "%-18s %7d %6d %9.1f %9.1f %9.1f %8.1f" $name [llength $times] $srams $low $mean $high [expr {$high - $low}]]
}
if {[dict exists $figures clk_core] && [dict exists $figures clk_ctl]} {
  set low [expr {min([lindex [dict get $figures clk_core] 0], [lindex [dict get $figures clk_ctl] 0])}]
  set high [expr {max([lindex [dict get $figures clk_core] 1], [lindex [dict get $figures clk_ctl] 1])}]
  say [format "%-18s %7s %6s %9.1f %9s %9.1f %8.1f" "clk_core+clk_ctl" "" "" $low "" $high [expr {$high - $low}]]
  dict set figures pair [list $low $high]
}
say ""

# SRAM ADVANCE
# The registers that drive an SRAM's inputs are the timing startpoints behind
# them, in the SRAM's own clock.
say [format "%-52s %-9s %8s %10s %9s %9s" SRAM clock drivers "mean (ps)" "SRAM" "advance"]
set advances {}
foreach pin [lsort [dict keys $sram_pins]] {
  set cell [dict get $sram_pins $pin]
  if {![dict exists $arrival $pin]} continue
  set clock_name [dict get $clock_of $pin]
  set inputs [get_pins -of_objects $cell -filter "direction == input && lib_pin_name != $sram_clock_pin"]
  set times {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    set start_name [get_full_name $start]
    if {$start_name eq $pin || ![dict exists $clock_of $start_name]} continue
    if {[dict get $clock_of $start_name] ne $clock_name} continue
    lappend times [dict get $arrival $start_name]
  }
  set cell_name [get_full_name $cell]
  if {![llength $times]} {
    judge 0 "$cell_name has no driving register in $clock_name"
    continue
  }
  set mean [lindex [stats $times] 1]
  set advance [expr {$mean - [dict get $arrival $pin]}]
  lappend advances $advance
  say [format "%-52s %-9s %8d %10.1f %9.1f %9.1f" $cell_name $clock_name [llength $times] $mean [dict get $arrival $pin] $advance]
}
say ""

# VERDICT
dict for {name range} $figures {
  lassign $range low high
  if {$name eq "pair"} {
    judge [expr {$high - $low <= $pair_skew_limit}] [format "skew clk_core and clk_ctl %.1f ps, limit %.0f" [expr {$high - $low}] $pair_skew_limit]
    continue
  }
  judge [expr {$high <= $insertion_limit}] [format "insertion %-9s %.1f ps, limit %.0f" $name $high $insertion_limit]
  judge [expr {$high - $low <= $skew_limit}] [format "skew %-9s %.1f ps, limit %.0f" $name [expr {$high - $low}] $skew_limit]
}
if {[llength $advances] != [dict size $sram_pins]} {
  judge 0 "SRAM advance measured at [llength $advances] of [dict size $sram_pins] SRAMs"
}
if {[llength $advances]} {
  set most [lindex [lsort -real $advances] end]
  judge [expr {$most <= $sram_advance_limit}] [format "SRAM advance at most %.1f ps ahead, limit %.0f" $most $sram_advance_limit]
}

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {$failures ? 1 : 0}]
