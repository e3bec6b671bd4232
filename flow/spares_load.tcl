source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] corners.tcl]

# The placed layout with the tie nets and the nets moved for them spliced in,
# read back, checked and saved as the stage's database.
set stage $::env(SPARE_STAGE)
set ::clock_tree_built 1
read_corner_libraries
read_physical
read_def $::env(SPARE_ROUTED)

# Supply connections are rules of the database, which a DEF does not carry:
# the floorplan's rules again, for the spares and every cell after them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
corner_timing_setup
set_routing_layers -signal $signal_layers -clock $clock_layers

check_placement
detailed_route -check_only -output_drc $report_dir/$stage-drc.rpt
check_antennas -report_file $report_dir/$stage-antennas.txt
save_stage $stage

# REPORT
extract_corners $stage
report_stage_timing $stage
report_corner_timing $stage
report_clock_figures $stage
