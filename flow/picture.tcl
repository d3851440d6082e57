# ==============================================================================
# picture.tcl : layout picture of a stage for review
# ==============================================================================
# openroad -gui cannot read the layout database, so the picture is drawn from
# the stage's DEF. Without the GUI every layer is drawn.
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

set area {}
if {[info exists ::env(PICTURE_AREA)]} { set area [list -area $::env(PICTURE_AREA)] }
set width 2400
if {[info exists ::env(PICTURE_WIDTH)]} { set width $::env(PICTURE_WIDTH) }
save_image -width $width {*}$area $::env(PICTURE_PNG)
