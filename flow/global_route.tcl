# ==============================================================================
# global_route.tcl : global routes of every net
# ==============================================================================
source flow/settings.tcl
set clock_tree_built 1
open_stage cts {slow fast}

# ------------------------------------------------------------------------------
# Routing capacity
# ------------------------------------------------------------------------------
# Metal2 and Metal3 carry the pin access and the short wires, so their
# capacity is cut most. Metal4 and TopMetal1 keep more for the wires that
# pass the kernel banks' ends and cross over them: both overflowed with the
# usual 0.5 and 0.15. Cuts of 0.65 and 0.35 on Metal2 and Metal3 left the
# first routes 61 tracks over capacity, and 0.45 and 0.25 left 2, at no cost
# in detailed routing time at this size.
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2    0.45
set_global_routing_layer_adjustment Metal3    0.25
set_global_routing_layer_adjustment Metal4    0.05
set_global_routing_layer_adjustment Metal5    0.10
set_global_routing_layer_adjustment TopMetal1 0.05

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
# No repair follows here. Buffers added on the global routes left the routes
# over capacity around them (151 tracks after a second full route), while the
# extracted timing after detailed routing missed by no more than the ECO
# stage repairs.
set report_dir $flow_dir/reports
set congestion_file $report_dir/congestion.rpt
file delete -force $congestion_file
global_route -congestion_report_file $congestion_file -congestion_iterations 100 -verbose

# The router writes the congestion report only for a route that overflows.
set overflow 0
if {[file exists $congestion_file]} {
    set channel [open $congestion_file]
    set overflow [regexp -all -line {^violation type} [read $channel]]
    close $channel
}
set channel [open $report_dir/global_route_overflow.rpt w]
puts $channel "global_route_overflow_edges $overflow"
close $channel
puts "Global route: $overflow gcell edges over capacity"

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
