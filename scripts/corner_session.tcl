source [file join [file dirname [info script]] .. flow nbr config.tcl]
source [file join [file dirname [info script]] .. flow extract.tcl]

set corner [string tolower $::env(CHECK_CORNER)]
set database $::env(CHECK_DB)
set mode_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : [dict get $mode_sdcs func]}]
if {$corner ni {ss tt ff}} {
  puts "FAIL  unknown corner $corner"
  exit 1
}

# LIBRARIES AND DATABASE
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _[string toupper $corner]_] $lib]
}
if {[file extension $database] eq ".def"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
source $platform_dir/setRC.tcl

# PARASITICS
# A routed database is extracted. Before routing, clock wires are estimated on
# M5 as the flow estimates them.
set routed 0
foreach net [[[[ord::get_db] getChip] getBlock] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef $::env(CHECK_SPEF)
  if {![file exists $spef]} {
    # OpenROAD's extraction, as sign-off's (flow/extract.tcl).
    if {[file extension $database] eq ".def"} {
      extract_spef $spef $database
    } else {
      extract_spef $spef
    }
  }
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# CONSTRAINTS
# Read as after the tree is built, so that port budgets count from the mean
# clock arrival. The parasitics are annotated again because the constraints'
# loads come after them.
set ::clock_tree_built 1
read_sdc $mode_sdc
puts "constraints $mode_sdc"
set_propagated_clock [all_clocks]
if {$routed} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
