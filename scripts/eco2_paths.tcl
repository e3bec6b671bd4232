# ECO 2's paths at one corner and mode, in the own checks' timer session: the
# link-lost flop's D and the bit-1 read data, setup and hold, and the clock
# arrivals at the sinks of the clk_ctl leaf that the flop joins. On release
# 1.3's layout the flop is a tied spare, so only the read data and the leaf
# are reported there.
source [file join [file dirname [info script]] corner_session.tcl]

proc slack_line {label pins delay} {
  set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    puts "FAIL  no $delay path into $label"
    exit 1
  }
  set path [lindex $paths 0]
  puts [format "%-5s %-28s %9.3f ps  from %s" [expr {$delay eq "max" ? "setup" : "hold"}] $label \
    [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}

# ENDPOINTS
set read_data [get_pins -quiet {u_regs.s_axi_rdata\[1\]$_DFFE_PP_/D}]
set flop [get_pins -quiet spare_c20_dff_1/D]
if {![llength $read_data]} {
  puts "FAIL  no read data flop for bit 1"
  exit 1
}
slack_line "read data bit 1" $read_data max
slack_line "read data bit 1" $read_data min
set leaf [get_nets -quiet clknet_leaf_11_clk_ctl]
if {![llength $leaf]} {
  puts "FAIL  no clock leaf clknet_leaf_11_clk_ctl"
  exit 1
}
set clocked [expr {[llength $flop] && [get_full_name [get_nets -of_objects [get_pins spare_c20_dff_1/CLK]]] eq "clknet_leaf_11_clk_ctl"}]
if {$clocked} {
  slack_line "link-lost flop D" $flop max
  slack_line "link-lost flop D" $flop min
  set launched [find_timing_paths -from [get_pins spare_c20_dff_1/CLK] -path_delay max -group_path_count 1]
  puts [format "setup %-28s %9.3f ps  to %s" "from the link-lost flop" [get_property [lindex $launched 0] slack] \
    [get_full_name [get_property [lindex $launched 0] endpoint]]]
} else {
  puts "link-lost flop not clocked in this layout"
}

# CLOCK LEAF
set arrivals {}
foreach pin [get_pins -of_objects $leaf -filter "direction == input"] {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  lappend arrivals [list [get_full_name $pin] $arrival]
}
set arrivals [lsort -real -index 1 $arrivals]
puts [format "leaf clknet_leaf_11_clk_ctl: %d sinks, arrival %.3f to %.3f ps" [llength $arrivals] \
  [lindex $arrivals 0 1] [lindex $arrivals end 1]]
foreach item $arrivals {
  puts [format "  %-48s %9.3f" {*}$item]
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
