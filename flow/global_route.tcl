# ==============================================================================
# global_route.tcl : global routes and repair on them
# ==============================================================================
source flow/settings.tcl
set clock_tree_built 1
open_stage cts {slow fast}

# ------------------------------------------------------------------------------
# Routing capacity
# ------------------------------------------------------------------------------
# Metal2 and Metal3 carry the pin access and the short wires, so their
# capacity is cut most; crowding Metal2 slows the detailed router. Metal3
# keeps more than Metal2 for the wires that leave the kernel channels, and
# Metal4 and TopMetal1 keep more for those that pass the kernel banks' ends
# and cross over them: both overflowed with the usual 0.5 and 0.15.
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2    0.65
set_global_routing_layer_adjustment Metal3    0.35
set_global_routing_layer_adjustment Metal4    0.10
set_global_routing_layer_adjustment Metal5    0.15
set_global_routing_layer_adjustment TopMetal1 0.10

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
set report_dir $flow_dir/reports
global_route -congestion_report_file $report_dir/congestion.rpt -congestion_iterations 100 -verbose

# ------------------------------------------------------------------------------
# Repair on the routes
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
foreach corner {slow fast} {
    puts [format "Global route: %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 20 -digits 3 > $report_dir/global_route_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $report_dir/global_route_hold_paths.rpt
report_design_area

save_stage global_route
write_def $flow_dir/global_route.def
