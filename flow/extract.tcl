# EXTRACTION
# Every extraction of a routed layout (the flow's rounds, the own checks and
# the views) runs in OpenROAD by scripts/extract.tcl, which sets the same via
# resistances, process corner and RC rules as the sign-off's extraction and so
# writes the same SPEF (run hold-gap-1). The router's built-in extraction gave
# 9.6% more capacitance on the same layout, and the flow then read hold at FF
# about 5 ps better than sign-off.
#
# extract_spef SPEF ?DEF?: writes the loaded block as DEF (or takes DEF as
# given), extracts it into SPEF, and fails when the extraction does.
set extractor {openroad -no_splash -threads 1 -exit}
set extract_script [file normalize [file join [file dirname [info script]] .. scripts extract.tcl]]

proc extract_spef {spef {def ""}} {
  if {$def eq ""} {
    set def $spef.def
    write_def $def
    set written 1
  } else {
    set written 0
  }
  set ::env(EXTRACT_DEF) [file normalize $def]
  set ::env(EXTRACT_SPEF) [file normalize $spef]
  set log $spef.log
  if {[catch {exec {*}$::extractor $::extract_script > $log 2>@1} message]} {
    puts "Error: extraction of $def failed ($message); see $log"
    exit 1
  }
  if {![file exists $spef]} {
    puts "Error: extraction of $def wrote no $spef; see $log"
    exit 1
  }
  if {$written} { file delete $def }
  # The log is kept only when the extraction fails; its summary goes to the
  # session's own log.
  set channel [open $log]
  foreach line [split [read $channel] \n] {
    if {[string match {*RCX-0045*} $line]} { puts $line }
  }
  close $channel
  file delete $log
  puts "extracted by OpenROAD: $spef"
}
