source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
load_corners $::env(ECO_FROM)
corner_timing_setup

# Cell figures are taken before the fill, which they would count.
report_stage_figures final

# FILL
filler_placement $fill_cells
global_connect
check_placement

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
