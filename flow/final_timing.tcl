# ==============================================================================
# final_timing.tcl : routed timing of one mode at one corner
# ==============================================================================
source flow/settings.tcl
set clock_tree_built 1

# ------------------------------------------------------------------------------
# Mode and corner
# ------------------------------------------------------------------------------
# One mode at one corner a session, with only that corner's libraries and
# parasitics loaded, as sign-off times them.
set mode   $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set mode_sdc [dict create func $func_sdc shift $shift_sdc]
if {![dict exists $mode_sdc $mode] || ![dict exists $corner_libs $corner]} {
    error "final_timing.tcl: no mode $mode or corner $corner"
}
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }

# ------------------------------------------------------------------------------
# Routed layout
# ------------------------------------------------------------------------------
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_def $flow_dir/final.def
read_spef $flow_dir/parasitics/[lindex [split $corner _] 0].spef

# The committed constraints as they stand, without the layout's own changes.
# They are read on extracted wires, because the port budgets take the clock
# arrival of a reference register that is chosen on them.
read_sdc [dict get $mode_sdc $mode]

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
set report_dir $flow_dir/reports/timing/${mode}_$corner
file mkdir $report_dir

report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
    -digits 3 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} \
    -digits 3 > $report_dir/hold.rpt
report_checks -path_delay max -format end -group_path_count 1000000 -endpoint_path_count 1 \
    -digits 3 > $report_dir/setup_endpoints.rpt

# The summary is written last, so that it stands only for a whole session.
set channel [open $flow_dir/reports/timing_${mode}_$corner.rpt w]
puts $channel [format "%-6s %-16s setup_wns_ns %8.3f  setup_tns_ns %9.3f  hold_wns_ns %8.3f" $mode $corner \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
close $channel
