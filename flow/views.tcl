# ==============================================================================
# views.tcl : abstract, timing model and parasitics of the block
# ==============================================================================
source flow/settings.tcl
set clock_tree_built 1

# ------------------------------------------------------------------------------
# Corner
# ------------------------------------------------------------------------------
# One corner a session. With the slow and fast libraries in one session, the
# fast model took the slow corner's minimum period, and it has been seen to
# take the slow clock-to-output too, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
if {![dict exists $corner_libs $corner]} {
    error "views.tcl: VIEW_CORNER is $corner, not one of [dict keys $corner_libs]"
}
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }

# ------------------------------------------------------------------------------
# Routed layout
# ------------------------------------------------------------------------------
read_db $flow_dir/fill.odb

# The corner's parasitics from the kit's extractor, as sign-off reads them,
# and the model is timed on the same file that the chip receives.
set view_dir $flow_dir/views
file mkdir $view_dir
set spef $flow_dir/parasitics/[lindex [split $corner _] 0].spef
read_spef $spef
file copy -force $spef $view_dir/${design}_$corner.spef
read_sdc constraints/czt_engine_views.sdc

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------
report_checks -path_delay min_max -digits 3 > $view_dir/paths_$corner.rpt
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
if {$corner eq "slow_1p08V_125C"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

    # The chip reads the constraints as resolved here, with no helper procs.
    write_sdc $view_dir/${design}_func.sdc
}
