source flow/nbr/config.tcl

set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(THREADS)

# LIBRARIES
foreach lib $slow_libs {
  read_liberty $lib
}
set_dont_use $dont_use

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# REGISTERS AND POLARITY
# Registers stay one for one with the RTL, in their own polarity, so that the
# equivalence and structure checks can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top {*}$::env(SYNTH_FILES)
link_design $top
read_sdc -read_dir /opt/signoff $flow_sdc

# The inner stages guide the equivalence checker and leave the netlist as it is.
set stages {}
if {[info exists ::env(SYNTH_STAGES)]} {
  set stages [list -stages $::env(SYNTH_STAGES)]
}
synthesize -effort $synth_effort {*}$stages

# REPORTS
report_results > $reports/synth-results.txt
report_cell_usage -flat > $reports/synth-cells.txt
report_checks -path_count 20 -group_path_count 5 > $reports/synth-paths.txt
report_estimate -path_count 10 > $reports/synth-estimate.txt

write_netlist -flat $netlist
