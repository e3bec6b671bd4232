source [file join [file dirname [info script]] nbr config.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Supplies hide everything else at this size. Cells are too small to draw, so
# a placement is shown by its density.
set options {{Nets/Power false} {Nets/Ground false} {Instances/Physical/* false}}
if {[info exists ::env(IMAGE_DENSITY)]} {
  lappend options {{Heat Maps/Placement Density} true}
}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -width $::env(IMAGE_WIDTH) {*}$arguments $::env(IMAGE_PNG)
