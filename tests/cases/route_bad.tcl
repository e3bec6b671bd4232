# Faults that the routed design check must find, one of each kind.

# A constraint that matches nothing, and an output left without its delay.
set_false_path -from [get_ports no_such_port]
unset_output_delay -clock [get_clocks clk_nand] [get_ports dp0_read]

# More setup uncertainty than the core clock can carry.
set_clock_uncertainty -setup 400 [get_clocks clk_core]

# One SRAM moved onto its neighbour.
set moved {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend moved $inst }
}
lassign [[lindex $moved 1] getLocation] x y
[lindex $moved 0] setPlacementStatus PLACED
[lindex $moved 0] setLocation [expr {$x + 1000}] $y

# A cell off its supply, and a net without its wires.
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst findITerm VDD] ne "NULL"} {
    [$inst findITerm VDD] disconnect
    break
  }
}
foreach net [[block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getITerms]] > 2} {
    odb::dbWire_destroy [$net getWire]
    break
  }
}
