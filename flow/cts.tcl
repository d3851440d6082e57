# ==============================================================================
# cts.tcl : clock trees and timing repair at both corners
# ==============================================================================
source flow/settings.tcl
open_stage detailed_place {slow fast}

set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# The banks are clocked ahead of their interface registers: the early edge
# gives the read data more of the cycle and takes a share of the macros' hold
# on their inputs, which delay cells cover for the rest. The tree builds this
# latency as skew and then takes it off the pins.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_CLK"]
set_clock_latency $sram_clock_early $sram_clock_pins

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
# Every driver of the tree, the outputs of the clock gates included,
# stays within the kit's fanout limit of 8.
clock_tree_synthesis \
    -sink_clustering_size $clock_fanout \
    -max_skew             $clock_max_skew \
    -latency_as_skew \
    -apply_ndr            none \
    -max_slew             $clock_max_slew

# Port budgets now count from the mean arrival of the tree.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

report_clock_skew
report_clock_latency -include_internal_latency

# ------------------------------------------------------------------------------
# Repair at both corners
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
set report_dir $flow_dir/reports
foreach corner {slow fast} {
    puts [format "Clock tree: %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 20 -digits 3 > $report_dir/cts_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $report_dir/cts_hold_paths.rpt
report_design_area
report_cell_usage

save_stage cts
