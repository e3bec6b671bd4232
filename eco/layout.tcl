# COUNTER COPIES HELD IN LINK RESET
# Each copy's next state becomes its old next state AND NOT link_reset. The
# old cone stays, an AND gate goes in front of each D pin, and NOT link_reset
# comes from QN of the reset flop through one buffer near it and four near the
# copies.
set db_block [ord::get_db_block]
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set copies 80
set groups 4

proc place_near {inst x y} {
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc add_cell {master name} {
  set inst [odb::dbInst_create $::db_block $master $name]
  if {$inst eq "NULL"} { error "cannot create $name" }
  return $inst
}

# RESET SOURCE
set reset_flop [$db_block findInst {u_reset_link_ctl.reset_pipe\[1\]$_DFF_P_}]
if {$reset_flop eq "NULL"} { error "reset flop not found" }
set running [[$reset_flop findITerm QN] getNet]
set root [add_cell $buffer_master eco1_link_running_buffer_root]
[$root findITerm A] connect $running
set root_net [odb::dbNet_create $db_block eco1_link_running_root]
[$root findITerm Y] connect $root_net
lassign [$reset_flop getLocation] x y
place_near $root $x $y

# COPIES BY ROW
set flops {}
for {set bit 0} {$bit < $copies} {incr bit} {
  set flop [$db_block findInst "u_regs.counter_value\\\[$bit\\\]\$_DFF_P_"]
  if {$flop eq "NULL"} { error "counter copy $bit not found" }
  lappend flops [list $bit $flop {*}[$flop getLocation]]
}
set flops [lsort -integer -index 3 $flops]
set per_group [expr {$copies / $groups}]

for {set group 0} {$group < $groups} {incr group} {
  set members [lrange $flops [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
  set xs [lmap member $members { lindex $member 2 }]
  set ys [lmap member $members { lindex $member 3 }]
  set leaf [add_cell $buffer_master eco1_link_running_buffer_$group]
  [$leaf findITerm A] connect $root_net
  set leaf_net [odb::dbNet_create $db_block eco1_link_running_$group]
  [$leaf findITerm Y] connect $leaf_net
  place_near $leaf [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  foreach member $members {
    lassign $member bit flop x y
    set d [$flop findITerm D]
    set next [$d getNet]
    set gate [add_cell $and_master eco1_counter_hold_$bit]
    set held [odb::dbNet_create $db_block eco1_counter_next_$bit]
    $d disconnect
    [$gate findITerm A] connect $next
    [$gate findITerm B] connect $leaf_net
    [$gate findITerm Y] connect $held
    $d connect $held
    place_near $gate $x $y
  }
}
