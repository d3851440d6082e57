# ------------------------------------------------------------------
# power_netlist.tcl   netlist of a stage for the workload run
# ------------------------------------------------------------------
source flow/settings.tcl

read_db $flow_dir/$::env(POWER_STAGE).odb
write_verilog $::env(POWER_NETLIST)
