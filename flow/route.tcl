source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
load_corners cts
corner_timing_setup
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# GLOBAL ROUTE
global_route -congestion_report_file $report_dir/route-congestion.rpt -verbose

estimate_parasitics -global_routing
report_corner_timing route-global

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
set before [instance_names]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin_estimated {*}[hold_repair_options]
set_dont_use $dont_use
detailed_placement
global_route -end_incremental
file delete $report_dir/route-hold.txt
report_added_cells route-hold.txt "hold repair" $before
check_placement

estimate_parasitics -global_routing
report_corner_timing route-repaired

# DETAILED ROUTE
detailed_route -output_drc $report_dir/route-drc.rpt -droute_end_iter $route_iterations
check_antennas -report_file $report_dir/route-antennas.txt

# The database is saved before extraction, which drops the router's patches.
save_stage route

# REPORT
extract_corners route
report_stage_timing route
report_stage_figures route
report_corner_timing route
report_clock_figures route
