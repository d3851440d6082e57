# ==============================================================================
# shift_constraints.tcl : shift constraints resolved on the routed layout
# ==============================================================================
source flow/settings.tcl
set clock_tree_built 1

foreach lib $slow_libs { read_liberty $lib }
read_db $flow_dir/fill.odb
read_spef $flow_dir/parasitics/slow.spef

# The chip has no helper procs, so the reference registers are written out.
read_sdc $shift_sdc
file mkdir $flow_dir/views
write_sdc $flow_dir/views/${design}_shift.sdc
