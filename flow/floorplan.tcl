source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

# DESIGN
read_physical
read_libraries
read_verilog $build_dir/synth.v
link_design $top

# SCAN FLOPS
# Swapped before sizing, so the outline is set on the scan netlist.
set swapped [swap_scan_flops]

# OUTLINE
# The outline is frozen with the RTL, since the die is sized to the package.
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set site_width 0.054
set row_height 0.27
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]

# MACROS
# Pairs stand in slots of equal width: the link SRAMs west, then one slot per
# die port. The west SRAM of a pair is turned R180 and the east one mirrored
# (MX), so their pins face the channel and the clock and control pins sit at
# the south end.
set srams {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} { lappend srams [$inst getName] }
}

set link_pairs {}
set rx_banks [lsort -dictionary [lsearch -all -inline -regexp $srams {rx_buffer}]]
set replay [lsort -dictionary [lsearch -all -inline -regexp $srams {tx_link}]]
foreach {west east} $replay { lappend link_pairs [list $west $east] }
foreach {west east} $rx_banks { lappend link_pairs [list $west $east] }

# Names in the database keep the escapes of the netlist (g_port\[3\]).
set port_pairs {}
for {set port 0} {$port < $port_slots} {incr port} {
  set mine {}
  foreach name $srams {
    if {[string first "g_port\[$port\]." [string map {\\ {}} $name]] >= 0} { lappend mine $name }
  }
  lappend port_pairs [list [lsearch -inline -regexp $mine program] [lsearch -inline -regexp $mine read]]
}

set pairs [concat $link_pairs $port_pairs]
if {[llength $pairs] != $west_slots + $port_slots || [llength [join $pairs]] != [llength $srams]} {
  error "SRAMs found do not fill [expr {$west_slots + $port_slots}] pairs: $srams"
}

set slot_width [expr {($core_width - $register_margin) / ($west_slots + $port_slots)}]
set channel [expr {$slot_width - 2 * $sram_width - $sram_pair_gap}]
set sram_y [expr {$core_margin + floor(($core_height - $sram_north_gap - $sram_height) / $row_height) * $row_height}]

set slot 0
set slot_edges {}
foreach pair $pairs {
  set slot_x [expr {$core_margin + $register_margin + $slot * $slot_width}]
  lappend slot_edges $slot_x
  set west_x [expr {round(($slot_x + $sram_pair_gap / 2) / $site_width) * $site_width}]
  set east_x [expr {round(($west_x + $sram_width + $channel) / $site_width) * $site_width}]
  place_macro -macro_name [lindex $pair 0] -location [list $west_x $sram_y] -orientation R180
  place_macro -macro_name [lindex $pair 1] -location [list $east_x $sram_y] -orientation MX
  incr slot
}
lappend slot_edges [expr {$core_margin + $core_width}]

# REGISTER BLOCK
# The register block is fenced into the strip west of the link SRAMs, next to
# its AXI pins. Other cells may use the strip too.
set first_sram_x [expr {$core_margin + $register_margin + $sram_pair_gap / 2}]
set region [odb::dbRegion_create [block] register_block]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [dbu $core_margin] [dbu $core_margin] [dbu [expr {$first_sram_x - $macro_halo}]] [dbu [expr {$core_margin + $core_height}]]
set group [odb::dbGroup_create $region register_block]
set fenced 0
foreach inst [[block] getInsts] {
  if {[string match "${register_block}.*" [$inst getName]]} {
    $group addInst $inst
    incr fenced
  }
}

# PINS
proc spread_pins {names layer edge from to} {
  set count [llength $names]
  if {!$count} return
  set step [expr {($to - $from) / $count}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      north { set location [list $position $::die_height] }
      south { set location [list $position 0] }
      west  { set location [list 0 $position] }
      east  { set location [list $::die_width $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc ports_like {pattern} {
  set names {}
  foreach bterm [[block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  lsort -dictionary $names
}

set top_edge [expr {$core_margin + $core_height}]
set right_edge [expr {$core_margin + $core_width}]

set west_pins [concat [ports_like {^s_axi_(aw|w[^r])}] {clk_ctl rst_ctl_n clk_core rst_core_n} [ports_like {^s_axi_(wr|b|ar|r)}]]
spread_pins $west_pins $pin_layer_horizontal west $core_margin $top_edge

set host_end [expr {$core_margin + $core_width / 3}]
set host_pins [concat [ports_like {^hrx_}] {clk_hrx rst_hrx_n} [ports_like {^htx_}] {clk_htx rst_htx_n}]
spread_pins $host_pins $pin_layer_vertical south $core_margin $host_end

# Die port N sits over its slot. clk_nand and rst_nand_n take the gap between
# ports 3 and 4, at the middle of the port row.
for {set port 0} {$port < $port_slots} {incr port} {
  set from [lindex $slot_edges [expr {$west_slots + $port}]]
  set to [lindex $slot_edges [expr {$west_slots + $port + 1}]]
  if {$port == 3} { set to [expr {$to - 1.0}] }
  if {$port == 4} { set from [expr {$from + 1.0}] }
  spread_pins [ports_like "^dp${port}_"] $pin_layer_vertical north $from $to
}
set middle [lindex $slot_edges [expr {$west_slots + 4}]]
spread_pins {clk_nand rst_nand_n} $pin_layer_vertical north [expr {$middle - 1.0}] [expr {$middle + 1.0}]

set scan_pins [concat {scan_en} [ports_like {^scan_in}] [ports_like {^scan_out}]]
spread_pins $scan_pins $pin_layer_horizontal east $core_margin $top_edge

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
lassign $m5_strap width spacing pitch
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset [expr {$pitch / 2}]
lassign $m6_strap width spacing pitch
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset [expr {$pitch / 2}]
lassign $m7_strap width spacing pitch
add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $pitch -offset [expr {$pitch / 2}]
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# M5 straps cross each SRAM's M4 supply bars. The grid has no halo, so the
# core straps reach the rails of the rows beside the macro.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
  -halo {0 0 0 0}
lassign $m5_strap width spacing pitch
add_pdn_stripe -grid sram -layer M5 -width $width -spacing $spacing -pitch $pitch -offset [expr {$pitch / 4}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch $v6_cut_pitch

pdngen

# pdngen ends the M2 of its V1 arrays 2 nm past the outer cuts, and the V2
# array above takes it to exactly 5 nm, which the deck does not count as an
# end cap. A signal via or a cell's own V1 then needs 30 nm to them (V1.S.3),
# where the router keeps 18, so the M2 is carried further.
foreach via [[block] getVias] {
  if {[$via hasParams] && [[$via getTopLayer] getName] eq "M2"} {
    set params [$via getViaParams]
    $params setXTopEnclosure [dbu $v1_end_cap]
    $via setViaParams $params
  }
}

# REPORT
set tap_cells 0
set tap_total 0.0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    incr tap_cells
    set tap_total [expr {$tap_total + [um [[$inst getMaster] getWidth]] * $row_height}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area + $tap_total) / ($core_width * $core_height)}]
report_to floorplan.txt \
  [format "scan flops swapped     %d" $swapped] \
  [format "standard cell area     %.1f um2" $cell_area] \
  [format "macro area             %.1f um2" $macro_area] \
  [format "tap cells              %d (%.1f um2)" $tap_cells $tap_total] \
  [format "core                   %.3f x %.3f um (%.1f um2)" $core_width $core_height [expr {$core_width * $core_height}]] \
  [format "die                    %.3f x %.3f um" $die_width $die_height] \
  [format "utilization            %.2f %%" $utilization] \
  [format "slot width             %.3f um, channel %.3f um" $slot_width $channel] \
  [format "register block         %d cells fenced west of x = %.2f um" $fenced [expr {$first_sram_x - $macro_halo}]]
puts [read [open $report_dir/floorplan.txt]]

save_stage floorplan
