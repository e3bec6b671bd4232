source [file join [file dirname [info script]] nbr config.tcl]

set build_dir $::env(BUILD_DIR)

# HOOKS
# A router may give hold repair options of its own (see tools/).
proc hold_repair_options {} {
  return {}
}
if {[info exists ::env(ROUTER_HOOKS)] && $::env(ROUTER_HOOKS) ne ""} {
  source $::env(ROUTER_HOOKS)
}
set report_dir $build_dir/reports
file mkdir $report_dir

proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc read_physical {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

proc load_stage {name} {
  read_libraries
  read_db $::build_dir/$name.odb
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

proc timing_setup {} {
  read_sdc $::flow_sdc
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use
}

proc um {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc block {} {
  [[ord::get_db] getChip] getBlock
}

proc report_to {file args} {
  set channel [open $::report_dir/$file w]
  puts $channel [join $args \n]
  close $channel
}
