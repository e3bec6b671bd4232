source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corners place
corner_timing_setup
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock wires are estimated on M5, not at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# CLOCK GATES
# The gated branches set the insertion of the whole tree, since the builder
# balances the free branches against them. A faster gate shortens every tree.
set gate [[ord::get_db] findMaster $clock_gate_master]
foreach inst [[block] getInsts] {
  if {[regexp {^ICGx} [[$inst getMaster] getName]]} { $inst swapMaster $gate }
}
detailed_placement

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
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_slew $clock_max_slew -max_skew $clock_max_skew -distance_between_buffers $clock_buffer_distance \
  -apply_ndr none

proc clock_port_nets {} {
  set nets {}
  foreach clock [all_clocks] {
    foreach port [get_ports -quiet [get_property $clock sources]] {
      set net [[block] findNet [get_name $port]]
      if {$net ne "NULL"} { dict set nets [get_name $clock] $net }
    }
  }
  return $nets
}

proc is_buffer {inst} {
  regexp {^BUFx} [[$inst getMaster] getName]
}

# A clock left without a tree gets one buffer at its pin.
dict for {clock net} [clock_port_nets] {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} { incr sinks }
  }
  if {$sinks > 0 && $sinks <= $small_tree} {
    insert_buffer -net [$net getName] -buffer_cell $pad_buffer -buffer_name ${clock}_root
  }
}

# LATENCY
proc mean_arrival {pins} {
  set times {}
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {$time ne "" && $time < 1e6} { lappend times $time }
  }
  expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : 0.0}
}

proc early_mean {pins} {
  set times [lmap pin $pins { get_property $pin arrival_min_rise }]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc clock_pin {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin name] eq $name} { return $pin }
  }
}

# The tree is kept as it stands from here on, so repairs leave the balance
# between the trees alone.
clock_tree_synthesis -keep_tree -apply_ndr none
estimate_parasitics -placement

# TRUNKS
# From each clock pin through the single buffers of the trunk to the first
# branching net, at double width and spacing. The rule lowers the estimated
# resistance too, so it is given before the SRAMs are hung on the tree and the
# trees are padded, and again to the pad buffers' nets.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
proc rule_trunks {} {
  set trunks {}
  dict for {clock net} [clock_port_nets] {
    while {1} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      lappend trunks [$net getName]
      set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
      if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} break
      set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
  }
  return $trunks
}
rule_trunks

# SRAM CLOCKS BACK ON THE TREE
# Each SRAM is fed by a short chain of buffers from the last free net above the
# registers that drive it, sized so that it is clocked up to 20 ps ahead of
# them. A gated net is never used, since the SRAM clock runs free.
set ::clock_tree_built 1
estimate_parasitics -placement
set sram_cells {}
foreach cell [get_cells -hierarchical -filter "ref_name == $sram_master"] {
  dict set sram_cells [get_full_name $cell] $cell
}

# Free nets above a leaf, nearest first, each with the cell that it drives on
# the way down. A net at or below a clock gate is left out.
proc free_feeds {leaf} {
  set feeds {}
  set net $leaf
  while {1} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} break
    if {[is_buffer $driver]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^ICGx} [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
      set feeds {}
    } else {
      break
    }
    lappend feeds [list $net $driver]
  }
  return $feeds
}

proc build_chain {name feed masters} {
  set net $feed
  set chain {}
  set index 0
  foreach master $masters {
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $master] ${name}_$index]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create [block] ${name}_net$index]
    [$buffer findITerm Y] connect $net
    lappend chain $buffer
    incr index
  }
  return [list $chain $net]
}

# The first buffer stands beside the cell that the feed drives toward the
# registers, the last at the SRAM, so the chain drives the wire to the SRAM.
proc place_chain {chain from to} {
  set count [llength $chain]
  set index 0
  foreach buffer $chain {
    set share [expr {$count > 1 ? double($index) / ($count - 1) : 0.0}]
    set x [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}]
    set y [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]
    place_inst -name [$buffer getName] -location [list $x $y]
    incr index
  }
}

proc remove_chain {chain} {
  foreach buffer $chain {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

set chains {
  BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
  {BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} {BUFx4_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
  {BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
  {BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
  {BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
}
lassign $sram_advance least most
set aim $sram_advance_aim
set sram_report {}
set sram_starts {}
set sram_index 0
dict for {name root} $srams {
  set chain_name sram_clock_$sram_index
  incr sram_index
  set inst [[block] findInst $name]
  set cell [dict get $sram_cells [string map {\\ {}} $name]]
  set leaves {}
  set starts {}
  foreach start [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only] {
    set driver [[block] findInst [get_full_name [get_property $start instance]]]
    if {$driver eq "NULL" || [[$driver getMaster] isBlock]} continue
    set clock_iterm [$driver findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
    dict lappend leaves [[$clock_iterm getNet] getName] $start
    lappend starts $start
  }
  set leaf $root
  set best 0
  dict for {net pins} $leaves {
    if {[llength $pins] > $best} { set leaf $net; set best [llength $pins] }
  }
  set registers [mean_arrival $starts]
  dict set sram_starts $name [list [get_full_name [clock_pin $cell $sram_clock_pin]] [lmap pin $starts { get_full_name $pin }]]
  set pin_box [[$inst findITerm $sram_clock_pin] getBBox]
  set to [list [um [$pin_box xMin]] [um [$pin_box yMin]]]

  # Higher feeds are tried only while the SRAM comes too late.
  set chosen ""
  set chosen_miss 1e9
  set feeds [lrange [free_feeds [[block] findNet $leaf]] 0 3]
  if {![llength $feeds]} { set feeds [list [list [[block] findNet $leaf] NULL]] }
  foreach pair $feeds {
    lassign $pair feed tap
    set from [expr {$tap eq "NULL" ? $to : [lmap value [$tap getLocation] { um $value }]}]
    foreach masters $chains {
      lassign [build_chain $chain_name $feed $masters] chain net
      place_chain $chain $from $to
      [$inst findITerm $sram_clock_pin] connect $net
      estimate_parasitics -placement
      set sram_pin [clock_pin $cell $sram_clock_pin]
      set advance [expr {$registers - [mean_arrival [list $sram_pin]]}]
      set early_advance [expr {[early_mean $starts] - [get_property $sram_pin arrival_min_rise]}]
      set miss [expr {abs($advance - $aim) + abs($early_advance - $aim)}]
      if {max($advance, $early_advance) > $most} { set miss [expr {$miss + 1000}] }
      if {$miss < $chosen_miss} {
        set chosen [list $feed $from $masters]
        set chosen_miss $miss
        set chosen_advance $advance
        set chosen_early $early_advance
      }
      [$inst findITerm $sram_clock_pin] disconnect
      remove_chain $chain
    }
    if {$chosen_advance >= $least} break
  }
  lassign $chosen feed from masters
  lassign [build_chain $chain_name $feed $masters] chain net
  place_chain $chain $from $to
  [$inst findITerm $sram_clock_pin] connect $net
  lappend sram_report [format "%-45s feed %-32s registers %4d  advance SS %5.1f FF %5.1f ps  chain %s" \
    $name [$feed getName] [llength $starts] $chosen_advance $chosen_early $masters]
}
report_to cts-srams.txt {*}$sram_report
global_connect
detailed_placement

estimate_parasitics -placement
report_clock_figures cts-tree

# INSERTION
# Every tree is padded at its pin to the latest one, and at least to the target.
proc clock_mean {clock} {
  mean_arrival [all_registers -clock $clock -clock_pins]
}
set target $insertion_target
foreach clock [all_clocks] {
  set target [expr {max($target, [clock_mean $clock])}]
}
set pads {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [lindex [get_ports -quiet [get_property $clock sources]] 0]
  set box [[[block] findBTerm [get_name $port]] getBBox]
  set location [list [um [$box xMin]] [um [$box yMin]]]
  set count 0
  while {[set latency [clock_mean $clock]] < $target - $insertion_tolerance && $count < 20} {
    insert_buffer -net [get_name $port] -buffer_cell $pad_buffer -buffer_name ${name}_pad -location $location
    incr count
    detailed_placement
    estimate_parasitics -placement
  }
  lappend pads [format "%-10s %2d pad buffers, mean late latency %.1f ps against %.1f" $name $count $latency $target]
}
report_to cts-pads.txt {*}$pads
puts [join $pads \n]
report_to cts-trunks.txt {*}[rule_trunks]

# Repairs resize and remove cells put in by hand unless these are kept.
foreach clock [all_clocks] {
  set_dont_touch [get_cells -quiet "[get_name $clock]_pad*"]
}
set_dont_touch [get_cells -quiet sram_clock_*]

# CLOCK CELLS OFF ROW ENDS
# A clock buffer draws a hundred times a logic cell's current. At the end of a
# row, past the last via of its rail, the thin M1 rail fed it from one side
# only and dropped 3% of the supply. Every clock cell stands far enough in
# that a rail via lies on each side of it.
proc row_at {x y} {
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} { return $box }
  }
  return NULL
}

set reach [dbu $clock_row_end]
set site [[[lindex [[block] getRows] 0] getSite] getWidth]
set moved 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![regexp {^(clkbuf_|sram_clock_)|_pad[0-9]|_root|^ICGx} $name] && ![regexp {^ICGx} [$master getName]]} continue
  lassign [$inst getLocation] x y
  set row [row_at $x $y]
  if {$row eq "NULL"} continue
  set width [$master getWidth]
  set low [expr {[$row xMin] + $reach}]
  set high [expr {[$row xMax] - $reach - $width}]
  if {$high < $low} {
    set target [expr {([$row xMin] + [$row xMax] - $width) / 2}]
  } elseif {$x < $low} {
    set target $low
  } elseif {$x > $high} {
    set target $high
  } else {
    continue
  }
  set target [expr {[$row xMin] + (($target - [$row xMin]) / $site) * $site}]
  $inst setLocation $target $y
  incr moved
}
detailed_placement
report_to cts-row-ends.txt [format "clock cells moved off row ends  %d" $moved]

# REPAIR
# Port budgets follow the tree.
reread_constraints
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement

estimate_parasitics -placement
set before [instance_names]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin_estimated {*}[hold_repair_options]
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

set lines {}
dict for {name pins} $sram_starts {
  lassign $pins clock starts
  set late {}
  set early {}
  set clock [sta::find_pin $clock]
  foreach pin $starts {
    set pin [sta::find_pin $pin]
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  lappend lines [format "%-45s advance SS late %5.1f ps  FF early %5.1f ps" $name \
    [expr {[tcl::mathop::+ {*}$late] / [llength $late] - [get_property $clock arrival_max_rise]}] \
    [expr {[tcl::mathop::+ {*}$early] / [llength $early] - [get_property $clock arrival_min_rise]}]]
}
report_to cts-sram-advance.txt {*}$lines

save_stage cts
