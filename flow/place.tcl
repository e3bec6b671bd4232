source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] reports.tcl]

load_stage floorplan
timing_setup
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
set port_slots_x 1e9
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *g_port* [$inst getName]]} {
    set port_slots_x [expr {min($port_slots_x, [um [lindex [$inst getLocation] 0]])}]
  }
}
set chain_report [stitch_scan_chains $scan_chains $scan_order $scan_column $port_slots_x $lockup_master]
report_to scan_chains.txt {*}$chain_report
detailed_placement

# REPAIR AT THE SLOW CORNER
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# REPORT
estimate_parasitics -placement
report_stage_timing place
report_stage_figures place

save_stage place
