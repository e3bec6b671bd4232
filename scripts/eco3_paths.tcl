# ECO 3's paths at one corner and mode, in the own checks' timer session: the
# host ack and NAK flops that the new OR2 feeds, the three readies at their
# pins, and the clk_ctl synchronizer's own flops, whose ~hold net lost four
# loads.
source [file join [file dirname [info script]] corner_session.tcl]

proc slack_line {label pins delay} {
  set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    puts "FAIL  no $delay path into $label"
    exit 1
  }
  set path [lindex $paths 0]
  puts [format "%-5s %-32s %9.3f ps  from %s" [expr {$delay eq "max" ? "setup" : "hold"}] $label \
    [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}

# ENDPOINTS
set groups [list \
  "host_ack_target"  [get_pins -quiet {u_rx_link.host_ack_target*/D}] \
  "host NAK state"   [get_pins -quiet {u_rx_link.host_nak_*/D}] \
  "s_axi_awready"    [get_ports -quiet s_axi_awready] \
  "s_axi_wready"     [get_ports -quiet s_axi_wready] \
  "s_axi_arready"    [get_ports -quiet s_axi_arready] \
  "clk_ctl reset synchronizer" [get_pins -quiet {u_reset_ctl.*/D}]]
foreach {label pins} $groups {
  if {![llength $pins]} {
    puts "FAIL  no endpoints for $label"
    exit 1
  }
  slack_line $label $pins max
  slack_line $label $pins min
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
