source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] corners.tcl]

# One round a mode: the flow's constraints first, then the shift mode's, where
# one test clock drives every tree and the crossings between them have hold
# checks.
set stage $::env(ECO_STAGE)
set flow_sdc $::env(ECO_SDC)

set ::clock_tree_built 1
load_corners $::env(ECO_FROM)
corner_timing_setup
set_routing_layers -signal $signal_layers -clock $clock_layers

extract_corners $stage-input
report_corner_timing $stage-input

proc snapshot {} {
  set cells {}
  foreach inst [[block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { lappend nets [$net getName] }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $cells
}

proc mean_arrival {pins} {
  set times [lmap pin $pins { get_property $pin arrival_max_rise }]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

set before [snapshot]
global_route -start_incremental

# SRAM CLOCKS
# Long SRAM clock wires come out faster on their routed layers than the tree's
# estimate. Where an SRAM is now clocked too far ahead of its registers, the
# last two buffers of its clock chain are resized or given another Vt, which
# moves the SRAM clock in steps of a few ps. A whole stage takes 25 to 40 ps
# and would overshoot the window, leaving the SRAM's inputs to hold repair.
proc early_mean {pins} {
  set times [lmap pin $pins { get_property $pin arrival_min_rise }]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc sram_advances {clock_pin starts} {
  list [expr {[mean_arrival $starts] - [get_property $clock_pin arrival_max_rise]}] \
    [expr {[early_mean $starts] - [get_property $clock_pin arrival_min_rise]}]
}

proc advance_miss {advances clock_pin} {
  lassign $::sram_advance least most
  set miss 0.0
  foreach advance $advances {
    set miss [expr {$miss + abs($advance - $::sram_advance_aim)}]
    if {$advance > $most - $::sram_trim_guard || $advance < $least} { set miss [expr {$miss + 1000}] }
  }
  if {[get_property $clock_pin slew_max] > $::sram_trim_slew} { set miss [expr {$miss + 1000}] }
  return $miss
}

proc chain_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

lassign $sram_advance least most
set trims 0
set sram_lines {}
foreach cell [get_cells -hierarchical -filter "ref_name == $sram_master"] {
  set clock_pin ""
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin name] eq $sram_clock_pin} { set clock_pin $pin } else { lappend inputs $pin }
  }
  set starts {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    set driver [[block] findInst [get_full_name [get_property $start instance]]]
    if {$driver ne "NULL" && ![[$driver getMaster] isBlock]} { lappend starts $start }
  }
  set inst [[block] findInst [get_full_name $cell]]
  set advance_before [sram_advances $clock_pin $starts]
  set action "kept"
  if {max([lindex $advance_before 0], [lindex $advance_before 1]) > $most} {
    set last [chain_driver [[$inst findITerm $sram_clock_pin] getNet]]
    set buffers [list $last]
    set previous [chain_driver [[$last findITerm A] getNet]]
    if {$previous ne "NULL" && [string match sram_clock_* [$previous getName]]} { lappend buffers $previous }
    set originals [lmap buffer $buffers { [$buffer getMaster] getName }]
    foreach buffer $buffers { $buffer setDoNotTouch 0 }

    # One buffer at a time, the last one first, twice over
    set best $originals
    set best_miss [advance_miss $advance_before $clock_pin]
    foreach index [lrange {0 1 0} 0 [expr {[llength $buffers] == 2 ? 2 : 0}]] {
      set buffer [lindex $buffers $index]
      foreach master $sram_trim_cells {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        set miss [advance_miss [sram_advances $clock_pin $starts] $clock_pin]
        if {$miss < $best_miss} {
          set best_miss $miss
          set best [lreplace $best $index $index $master]
        }
      }
      $buffer swapMaster [[ord::get_db] findMaster [lindex $best $index]]
    }
    foreach buffer $buffers master $best { $buffer swapMaster [[ord::get_db] findMaster $master] }
    foreach buffer $buffers { $buffer setDoNotTouch 1 }
    if {$best ne $originals} {
      incr trims
      set action "chain end $originals to $best"
    } else {
      set action "no resize lands inside the window"
    }
  }
  lappend sram_lines [format "%-45s advance SS %6.1f FF %6.1f ps, then SS %6.1f FF %6.1f ps, %s" [get_full_name $cell] \
    {*}$advance_before {*}[sram_advances $clock_pin $starts] $action]
}
report_to $stage-srams.txt {*}$sram_lines

# PORT BUFFERS
# Repairs can take out an input's buffer. Every input that meets logic gets
# one back.
set clock_ports {}
foreach clock [all_clocks] {
  foreach port [get_ports -quiet [get_property $clock sources]] { lappend clock_ports [get_name $port] }
}
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial] || [$bterm getName] in $clock_ports} continue
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] == 1 && [regexp {^BUFx} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  if {[llength $loads]} {
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name input
  }
}
set_dont_touch [get_cells -quiet input*]

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
set hold_before [instance_names]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
set_dont_use $dont_use
detailed_placement
file delete $report_dir/$stage-hold.txt
report_added_cells $stage-hold.txt "hold repair" $hold_before

# ROUTE AGAIN
# Wires of every net whose pins were added, resized or moved are routed anew.
set touched {}
set after [snapshot]
dict for {name facts} $after {
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq [lrange $facts 0 1]} continue
  foreach net [lindex $facts 2] { dict set touched $net 1 }
}
dict for {name facts} $before {
  if {[dict exists $after $name]} continue
  foreach net [lindex $facts 2] { dict set touched $net 1 }
}
foreach name [dict keys $touched] {
  set net [[block] findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/$stage-drc.rpt -droute_end_iter $route_iterations
check_placement
report_to $stage-changes.txt \
  [format "SRAM chains resized     %d" $trims] \
  [format "cells added             %d" [expr {[dict size $after] - [dict size $before]}]] \
  [format "nets routed again       %d" [dict size $touched]]

save_stage $stage

# REPORT
extract_corners $stage
report_stage_timing $stage
report_stage_figures $stage
report_corner_timing $stage
report_clock_figures $stage
