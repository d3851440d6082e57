# ==============================================================================
# picture.tcl : layout picture of a stage for review
# ==============================================================================
# openroad -gui cannot read the layout database, so the picture is drawn from
# the stage's DEF.
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Layers/Metal5" visible true
gui::set_display_controls "Layers/Metal4" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
set area {}
if {[info exists ::env(PICTURE_AREA)]} { set area [list -area $::env(PICTURE_AREA)] }
save_image -width 2400 {*}$area $::env(PICTURE_PNG)
