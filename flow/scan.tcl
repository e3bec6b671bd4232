# SCAN BY DATABASE EDITS

proc scan_enable_net {} {
  [[block] findBTerm scan_en] getNet
}

# Each plain flop becomes its scan twin (same edge, drive and threshold).
proc swap_scan_flops {} {
  set db [ord::get_db]
  set enable [scan_enable_net]
  set swapped 0
  set flops {}
  foreach inst [[block] getInsts] {
    if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  foreach inst $flops {
    regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> edge drive vt
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create [block] $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  return $swapped
}

# The clock port that reaches a clock pin, through buffers, inverters and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[info exists ::clock_root_cache([$net getName])]} {
      return $::clock_root_cache([$net getName])
    }
    set root ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set root [$bterm getName] }
    }
    if {$root ne ""} {
      set ::clock_root_cache([$net getName]) $root
      return $root
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^ICG} $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} { set next [$input getNet] }
        }
      }
    }
    set net $next
  }
  return ""
}

proc scan_flops {} {
  set flops {}
  foreach inst [[block] getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}

# A flop whose D comes from a flop of another clock is the first stage of a
# synchronizer. Synthesis puts an inverter after a QN-only flop, so with
# scan_sync_through set the search passes that many inverters or buffers.
# The 1.4 GHz grade leaves it unset, so that its releases rebuild as released.
proc first_stage {inst domain} {
  global scan_sync_through
  set steps [expr {[info exists scan_sync_through] ? $scan_sync_through : 0}]
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set source [$driver getInst]
      set master [$source getMaster]
      set clock [$source findITerm CLK]
      if {$clock ne "NULL" && [$master isSequential]} {
        if {[clock_root $clock] ne $domain} { return 1 }
      } elseif {[regexp {^(INV|BUF)x} [$master getName]]} {
        set next [[$source findITerm A] getNet]
      }
    }
    if {$next eq "NULL" || [incr steps -1] < 0} { return 0 }
    set net $next
  }
  return 0
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc place_beside {inst reference} {
  lassign [$reference getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The place of a flop in the chain order: the first entry of its clock, or of
# its clock and side (west or east of split_x) where the clock is split.
proc chain_rank {order domain x split} {
  set rank 0
  foreach entry $order {
    lassign $entry clock side
    if {$clock eq $domain && ($side eq "" || ($side eq "west") == ($x < $split))} { return $rank }
    incr rank
  }
  return -1
}

# Chains by location: flops sorted by domain, then in serpentine columns, and
# cut into equal lengths. A lockup latch on the launching clock sits at every
# change of domain inside a chain.
proc stitch_scan_chains {chains order column_width split_x lockup_master} {
  set db [ord::get_db]
  set column [dbu $column_width]
  set split [dbu $split_x]
  set entries {}
  foreach inst [scan_flops] {
    set domain [clock_root [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    set rank [chain_rank $order $domain $x $split]
    if {$rank < 0} { error "scan flop [$inst getName] has no place in the chain order ($domain)" }
    set col [expr {$x / $column}]
    set key [expr {$col % 2 ? -$y : $y}]
    lappend entries [list $rank $col $key $inst $domain]
  }
  set order [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $entries]]]
  set total [llength $order]
  set report {}
  set lockups 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set members [lrange $order $first $last]

    # No segment may end on a synchronizer's first stage.
    set count [llength $members]
    for {set i 0} {$i < $count} {incr i} {
      set entry [lindex $members $i]
      set end [expr {$i == $count - 1 || [lindex $members $i+1 4] ne [lindex $entry 4]}]
      if {!$end || ![first_stage [lindex $entry 3] [lindex $entry 4]]} continue
      for {set j [expr {$i - 1}]} {$j >= 0 && [lindex $members $j 4] eq [lindex $entry 4]} {incr j -1} {
        if {![first_stage [lindex $members $j 3] [lindex $entry 4]]} {
          set other [lindex $members $j]
          lset members $j $entry
          lset members $i $other
          break
        }
      }
    }

    set input [[[block] findBTerm "scan_in\[$chain\]"] getNet]
    set previous ""
    set changes 0
    foreach entry $members {
      lassign $entry rank col key inst domain
      if {$previous eq ""} {
        [$inst findITerm SI] connect $input
      } else {
        lassign $previous previous_inst previous_domain
        set net [output_net $previous_inst QN]
        if {$previous_domain ne $domain} {
          set latch [odb::dbInst_create [block] [$db findMaster $lockup_master] "scan_lockup_${chain}_$changes"]
          [$latch findITerm D] connect $net
          [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
          set net [odb::dbNet_create [block] "scan_lockup_${chain}_${changes}_q"]
          [$latch findITerm Q] connect $net
          place_beside $latch $previous_inst
          incr changes
          incr lockups
        }
        [$inst findITerm SI] connect $net
      }
      set previous [list $inst $domain]
    }

    # The chain end drives its port from the last flop's output net.
    set port [[block] findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect [output_net [lindex $previous 0] QN]
    if {$old ne "NULL"} { remove_dead_net $old }
    lappend report [format "chain %2d  %5d flops  %d domain changes  from %s to %s" \
      $chain [llength $members] $changes [lindex $members 0 4] [lindex $previous 1]]
  }
  lappend report "lockup latches $lockups"
  return $report
}

# A net left with drivers only (a tie cell that held a scan output) goes, with its tie cells.
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    if {[regexp {^TIE} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}
