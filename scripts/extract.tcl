# Parasitic extraction of a routed DEF by OpenROAD, as the sign-off's own
# extraction runs it: the platform's RC rules with one process corner, and the
# platform's resistance of each via cut set on the technology first. The
# router's built-in extraction gave 9.6% more capacitance than this on the
# same layout and read hold at FF about 5 ps better than sign-off (run
# hold-gap-1), so every extraction of the flow, the own checks and the views
# is made here.
#
#   openroad -no_splash -threads 1 -exit scripts/extract.tcl
#   env: EXTRACT_DEF (routed DEF), EXTRACT_SPEF (output), FLOW_HOME
#   flow/extract.tcl calls it from the flow's and the checks' sessions.
source [file join [file dirname [info script]] .. flow nbr config.tcl]

foreach name {EXTRACT_DEF EXTRACT_SPEF} {
  if {![info exists ::env($name)]} {
    puts "Error: $name is not set"
    exit 1
  }
}
if {[catch {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  read_def $::env(EXTRACT_DEF)
  foreach {layer ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(EXTRACT_SPEF).part
  # The date of writing is left out, so that the same layout gives the same file.
  exec sed -i {s/^\*DATE .*/*DATE ""/} $::env(EXTRACT_SPEF).part
  file rename -force $::env(EXTRACT_SPEF).part $::env(EXTRACT_SPEF)
} message]} {
  puts "Error: $message"
  exit 1
}
puts "extracted $::env(EXTRACT_DEF) into $::env(EXTRACT_SPEF)"
