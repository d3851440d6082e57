# ==============================================================================
# final.tcl : final DEF, netlist and timing reports
# ==============================================================================
source flow/settings.tcl
set clock_tree_built 1
open_stage fill {slow fast}

set report_dir $flow_dir/reports

# ------------------------------------------------------------------------------
# Layout and netlist
# ------------------------------------------------------------------------------
# The DEF is written before extraction, which would drop the router's patches.
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
write_verilog -include_pwr_gnd $flow_dir/final_power.v

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check_placement -verbose
check_antennas -report_file $report_dir/antenna_final.rpt
detailed_route -check_only -output_drc $report_dir/final_drc.rpt

# ------------------------------------------------------------------------------
# Timing on extracted routes
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

set channel [open $report_dir/final_summary.rpt w]
foreach corner {slow fast} {
    puts $channel [format "%-6s setup_wns_ns %7.3f  setup_tns_ns %9.3f  hold_wns_ns %7.3f" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner]]
}
close $channel
report_design_area >> $report_dir/final_summary.rpt
report_cell_usage >> $report_dir/final_summary.rpt

report_checks -path_delay max -group_path_count 20 -digits 3 > $report_dir/final_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $report_dir/final_hold_paths.rpt
report_checks -path_delay max -format end -group_path_count 1000000 -endpoint_path_count 1 \
    -digits 3 > $report_dir/final_setup_endpoints.rpt
