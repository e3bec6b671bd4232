source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] corners.tcl]

# A functional change on a routed database: the edit script adds and
# reconnects cells, every cell that was there stays where it is, and only the
# nets whose pins changed are routed again.
set stage $::env(ECO_STAGE)
set ::clock_tree_built 1
read_corner_libraries
read_db $::env(ECO_START)
corner_timing_setup
set_routing_layers -signal $signal_layers -clock $clock_layers

# Pins of every signal net, and master and place of every cell
proc net_pins {} {
  set pins {}
  foreach net [[block] getNets] {
    if {[$net isSpecial]} continue
    set terms [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc cell_places {} {
  set cells {}
  foreach inst [[block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# LOCK
remove_fillers
set locked {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set pins_before [net_pins]
set cells_before [cell_places]
global_route -start_incremental

# EDIT
source $::env(ECO_EDIT)

# PLACE NEW CELLS
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# ROUTE TOUCHED NETS
set touched {}
set pins_after [net_pins]
set cells_after [cell_places]
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { dict set touched $name 1 }
}
set moved {}
dict for {name place} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $place} { lappend moved $name }
}
foreach name $moved {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
foreach name [dict keys $touched] {
  set net [[block] findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/$stage-drc.rpt -droute_end_iter $route_iterations
check_antennas -report_file $report_dir/$stage-antennas.txt

set added [llength [lmap name [dict keys $cells_after] { if {[dict exists $cells_before $name]} continue; set name }]]
set removed [llength [lmap name [dict keys $cells_before] { if {[dict exists $cells_after $name]} continue; set name }]]
report_to $stage-changes.txt \
  [format "cells added             %d" $added] \
  [format "cells removed           %d" $removed] \
  [format "cells moved or resized  %d" [llength $moved]] \
  [format "nets routed again       %d" [dict size $touched]] \
  "nets: [lsort [dict keys $touched]]"

save_stage $stage

# REPORT
extract_corners $stage
report_stage_timing $stage
report_stage_figures $stage
report_corner_timing $stage
report_clock_figures $stage
