source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

set corner [string tolower $::env(VIEWS_CORNER)]
set view_dir $::env(VIEWS_DIR)
set name [string toupper $corner]

# LIBRARIES AND DATABASE
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_db $build_dir/final.odb
source $platform_dir/setRC.tcl

# LAYOUT VIEWS
# The abstract and the netlist are the same at every corner, so only the slow
# session writes them.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
  write_verilog -remove_cells [concat $fill_cells [list $tap_master]] $view_dir/$top.v
}

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/${top}_$name.spef
read_spef $view_dir/${top}_$name.spef

# CONSTRAINTS
# The copy has no set_driving_cell: the model would add the driver of each
# input, the clock ports' too, to every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# TIMING VIEW
write_timing_model -library_name ${top}_$name -cell_name $top $view_dir/${top}_$name.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
