# ==============================================================================
# antenna.tcl : antenna repair on the global routes
# ==============================================================================
source flow/settings.tcl
set clock_tree_built 1
open_stage global_route {slow fast}

set_routing_layers -signal $signal_layers

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# A margin below the rule leaves room for the detours of detailed routing.
repair_antennas $diode_cell -ratio_margin 20
check_antennas -report_file $flow_dir/reports/antenna_global.rpt
check_placement -verbose

save_stage antenna
