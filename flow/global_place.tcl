# ==============================================================================
# global_place.tcl : port buffers, global placement and electrical repair
# ==============================================================================
source flow/settings.tcl
open_stage pdn

set_routing_layers -signal $signal_layers

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Every switching port gets a buffer of its own, so the outside sees one
# driver and one load.
buffer_ports

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density

# ------------------------------------------------------------------------------
# Slew, capacitance and fan-out
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_design

report_design_area
save_stage global_place
