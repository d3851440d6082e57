# ==============================================================================
# global_place.tcl : port buffers, global placement and electrical repair
# ==============================================================================
source flow/settings.tcl
open_stage pdn

set_routing_layers -signal $signal_layers

# ------------------------------------------------------------------------------
# Tie cells
# ------------------------------------------------------------------------------
# Each constant input first gets a tie cell of its own, placed with its load;
# the electrical repair after placement merges neighbours that can share one.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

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
report_cell_usage
save_stage global_place
