# ==============================================================================
# report_timing.tcl : placed timing at the slow corner
# ==============================================================================
source flow/settings.tcl
open_stage detailed_place

set report_dir $flow_dir/reports
file mkdir $report_dir

# The functional constraints carry the 5% derates and the 0.2 ns setup
# uncertainty. Clocks are ideal until the tree is built.
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
set channel [open $report_dir/place_summary.rpt w]
puts $channel "corner         slow_1p08V_125C"
puts $channel "mode           func"
puts $channel [format "setup_wns_ns   %.3f" [sta::worst_slack -max]]
puts $channel [format "setup_tns_ns   %.3f" [sta::total_negative_slack -max]]
puts $channel [format "hold_wns_ns    %.3f" [sta::worst_slack -min]]
close $channel
report_design_area >> $report_dir/place_summary.rpt
report_cell_usage >> $report_dir/place_summary.rpt

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 3 > $report_dir/place_setup_paths.rpt
report_checks -path_delay max -format end -group_path_count 1000000 -endpoint_path_count 1 \
    -digits 3 > $report_dir/place_setup_endpoints.rpt

# Hold into the SRAM inputs is what the macro clock latency and delay cells
# must cover later; it is listed here only to size that work.
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"]
report_checks -path_delay min -to $sram_inputs -group_path_count 20 -endpoint_path_count 1 \
    -digits 3 > $report_dir/place_sram_hold.rpt

report_failing_paths -format tsv -file $report_dir/place_failing.tsv

puts [format "Placed timing: WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
