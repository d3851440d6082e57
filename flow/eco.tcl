# ==============================================================================
# eco.tcl : timing repair on extracted routes
# ==============================================================================
source flow/settings.tcl
set clock_tree_built 1
open_stage detailed_route {slow fast}

set_routing_layers -signal $signal_layers

# One extraction serves both corners here, so it takes the slow corner's
# capacitance, against which setup is repaired.
set rules [corner_rules slow]

# ------------------------------------------------------------------------------
# Before
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $rules -for_timing
foreach corner {slow fast} {
    puts [format "ECO start: %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner]]
}

# ------------------------------------------------------------------------------
# Repair, route and extract again
# ------------------------------------------------------------------------------
# Each round is routed and extracted; a round that loses is taken back.
repair_routed_timing \
    -rounds       4 \
    -setup_margin $eco_setup_margin \
    -hold_margin  $eco_hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -design_args  [list -cap_margin $cap_margin -slew_margin $slew_margin] \
    -route_args   [list -output_drc $flow_dir/reports/eco_drc.rpt]

# ------------------------------------------------------------------------------
# Hold on the fast corner's capacitance
# ------------------------------------------------------------------------------
# Hold above was read on the slow corner's capacitance, which can read short
# paths slower than sign-off does at the fast corner. It is read again on the
# fast corner's, and repaired there if it falls under the margin.
set fast_rules [corner_rules fast]
extract_parasitics -ext_model_file $fast_rules -for_timing
set fast_hold [sta::worst_slack -min -corner fast]
puts [format "ECO hold on the fast corner's capacitance: %.3f ns" $fast_hold]
if {$fast_hold < $eco_hold_margin} {
    repair_routed_timing \
        -rounds       2 \
        -setup_margin $eco_setup_margin \
        -hold_margin  $eco_hold_margin \
        -extract_args [list -ext_model_file $fast_rules] \
        -design_args  [list -cap_margin $cap_margin -slew_margin $slew_margin] \
        -route_args   [list -output_drc $flow_dir/reports/eco_hold_drc.rpt]
}

# ------------------------------------------------------------------------------
# After
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $rules -for_timing
foreach corner {slow fast} {
    puts [format "ECO end: %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner]]
}
check_antennas -report_file $flow_dir/reports/antenna_eco.rpt
check_placement -verbose

save_stage eco
