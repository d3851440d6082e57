# ==============================================================================
# detailed_place.tcl : legal placement
# ==============================================================================
source flow/settings.tcl
open_stage scan_stitch

detailed_placement
optimize_mirroring
check_placement -verbose

report_design_area
save_stage detailed_place
write_def $flow_dir/detailed_place.def
