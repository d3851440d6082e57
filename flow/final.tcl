# ==============================================================================
# final.tcl : final DEF, netlist and timing reports
# ==============================================================================
source flow/settings.tcl
set clock_tree_built 1
open_stage fill

set report_dir $flow_dir/reports

# ------------------------------------------------------------------------------
# Layout and netlist
# ------------------------------------------------------------------------------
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
# Area and cells
# ------------------------------------------------------------------------------
# Timing is reported by its own stages, on sign-off's extraction.
report_design_area > $report_dir/final_area.rpt
report_cell_usage >> $report_dir/final_area.rpt
