source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
load_corners $::env(SPARE_FROM)
corner_timing_setup

proc fillers {} {
  set count 0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr count }
  }
  return $count
}

# Cell figures as report_stage_figures gives them, but without the fill,
# which the old layout keeps.
proc report_figures_without_fill {stage} {
  set cells 0
  set buffers 0
  set area 0.0
  set macro_area 0.0
  set spares 0
  set spare_area 0.0
  array set vt {R 0 L 0 SL 0}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set name [$master getName]
    set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
      continue
    }
    set area [expr {$area + $size}]
    if {[regexp {^TAPCELL} $name]} continue
    incr cells
    if {[regexp {^spare_c[0-9]+_} [$inst getName]]} {
      incr spares
      set spare_area [expr {$spare_area + $size}]
    }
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
    [format "spares           %d (%.1f um2); utilization without them %.2f %%" $spares $spare_area \
      [expr {100.0 * ($area - $spare_area + $macro_area) / $core_area}]] \
    [format "SLVT             %d (%.1f %% of cells)" $vt(SL) [expr {100.0 * $vt(SL) / $cells}]] \
    [format "LVT              %d (%.1f %%)" $vt(L) [expr {100.0 * $vt(L) / $cells}]] \
    [format "RVT              %d (%.1f %%)" $vt(R) [expr {100.0 * $vt(R) / $cells}]]]
  report_to $stage-figures.txt {*}$lines
  puts [join $lines \n]
}

set fill_before [fillers]
report_figures_without_fill final

# FILL
# Only the sites that the clusters left open are empty; the old fill stays.
filler_placement -prefix FILLER_SPARE_ $fill_cells
global_connect
check_placement
set fill_after [fillers]
report_to final-fill.txt [format "fillers before %d, after %d, added %d" $fill_before $fill_after [expr {$fill_after - $fill_before}]]

# CHECKS
detailed_route -check_only -output_drc $report_dir/final-drc.rpt
check_antennas -report_file $report_dir/final-antennas.txt

write_db $build_dir/final.odb
write_def $build_dir/final.def

# GDS
exec klayout -zz -r [file join [file dirname [info script]] stream.py] \
  -rd design=$build_dir/final.def -rd out=$build_dir/final.gds -rd lyt=$layer_map \
  -rd lefs=[join [concat [list $tech_lef] $cell_lefs $macro_lefs]] -rd gds=[join $gds_files] \
  -rd top=$top >@ stdout 2>@ stderr

# REPORT
extract_corners final
report_stage_timing final
report_corner_timing final
report_clock_figures final
