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
# estimate. Where an SRAM is now clocked too far ahead of its registers, delay
# stages go in front of its clock pin.
lassign $sram_advance least most
set aim [expr {($least + $most) / 2.0}]
set stages_added 0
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
  set advance [expr {[mean_arrival $starts] - [get_property $clock_pin arrival_max_rise]}]
  set stages [expr {max(0, round(($advance - $aim) / $sram_stage_delay))}]
  set inst [[block] findInst [get_full_name $cell]]
  set box [[$inst findITerm $sram_clock_pin] getBBox]
  set location [list [um [$box xMin]] [um [$box yMin]]]
  for {set count 0} {$count < $stages} {incr count} {
    insert_buffer -buffer_cell $sram_stage_buffer -load_pins [list $clock_pin] \
      -location $location -buffer_name sram_delay
    incr stages_added
  }
  lappend sram_lines [format "%-45s advance %6.1f ps at SS, %d delay stages" [get_full_name $cell] $advance $stages]
}
report_to $stage-srams.txt {*}$sram_lines
set_dont_touch [get_cells -quiet sram_delay*]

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
repair_timing -hold -hold_margin $hold_margin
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
  [format "SRAM delay stages       %d" $stages_added] \
  [format "cells added             %d" [expr {[dict size $after] - [dict size $before]}]] \
  [format "nets routed again       %d" [dict size $touched]]

save_stage $stage

# REPORT
extract_corners $stage
report_stage_timing $stage
report_stage_figures $stage
report_corner_timing $stage
report_clock_figures $stage
