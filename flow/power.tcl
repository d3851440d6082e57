# ------------------------------------------------------------------
# power.tcl   power of a stage in the workload window
# ------------------------------------------------------------------
source flow/settings.tcl

set stage    $::env(POWER_STAGE)
set work_dir $::env(POWER_WORK)

# ------------------------------------------------------------------
# Stage at the typical corner
# ------------------------------------------------------------------
# The routed layout is read from the filled database, from which final.v
# and the extracted DEF were written.
set database [dict get {detailed_place detailed_place cts cts global_route global_route final fill} $stage]
set clock_tree_built [expr {$stage ne "detailed_place"}]
open_stage $database typ

switch $stage {
    detailed_place - cts { estimate_parasitics -placement }
    global_route         { estimate_parasitics -global_routing }
    final                { read_spef $flow_dir/parasitics/typ.spef }
}
if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Activity and power
# ------------------------------------------------------------------
read_saif -scope power_window_tb/u_bench/dut $work_dir/pins.saif
report_activity_annotation > $work_dir/annotation.rpt
report_power -corner typ -digits 6 -format json > $work_dir/power.json
