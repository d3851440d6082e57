# ==============================================================================
# detailed_route.tcl : detailed routing
# ==============================================================================
source flow/settings.tcl
set clock_tree_built 1
open_stage antenna {slow fast}

set_routing_layers -signal $signal_layers

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
set report_dir $flow_dir/reports
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check_antennas -report_file $report_dir/antenna_route.rpt
check_wiring

save_stage detailed_route
write_def $flow_dir/detailed_route.def
