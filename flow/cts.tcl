source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corners place
corner_timing_setup
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock wires are estimated on M5, not at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# Taken off the tree before it is built. The builder would put them on a macro
# tree of their own, well ahead of the registers that drive them.
set srams {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm $sram_clock_pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  dict set srams [$inst getName] [$net getName]
  $iterm disconnect
}

# TREES
clock_tree_synthesis -max_sink_slew $clock_max_sink_slew -max_skew $clock_max_skew -apply_ndr none

# A clock left without a tree gets one buffer at its pin.
foreach clock [all_clocks] {
  foreach port [get_ports -quiet [get_property $clock sources]] {
    set net [[block] findNet [get_name $port]]
    if {$net eq "NULL"} continue
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} { incr sinks }
    }
    if {$sinks > 0 && $sinks <= $small_tree} {
      insert_buffer -net [$net getName] -buffer_cell $pad_buffer -buffer_name [get_name $port]_root
    }
  }
}

# TRUNKS
# The first levels from each clock pin take double width and spacing.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
proc trunk_nets {net level} {
  if {$level > $::trunk_levels} return
  assign_ndr -ndr clock_trunk -net [$net getName]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|CKINV|INV)} [$master getName]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        trunk_nets [$output getNet] [expr {$level + 1}]
      }
    }
  }
}
foreach clock [all_clocks] {
  foreach port [get_ports -quiet [get_property $clock sources]] {
    set net [[block] findNet [get_name $port]]
    if {$net ne "NULL"} { trunk_nets $net 1 }
  }
}

# SRAM CLOCKS BACK ON THE TREE
# Each SRAM takes a buffer beside the leaf buffer of most of the registers that
# drive it, fed from the same net, so it is clocked with them.
estimate_parasitics -placement
set sram_cells {}
foreach cell [get_cells -hierarchical -filter "ref_name == $sram_master"] {
  dict set sram_cells [get_full_name $cell] $cell
}
set sram_report {}
dict for {name root} $srams {
  set inst [[block] findInst $name]
  set cell [dict get $sram_cells [string map {\\ {}} $name]]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set leaves {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    set driver [[block] findInst [get_full_name [get_property $start instance]]]
    if {$driver eq "NULL" || [[$driver getMaster] isBlock]} continue
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    dict incr leaves [[$clock_pin getNet] getName]
  }
  set leaf $root
  set best 0
  dict for {net count} $leaves {
    if {$count > $best} { set leaf $net; set best $count }
  }
  set leaf_net [[block] findNet $leaf]
  set leaf_driver "NULL"
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} { set leaf_driver [$iterm getInst] }
  }
  set clock_iterm [$inst findITerm $sram_clock_pin]
  if {$leaf_driver ne "NULL" && [regexp {^BUF} [[$leaf_driver getMaster] getName]]} {
    set feed [[$leaf_driver findITerm A] getNet]
    set master [[$leaf_driver getMaster] getName]
    set buffer [odb::dbInst_create [block] [$leaf_driver getMaster] ${name}_clock_buffer]
    set net [odb::dbNet_create [block] ${name}_clock]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $clock_iterm connect $net
    set pin_box [$clock_iterm getBBox]
    place_inst -name [$buffer getName] -location [list [um [$pin_box xMin]] [um [$pin_box yMin]]]
  } else {
    set master none
    $clock_iterm connect $leaf_net
  }
  lappend sram_report [format "%-45s leaf %-40s registers %4d  buffer %s" $name $leaf $best $master]
}
report_to cts-srams.txt {*}$sram_report
global_connect
detailed_placement

# LATENCY
set ::clock_tree_built 1
estimate_parasitics -placement
report_clock_figures cts-tree

# Trees shorter than the target are padded at their pin.
proc mean_latency {clock} {
  set late {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set time [get_property $pin arrival_max_rise]
    if {$time ne "" && $time < 1e6} { lappend late $time }
  }
  expr {[llength $late] ? [tcl::mathop::+ {*}$late] / [llength $late] : 0.0}
}
set target $insertion_target
foreach clock [all_clocks] {
  set target [expr {max($target, [mean_latency $clock])}]
}
set pads {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [lindex [get_ports -quiet [get_property $clock sources]] 0]
  if {$port eq ""} continue
  set box [[[block] findBTerm [get_name $port]] getBBox]
  set location [list [um [$box xMin]] [um [$box yMin]]]
  set count 0
  while {[set latency [mean_latency $clock]] < $target - $insertion_tolerance && $count < 20} {
    insert_buffer -net [get_name $port] -buffer_cell $pad_buffer -buffer_name ${name}_pad -location $location
    incr count
    detailed_placement
    estimate_parasitics -placement
  }
  lappend pads [format "%-10s %2d pad buffers, mean late latency %.1f ps against %.1f" $name $count $latency $target]
}
report_to cts-pads.txt {*}$pads
puts [join $pads \n]

# REPAIR
# Port budgets follow the tree from here on.
reread_constraints
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement

estimate_parasitics -placement
set before [instance_names]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use
detailed_placement
file delete $report_dir/cts-hold.txt
report_added_cells cts-hold.txt "hold repair" $before
check_placement

# REPORT
estimate_parasitics -placement
report_stage_timing cts
report_stage_figures cts
report_corner_timing cts
report_clock_figures cts
report_cts -out_file $report_dir/cts-tree.txt

save_stage cts
