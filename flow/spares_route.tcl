source [file join [file dirname [info script]] common.tcl]

# The new tie nets in a scratch copy where the clock nets are special wiring,
# so that the router reaches the spares' pins without moving a clock wire. It
# may move signal wires to make way; the splice step counts them.
read_physical
read_def $::env(SPARE_SCRATCH)
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $report_dir/tie-congestion.rpt
detailed_route -output_drc $report_dir/tie-drc.rpt -droute_end_iter $route_iterations
write_def $::env(SPARE_SCRATCH_ROUTED)
