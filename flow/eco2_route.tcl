source [file join [file dirname [info script]] common.tcl]

# The touched nets in a scratch copy where every other net is special wiring,
# so that the router cannot move any wire but theirs.
read_physical
read_def $::env(ECO2_SCRATCH)
# Release 1.3's clk_ctl leaves run on M2 and M3, so the leaf that gains the
# flop may use them again rather than climb to the trunk layers.
set_routing_layers -signal $signal_layers -clock $signal_layers
global_route -congestion_report_file $report_dir/eco2-congestion.rpt
detailed_route -output_drc $report_dir/eco2-drc.rpt -droute_end_iter $route_iterations
write_def $::env(ECO2_SCRATCH_ROUTED)
