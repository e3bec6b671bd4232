set mode $::env(CHECK_MODE)
source [file join [file dirname [info script]] .. flow nbr config.tcl]
if {![dict exists $mode_sdcs $mode] || ![file exists [dict get $mode_sdcs $mode]]} {
  puts "FAIL  no constraints for mode $mode"
  exit 1
}
set ::env(CHECK_SDC) [dict get $mode_sdcs $mode]
source [file join [file dirname [info script]] corner_session.tcl]

set block [[[ord::get_db] getChip] getBlock]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# A data sink is timed only in shift when func times no hold path through
# its cell, or when the least shift slack through the cell is lower than the
# least func slack at this corner. The two modes share trees, derates and
# uncertainty, so a path that both time has one slack, and a lower shift
# slack comes from a path that func cuts for hold. The shift session reads
# the func session's file of its corner for this.
set shift_only_margin 0.5           ;# ps, above the rounding of the files
set func_facts {}
if {$mode ne "func"} {
  set func_file [expr {[info exists ::env(CHECK_FUNC_CLASSES)] ? $::env(CHECK_FUNC_CLASSES) : ""}]
  if {$func_file eq "" || ![file exists $func_file]} {
    puts "FAIL  the shift session needs the func class file of corner $corner (CHECK_FUNC_CLASSES)"
    exit 1
  }
  set channel [open $func_file]
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [split $line]
    dict set func_facts [lindex $words 0] [lrange $words 3 4]
  }
  close $channel
}

# NETLIST WALKS
proc is_hold {inst} {
  expr {[regexp {^hold[0-9]+$} [$inst getName]] || [regexp {^HB[0-9]} [[$inst getMaster] getName]]}
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Loads of a net past every hold cell, as inst/pin names and port names.
proc sinks_of_net {net} {
  global sink_memo
  if {[info exists sink_memo($net)]} { return $sink_memo($net) }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_hold $inst]} {
      set next [output_iterm $inst]
      if {$next ne "NULL" && [$next getNet] ne "NULL"} {
        lappend sinks {*}[sinks_of_net [$next getNet]]
      }
    } else {
      lappend sinks [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend sinks [list port [$bterm getName]] }
  }
  set sink_memo($net) $sinks
  return $sinks
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
  }
  return ""
}

# The first cell behind a net that is not a hold cell. Buffers between an
# input port and that cell are passed, so the port is the driver.
proc driver_of_net {net} {
  global driver_memo
  if {[info exists driver_memo($net)]} { return $driver_memo($net) }
  set port [input_port $net]
  set driver [expr {$port eq "" ? {none ""} : [list port $port]}]
  foreach iterm [$net getITerms] {
    if {$port ne "" || ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set driver [list pin [pin_name $iterm]]
    set input [input_iterm $inst]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    if {[is_hold $inst]} {
      set driver [driver_of_net [$input getNet]]
    } elseif {[regexp {^BUFx} [[$inst getMaster] getName]]} {
      set behind [driver_of_net [$input getNet]]
      if {[lindex $behind 0] eq "port"} { set driver $behind }
    }
  }
  set driver_memo($net) $driver
  return $driver
}

# HOLD SLACK
# The least hold slack over the paths through the cell, so over the sinks
# that its chain feeds. Where the chain is the only way to a sink, this is
# the sink's own hold slack.
proc slack_through {inst} {
  set pin [get_pins -quiet [pin_name [output_iterm $inst]]]
  if {$pin eq ""} { return "-" }
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack] || abs($slack) > 1e6} { return "-" }
  return [format %.2f $slack]
}

# PATH CLASSES
# The first rule that fits wins: SRAM, scan stitch, port, shift only, other.
proc sink_class {sink} {
  lassign $sink kind object
  if {$kind eq "port"} {
    if {[string match {scan_out*} $object]} { return scan }
    return port
  }
  set inst [$object getInst]
  set master [[$inst getMaster] getName]
  set pin [[$object getMTerm] getName]
  if {[[$inst getMaster] isBlock]} { return sram }
  if {[string match SDF* $master] && $pin eq "SI"} { return scan }
  if {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} { return scan }
  return data
}

set rank {sram 1 scan 2 port 3 data 4}
set lines {}
set counts {}
set checked 0
set mixed 0
set sram_clock {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[regexp {^sram_delay[0-9]+$} [$inst getName]]} {
    lappend sram_clock [format "%s %s %.5f sram_clock_delay - - 1 -" [$inst getName] [$master getName] $area]
    continue
  }
  if {![is_hold $inst]} continue
  set output [output_iterm $inst]
  set input [input_iterm $inst]
  set sinks [expr {$output eq "NULL" || [$output getNet] eq "NULL" ? {} : [sinks_of_net [$output getNet]]}]
  lassign [expr {$input eq "NULL" || [$input getNet] eq "NULL" ? {none ""} : [driver_of_net [$input getNet]]}] driver_kind driver

  set class data
  set kinds {}
  foreach sink $sinks {
    set kind [sink_class $sink]
    dict set kinds $kind 1
    if {[dict get $rank $kind] < [dict get $rank $class]} { set class $kind }
  }
  if {[dict size $kinds] > 1} { incr mixed }
  if {$driver_kind eq "port"} {
    set kind [expr {[string match {scan_in*} $driver] ? "scan" : "port"}]
    if {[dict get $rank $kind] < [dict get $rank $class]} { set class $kind }
  }

  set slack [slack_through $inst]
  if {$slack ne "-"} { incr checked }
  if {$class eq "data"} {
    if {$mode eq "func"} {
      set class [expr {$slack eq "-" ? "shift_only" : "functional"}]
    } elseif {![dict exists $func_facts [$inst getName]]} {
      puts "FAIL  [$inst getName] is missing from the func class file"
      exit 1
    } else {
      lassign [dict get $func_facts [$inst getName]] func_class func_slack
      set class functional
      if {$func_slack eq "-" || ($slack ne "-" && $func_slack - $slack > $shift_only_margin)} { set class shift_only }
    }
  }
  dict incr counts $class

  lassign [lindex $sinks 0] sink_kind sink
  set sink_name [expr {$sink_kind eq "" ? "-" : ($sink_kind eq "port" ? $sink : [pin_name $sink])}]
  lappend lines [format "%s %s %.5f %s %s %s %d %s" [$inst getName] [$master getName] $area $class $slack \
    [expr {$driver eq "" ? "-" : $driver}] [llength $sinks] $sink_name]
}

# REPORT
set channel [open $::env(CHECK_REPORT) w]
puts $channel "# cell master area_um2 class hold_slack_ps driver sinks first_sink ([string toupper $corner] $mode, $database)"
puts $channel [join $lines \n]
if {[llength $sram_clock]} { puts $channel [join $sram_clock \n] }
close $channel
puts "database $database, parasitics: $parasitics, constraints $mode_sdc"
puts [format "%s %s: %d hold cells, %d with a hold check through them, %d with sinks of several kinds, by class: %s" \
  [string toupper $corner] $mode [llength $lines] $checked $mixed $counts]
puts "SRAM clock delay stages: [llength $sram_clock]"
