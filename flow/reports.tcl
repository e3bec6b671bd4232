# Worst and total negative setup slack per capture clock, and the worst paths.
proc report_stage_timing {stage} {
  set lines {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst ""
    set total 0.0
    set failing 0
    foreach path_end [find_timing_paths -path_delay max -to $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9 -sort_by_slack] {
      set slack [$path_end slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    lappend lines [format "%-10s period %7.1f ps  WNS %8.1f ps  TNS %10.1f ps  failing %d" \
      $name [get_property $clock period] [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing]
  }
  report_to $stage-timing.txt {*}$lines
  puts [join $lines \n]

  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $::report_dir/$stage-paths.txt
  report_checks -path_delay min -group_path_count 2 -digits 1 >> $::report_dir/$stage-paths.txt
}

# Cell counts, thresholds, area and utilization as signoff counts it.
proc report_stage_figures {stage} {
  set cells 0
  set buffers 0
  set area 0.0
  set macro_area 0.0
  array set vt {R 0 L 0 SL 0}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
      continue
    }
    set area [expr {$area + $size}]
    if {[regexp {^TAPCELL} $name]} continue
    incr cells
    if {[regexp {^(BUF|HB)} $name]} { incr buffers }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} { incr vt($flavour) }
  }
  set core [[block] getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set lines [list \
    [format "cells            %d (buffers %d, taps not counted)" $cells $buffers] \
    [format "cell area        %.1f um2 with taps" $area] \
    [format "macro area       %.1f um2" $macro_area] \
    [format "utilization      %.2f %%" [expr {100.0 * ($area + $macro_area) / $core_area}]] \
    [format "SLVT             %d (%.1f %% of cells)" $vt(SL) [expr {100.0 * $vt(SL) / $cells}]] \
    [format "LVT              %d (%.1f %%)" $vt(L) [expr {100.0 * $vt(L) / $cells}]] \
    [format "RVT              %d (%.1f %%)" $vt(R) [expr {100.0 * $vt(R) / $cells}]]]
  report_to $stage-figures.txt {*}$lines
  puts [join $lines \n]
}
