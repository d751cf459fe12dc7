source [file dirname [info script]]/../flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Pins" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Instances/names" visible true
save_image -resolution $::env(RESOLUTION) $::env(IMAGE)
