# Worst setup and hold path into each clock, at one corner and mode, in the
# own checks' timer session.
source [file join [file dirname [info script]] corner_session.tcl]

set lines [list "Worst paths by capture clock, [string toupper $corner], $database, constraints $mode_sdc"]
foreach clock [get_clocks *] {
  set name [get_property $clock name]
  foreach {delay label} {max setup min hold} {
    set paths [find_timing_paths -path_delay $delay -path_group $name -group_path_count 1]
    if {![llength $paths]} {
      lappend lines [format "%-9s %-5s no path" $name $label]
      continue
    }
    set path [lindex $paths 0]
    lappend lines [format "%-9s %-5s %8.1f ps  %s -> %s" $name $label [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
set channel [open $::env(CHECK_REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
