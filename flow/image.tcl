# Picture of a saved layout, drawn by OpenROAD from its DEF.
source [file join [file dirname [info script]] nbr config.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Supplies, fill and taps hide the cells at this size.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::fit
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
