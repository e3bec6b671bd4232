source [file join [file dirname [info script]] corner_session.tcl]

# CLOCK PAIRS
# Worst slack between the two synchronous clocks, both ways, and the bound of
# the one crossing whose bound the reader sets.
proc worst {kind from to} {
  set paths [find_timing_paths -path_delay $kind -from [get_clocks $from] -to [get_clocks $to] -group_path_count 1]
  if {![llength $paths]} { return "no path" }
  format "%.1f ps" [get_property [lindex $paths 0] slack]
}

set lines {}
foreach {from to} {clk_core clk_ctl clk_ctl clk_core} {
  lappend lines [format "%-3s %-8s to %-8s setup %s, hold %s" [string toupper $corner] $from $to \
    [worst max $from $to] [worst min $from $to]]
}
lappend lines [format "%-3s %-8s to %-8s bound slack %s" [string toupper $corner] clk_nand clk_core [worst max clk_nand clk_core]]
set channel [open $::env(CHECK_REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
