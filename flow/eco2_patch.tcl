source [file join [file dirname [info script]] common.tcl]

# A change in metal on a routed database: the edit script reconnects placed
# spares, every cell stays locked where it is, and the nets whose pins
# changed lose their wires, to be routed again with every other net held.
read_db $::env(ECO2_START)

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
set locked {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set pins_before [net_pins]
set cells_before [cell_places]

# EDIT
source $::env(ECO2_EDIT)

# TOUCHED NETS
set touched {}
set pins_after [net_pins]
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { lappend touched $name }
}
if {[cell_places] ne $cells_before} { error "a cell was added, removed, moved or resized" }
foreach name $touched {
  set wire [[[block] findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
foreach inst $locked { $inst setPlacementStatus PLACED }

set channel [open $::env(ECO2_TOUCHED) w]
puts $channel [join [lsort $touched] \n]
close $channel
puts "[llength $touched] nets touched: [lsort $touched]"
write_def $::env(ECO2_EDITED)
