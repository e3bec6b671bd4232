proc corner_libraries {corner} {
  set token [string toupper $corner]
  lmap lib $::slow_libs { string map [list _SS_ _${token}_] $lib }
}

proc read_corner_libraries {} {
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc load_corners {name} {
  read_corner_libraries
  read_db $::build_dir/$name.odb
}

proc corner_timing_setup {} {
  read_sdc $::flow_sdc
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use
}

# The constraints again once the tree stands, so that port budgets count from
# the mean arrival of each clock's registers.
proc reread_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::flow_sdc
}

source [file join [file dirname [info script]] extract.tcl]

# Extracted wires (OpenROAD's extraction, as sign-off's: flow/extract.tcl) go
# to the timer one corner at a time. A single read left the fast corner's hold
# a few ps off.
proc extract_corners {stage} {
  set spef $::build_dir/$stage.spef
  extract_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# Setup and hold at each corner.
proc report_corner_timing {stage} {
  set lines {}
  foreach corner $::corners {
    lappend lines [format "%-3s setup WNS %8.1f ps  TNS %10.1f ps   hold WNS %8.1f ps  TNS %10.1f ps" $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  report_to $stage-corners.txt {*}$lines
  puts [join $lines \n]
}

# Latency at each register and SRAM clock pin: the latest late arrival and the
# earliest early one over the corners, so at SS and at FF, derates included.
proc report_clock_figures {stage} {
  set lines {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set late {}
    set early {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set time [get_property $pin arrival_max_rise]
      if {$time eq "" || $time > 1e6} continue
      lappend late $time
      lappend early [get_property $pin arrival_min_rise]
    }
    if {![llength $late]} {
      lappend lines [format "%-10s no register reached" $name]
      continue
    }
    set late [lsort -real $late]
    set early [lsort -real $early]
    lappend lines [format "%-10s sinks %6d  SS late %6.1f to %6.1f (mean %6.1f, spread %5.1f)  FF early %6.1f to %6.1f (mean %6.1f, spread %5.1f) ps" \
      $name [llength $late] \
      [lindex $late 0] [lindex $late end] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [expr {[lindex $late end] - [lindex $late 0]}] \
      [lindex $early 0] [lindex $early end] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] [expr {[lindex $early end] - [lindex $early 0]}]]
  }
  report_to $stage-clocks.txt {*}$lines
  puts [join $lines \n]
  foreach corner $::corners {
    report_clock_latency -scenes $corner -digits 1 >> $::report_dir/$stage-clocks.txt
    report_clock_skew -scenes $corner -digits 1 >> $::report_dir/$stage-clocks.txt
  }
}

# HOLD ACCOUNT
proc instance_names {} {
  set names {}
  foreach inst [[block] getInsts] { dict set names [$inst getName] 1 }
  return $names
}

# Cells that a repair added since the snapshot, against all standard cells.
proc report_added_cells {file label before} {
  set added 0
  set added_area 0.0
  set cell_area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {![dict exists $before [$inst getName]]} {
      incr added
      set added_area [expr {$added_area + $area}]
    }
  }
  set line [format "%-24s %6d cells  %8.1f um2  %5.2f %% of %.1f um2" $label $added $added_area [expr {100.0 * $added_area / $cell_area}] $cell_area]
  set channel [open $::report_dir/$file a]
  puts $channel $line
  close $channel
  puts $line
}
