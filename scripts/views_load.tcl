source flow/common.tcl
source scripts/views_ports.tcl

set corner [string tolower $::env(LOAD_CORNER)]
set name [string toupper $corner]
set view_dir $::env(VIEWS_DIR)
set load_dir $::env(LOAD_DIR)

# VIEWS
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $view_dir/$top.lef
read_liberty $view_dir/${top}_$name.lib
read_verilog $load_dir/${top}_load.v
link_design ${top}_load

# TEST DIE
# The block sits in a die 20 um larger on every side, as a macro would.
set margin 20.0
set master [[ord::get_db] findMaster $top]
set block_width [um [$master getWidth]]
set block_height [um [$master getHeight]]
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 2 2 [expr {$die_width - 2}] [expr {$die_height - 2}]]
place_macro -macro_name u_$top -location [list $margin $margin] -orientation R0 -exact

# PIN EDGES
# Each pin of the placed block must lie on the edge, layer and position that
# the pin order of the final DEF gives.
set instance [[block] findInst u_$top]
set box [$instance getBBox]
set edges [dict create \
  north [um [$box yMax]] south [um [$box yMin]] east [um [$box xMax]] west [um [$box xMin]]]
set expected {}
set channel [open $view_dir/pin_order.txt]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 6 && [lindex $line 1] in {north south east west}} {
    dict set expected [lindex $line 0] [lrange $line 1 3]
  }
}
close $channel

set faults {}
set checked 0
foreach iterm [$instance getITerms] {
  set pin_name [[$iterm getMTerm] getName]
  if {![dict exists $expected $pin_name]} continue
  lassign [dict get $expected $pin_name] edge layer position
  set found {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      set x [expr {[um [$shape xMin]] + $margin}]
      set y [expr {[um [$shape yMin]] + $margin}]
      set x_high [expr {[um [$shape xMax]] + $margin}]
      set y_high [expr {[um [$shape yMax]] + $margin}]
      set centre [expr {$edge in {north south} ? ($x + $x_high) / 2 : ($y + $y_high) / 2}]
      set reach [switch $edge {
        north { expr {abs($y_high - [dict get $edges north])} }
        south { expr {abs($y - [dict get $edges south])} }
        east { expr {abs($x_high - [dict get $edges east])} }
        west { expr {abs($x - [dict get $edges west])} }
      }]
      if {[[$shape getTechLayer] getName] eq $layer && $reach < 0.001 && abs($centre - $margin - $position) < 0.001} {
        set found ok
      }
    }
  }
  if {$found eq ""} { lappend faults "$pin_name not on its $edge edge at $position on $layer" }
  incr checked
}
if {$checked != [dict size $expected]} {
  lappend faults "[dict size $expected] pins in the pin order, $checked on the placed block"
}
foreach fault $faults {
  puts "FAIL  $fault"
}
puts "pins on their edges: [expr {$checked - [llength $faults]}] of [dict size $expected]"

# CONSTRAINTS
# The block's stand-alone constraints, without the drivers, with each port
# delay moved from the reference register to the clock's edge at the pin by
# that register's arrival at this corner in the block's own session: the late
# arrival where a late launch or an early capture is timed, the early one
# otherwise. Derates stay out, since the model's arcs already carry them.
set arrivals {}
set channel [open $report_dir/views-references-$corner.txt]
foreach line [split [read $channel] \n] {
  if {[llength $line] >= 4} { dict set arrivals [lindex $line 0] [lrange $line 2 3] }
}
close $channel

set channel [open $::env(VIEWS_SDC)]
set lines {}
foreach line [split [read $channel] \n] {
  if {[regexp {^set \S+_reference } $line] || [regexp {^set_timing_derate} $line]} continue
  if {[regexp {^(set_(input|output)_delay) -clock (\S+) -reference_pin \S+ -(max|min) (\S+) (.*)$} $line -> command direction clock side delay ports]} {
    lassign [dict get $arrivals $clock] early late
    if {$direction eq "input"} {
      set delay [expr {$delay + ($side eq "max" ? $late : $early)}]
    } else {
      set delay [expr {$delay - ($side eq "max" ? $early : $late)}]
    }
    set line [format "%s -clock %s -%s %.3f %s" $command $clock $side $delay $ports]
  }
  lappend lines $line
}
close $channel
set top_sdc $load_dir/${top}_load_$corner.sdc
set channel [open $top_sdc w]
puts $channel [join $lines \n]
close $channel
read_sdc $top_sdc

# INTERFACES THROUGH THE MODEL
report_interfaces $load_dir/load-ports-$corner.txt $corner

# The model's clock-to-output arcs carry no derate. With the constraints' 5%
# cell derates on it, as a chip would time any cell, they must read no more
# slack than the block's own.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
report_interfaces $load_dir/load-ports-derated-$corner.txt $corner
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0

# CLOCK LATENCY THROUGH THE MODEL
with_output_to_variable latency {report_clock_latency -include_internal_latency -digits 1}
set channel [open $load_dir/load-latency-$corner.txt w]
puts $channel $latency
close $channel

if {[llength $faults]} {
  error "[llength $faults] pins of the block off their edges"
}
