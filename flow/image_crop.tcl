source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(IMAGE_DEF)

# fill and cell outlines without names, so single shapes show
gui::set_display_controls "Shape Types/Fills" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
save_image -area $::env(IMAGE_AREA) -width 1600 $::env(IMAGE_PNG)
