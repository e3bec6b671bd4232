source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] corners.tcl]

# Spare clusters on a routed database: each spare takes the free sites that
# the site table gives, only the fillers under it go, and no other cell or
# wire moves. The tie nets are routed in a later step.
set stage $::env(SPARE_STAGE)
set ::clock_tree_built 1
read_corner_libraries
read_db $::env(SPARE_START)
corner_timing_setup

# PLAN TABLES
proc read_table {path} {
  set rows {}
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line ne ""} { lappend rows $line }
  }
  close $channel
  return $rows
}

set ties {}
foreach row [read_table $::env(SPARE_TIES)] {
  lassign $row master pin value
  dict set ties $master $pin $value
}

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
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

set pins_before [net_pins]
set cells_before [cell_places]

# SPARE CELLS
# Each spare takes the site that the site table gives, the fillers under it
# go, and its inputs join its cluster's tie nets.
proc new_net {name} {
  set net [odb::dbNet_create [block] $name]
  if {$net eq "NULL"} { error "cannot create net $name" }
  return $net
}

set fillers {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    set bbox [$inst getBBox]
    dict lappend fillers [$bbox yMin] [list [$bbox xMin] [$bbox xMax] [$inst getName]]
  }
}

set removed_fill 0
set spares 0
set sites [read_table $::env(SPARE_SITES)]
foreach row $sites {
  lassign $row name master x y orient
  if {![regexp {^spare_(c[0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> cluster kind]} { error "site table: bad name $name" }
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} { error "no master $master" }
  set width [$cell getWidth]
  set kept {}
  foreach filler [expr {[dict exists $fillers $y] ? [dict get $fillers $y] : {}}] {
    lassign $filler x0 x1 filler_name
    if {$x1 > $x && $x0 < $x + $width} {
      odb::dbInst_destroy [[block] findInst $filler_name]
      incr removed_fill
    } else {
      lappend kept $filler
    }
  }
  dict set fillers $y $kept
  set inst [odb::dbInst_create [block] $cell $name]
  if {$inst eq "NULL"} { error "cannot create $name" }
  $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr spares
  if {[[block] findNet spare_${cluster}_hi] eq "NULL"} {
    new_net spare_${cluster}_hi
    new_net spare_${cluster}_lo
  }
  if {$kind eq "tiehi"} { [$inst findITerm H] connect [[block] findNet spare_${cluster}_hi]; continue }
  if {$kind eq "tielo"} { [$inst findITerm L] connect [[block] findNet spare_${cluster}_lo]; continue }
  if {![dict exists $ties $master]} { error "no tie states for $master" }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] ne "INPUT"} continue
    set pin [$mterm getName]
    if {![dict exists $ties $master $pin]} { error "no tie state for $master/$pin" }
    $iterm connect [[block] findNet spare_${cluster}_[expr {[dict get $ties $master $pin] ? "hi" : "lo"}]]
  }
}
puts "spares placed: $spares, fillers removed: $removed_fill"
check_placement

# CHANGES
set pins_after [net_pins]
set cells_after [cell_places]
set touched {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { dict set touched $name 1 }
}
set moved {}
dict for {name place} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $place} { lappend moved $name }
}
set added [llength [lmap name [dict keys $cells_after] { if {[dict exists $cells_before $name]} continue; set name }]]
set removed [llength [lmap name [dict keys $cells_before] { if {[dict exists $cells_after $name]} continue; set name }]]
report_to $stage-changes.txt \
  [format "cells added             %d" $added] \
  [format "cells removed           %d" $removed] \
  [format "cells moved or resized  %d" [llength $moved]] \
  [format "fillers removed         %d" $removed_fill] \
  [format "nets with new pins      %d" [dict size $touched]] \
  "moved: [lsort $moved]" \
  "nets: [lsort [dict keys $touched]]"

save_stage $stage
