# ==============================================================================
# fill.tcl : filler cells in the empty sites
# ==============================================================================
source flow/settings.tcl
set clock_tree_built 1
open_stage eco

# Plain fill only: the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

save_stage fill
