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
set typ_libs [list \
    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $sram_dir/lib/${work_bank_master}_typ_1p20V_25C.lib \
    $sram_dir/lib/${kernel_bank_master}_typ_1p20V_25C.lib]
set corner_libs [dict create \
    slow_1p08V_125C $slow_libs \
    typ_1p20V_25C   $typ_libs \
    fast_1p32V_m40C $fast_libs]

set corner $::env(VIEW_CORNER)
if {![dict exists $corner_libs $corner]} {
    error "views.tcl: VIEW_CORNER is $corner, not one of [dict keys $corner_libs]"
}
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }

# ------------------------------------------------------------------------------
# Routed layout
# ------------------------------------------------------------------------------
read_db $flow_dir/fill.odb
read_sdc constraints/czt_engine_views.sdc
source $platform_dir/setRC.tcl
set tech [ord::get_db_tech]
foreach {layer ohms} $via_resistance { [$tech findLayer $layer] setResistance $ohms }

set view_dir $flow_dir/views
file mkdir $view_dir

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The model is timed on the SPEF as written, so both views carry the same RC.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/${design}_$corner.spef
read_spef $view_dir/${design}_$corner.spef

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------
report_checks -path_delay min_max -digits 3 > $flow_dir/reports/views_${corner}_paths.rpt
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
if {$corner eq "slow_1p08V_125C"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

    # The chip reads the constraints as resolved here, with no helper procs.
    write_sdc $view_dir/${design}_func.sdc
}
