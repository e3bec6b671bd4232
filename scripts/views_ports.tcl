# INTERFACES
# Port groups as the functional constraints budget them. The load test's top
# has the block's port names.
set interfaces {
  host_in   in  {hrx_data[*] hrx_valid}
  host_out  out {htx_data[*] htx_valid}
  die_in    in  {dp*_in_data[*] dp*_in_valid dp*_rb_n[*]}
  die_out   out {dp*_out_type[*] dp*_out_data[*] dp*_die dp*_read}
  axi_in    in  {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}
  axi_out   out {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}
}

# Worst setup and hold slack of each group's port paths, one line a group.
proc report_interfaces {file corner} {
  set lines {}
  foreach {name direction patterns} $::interfaces {
    set ports [get_ports $patterns]
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    set slacks {}
    foreach delay {max min} {
      set worst ""
      foreach path [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
      if {$worst eq ""} { error "no $delay path through $name" }
      lappend slacks $worst
    }
    lappend lines [format "%-9s %-3s %-5s setup %8.1f hold %8.1f" $name $direction $corner {*}$slacks]
  }
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}

# Early and late rising arrival at a register clock pin. A session with one
# corner names none.
proc pin_arrivals {pin clock {corner ""}} {
  set scene [expr {$corner eq "" ? {} : [list -scene $corner]}]
  with_output_to_variable text [list report_arrival {*}$scene -digits 3 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at $pin"
  }
  list $early $late
}

# Reference pins named in a stand-alone copy of the constraints.
proc reference_pins {sdc_file} {
  set references {}
  set channel [open $sdc_file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^set (\S+)_reference \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      dict set references $clock $pin
    }
  }
  close $channel
  return $references
}

# The first line of a view names the target and script that wrote it, in
# place of the writer's own stamp.
proc mark_generated {file comment} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  if {[string match "*generated-by:*" [lindex $lines 0]]} {
    set lines [lreplace $lines 0 0 $comment]
  } else {
    set lines [linsert $lines 0 $comment]
  }
  set channel [open $file w]
  puts -nonewline $channel [join $lines \n]
  close $channel
}
