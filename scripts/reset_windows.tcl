source [file join [file dirname [info script]] corner_session.tcl]

# LINK RESET PINS AGAINST CLK_CTL
# Delays from each link reset pin into the clk_ctl reset synchronizer: the
# fall through the stage flops' clears and the hold flop's set to the first
# plain flop, the rise to the stage flop's clear pin. They give the window of
# pin times around a clk_ctl edge in which that edge may or may not take the
# pin edge. The fall into the clk_hrx synchronizer gives the margin by which
# the counters' clear comes after the last clk_ctl sample that still reaches
# a read.
set sta_preset_clear_arcs_enabled 1
unset_path_exceptions -hold -from [get_ports rst_*_n]
set allowance 50.0                     ;# ps each for setup, hold, recovery and removal
set hrx_period 1000.0
set pins {rst_core_n rst_hrx_n rst_htx_n rst_nand_n}

proc arrival {kind edge port to} {
  set paths [find_timing_paths -${edge}_from [get_ports $port] -to $to -path_delay $kind -unconstrained \
    -group_path_count 1]
  if {![llength $paths]} { error "no $kind path from $port ($edge) to [get_full_name [lindex $to 0]]" }
  get_property [lindex $paths 0] arrival
}

proc latency {pattern kind} {
  set times {}
  foreach pin [get_pins $pattern] {
    lappend times [get_property $pin [expr {$kind eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
  }
  if {![llength $times]} { error "no clock pin matches $pattern" }
  set times [lsort -real $times]
  expr {$kind eq "max" ? [lindex $times end] : [lindex $times 0]}
}

set ctl_first [get_pins {u_reset_link_ctl.reset_pipe\[0\]$_DFF_P_/D}]
set hrx_first [get_pins {u_reset_hrx.reset_pipe\[0\]$_DFF_P_/D}]
set ctl_latency_min [latency {u_reset_link_ctl.reset_pipe\[0\]$_DFF_P_/CLK} min]
set ctl_latency_max [latency {u_reset_link_ctl.reset_pipe\[0\]$_DFF_P_/CLK} max]
set hrx_latency_max [latency {u_reset_hrx.reset_pipe\[0\]$_DFF_P_/CLK} max]
set counter_latency_min [latency {u_rx_link.u_*_errors.count_gray*/CLK} min]
set sample_latency_max [latency {u_regs.u_counter_sync.meta*/CLK} max]

set lines {}
set status 0
foreach port $pins index {0 1 2 3} {
  if {[catch {
    set stage [get_pins "u_reset_link_ctl.g_pin\\\[$index\\\].stage\\\[0\\\]\$_DFF_PN0_/RESETN"]
    set stage_clock "u_reset_link_ctl.g_pin\\\[$index\\\].stage\\\[0\\\]\$_DFF_PN0_/CLK"
    set fall_max [arrival max fall $port $ctl_first]
    set fall_min [arrival min fall $port $ctl_first]
    set rise_max [arrival max rise $port $stage]
    set rise_min [arrival min rise $port $stage]
    set hrx_fall_min [arrival min fall $port $hrx_first]
    set stage_latency_min [latency $stage_clock min]
    set stage_latency_max [latency $stage_clock max]
  } message]} {
    lappend lines "FAIL  $port: $message"
    set status 1
    continue
  }
  set fall_early [expr {$ctl_latency_min - $allowance - $fall_max}]
  set fall_late [expr {$ctl_latency_max + $allowance - $fall_min}]
  set rise_early [expr {$stage_latency_min - $allowance - $rise_max}]
  set rise_late [expr {$stage_latency_max + $allowance - $rise_min}]
  set margin [expr {$hrx_fall_min - $fall_max + 2 * $hrx_period + $counter_latency_min - $hrx_latency_max \
    + $ctl_latency_min - $sample_latency_max - 3 * $allowance}]
  lappend lines [format "%s %-10s fall %8.1f %8.1f rise %8.1f %8.1f margin %8.1f delays fall %.1f-%.1f rise %.1f-%.1f hrx %.1f" \
    [string toupper $corner] $port $fall_early $fall_late $rise_early $rise_late $margin \
    $fall_min $fall_max $rise_min $rise_max $hrx_fall_min]
}
set channel [open $::env(CHECK_REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit $status
