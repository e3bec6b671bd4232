# LIMITS
set share_limit 6.0                 ;# percent of standard-cell area
set slack_limit 0.0                 ;# ps, worst hold slack
if {[info exists ::env(CHECK_LIMITS)] && $::env(CHECK_LIMITS) ne ""} {
  source $::env(CHECK_LIMITS)
}

set mode $::env(CHECK_MODE)
source [file join [file dirname [info script]] .. flow nbr config.tcl]
if {![dict exists $mode_sdcs $mode] || ![file exists [dict get $mode_sdcs $mode]]} {
  puts "FAIL  no constraints for mode $mode"
  exit 1
}
set ::env(CHECK_SDC) [dict get $mode_sdcs $mode]
source [file join [file dirname [info script]] corner_session.tcl]
set failures 0

# HOLD CELLS
# Hold repair names its buffers hold<N>. Delay cells (HB*) count wherever
# they stand. Taps, fillers and decaps are left out of the cell area.
set hold_cells 0
set hold_area 0.0
set cell_area 0.0
set spare_cells 0
set spare_area 0.0
set masters {}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[[[ord::get_db] getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^spare_c[0-9]+_} [$inst getName]]} {
    incr spare_cells
    set spare_area [expr {$spare_area + $area}]
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]] || [regexp {^HB[0-9]} [$master getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
    dict incr masters [$master getName]
  }
}
set share [expr {100.0 * $hold_area / $cell_area}]

# HOLD SLACK
# Every register clock pin must see a clock, or its hold is not timed.
# Spare flops (spare_<cluster>_<kind>_<n>) have their clock pins tied low by
# plan; they are counted apart, and so is their area.
set unclocked 0
set spare_clocks 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin clocks] ne ""} continue
  if {[regexp {^spare_c[0-9]+_} [get_full_name [get_property $pin instance]]]} {
    incr spare_clocks
  } else {
    incr unclocked
  }
}
set wns [worst_slack -min]
set tns [total_negative_slack -min]

# REPORT
set row [format "%-4s %-6s %7d %10.1f %10.1f %6.2f %9.1f %10.1f %9d" \
  [string toupper $corner] $mode $hold_cells $hold_area $cell_area $share $wns $tns $unclocked]
set channel [open $::env(CHECK_REPORT) w]
puts $channel $row
close $channel
puts "database $database, parasitics: $parasitics, constraints $mode_sdc"
puts "hold and delay cells by master: $masters"
puts $row
if {$spare_cells} {
  puts [format "spare cells %d, %.1f um2; hold share without them in the cell area %.2f %%; spare clock pins tied off %d" \
    $spare_cells $spare_area [expr {100.0 * $hold_area / ($cell_area - $spare_area)}] $spare_clocks]
}
if {$share > $share_limit} {
  puts [format "FAIL  hold and delay cells %.2f %% of standard-cell area, limit %.1f %%" $share $share_limit]
  incr failures
}
if {$wns < $slack_limit} {
  puts [format "FAIL  hold WNS %.1f ps at %s in %s, limit %.1f" $wns [string toupper $corner] $mode $slack_limit]
  incr failures
}
if {$unclocked} {
  puts "FAIL  $unclocked register clock pins see no clock in $mode"
  incr failures
}
exit [expr {$failures ? 1 : 0}]
