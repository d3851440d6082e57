# ==============================================================================
# extract.tcl : parasitics of the routed layout at each corner
# ==============================================================================
source flow/settings.tcl

# ------------------------------------------------------------------------------
# Routed layout
# ------------------------------------------------------------------------------
# The kit's extractor on the routed DEF, as sign-off runs it. The layout
# tool's own extraction read single nets up to 8% above it, and endpoints
# up to 0.16 ns below sign-off's slack.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_def $flow_dir/final.def

set tech [ord::get_db_tech]
foreach {layer ohms} $via_resistance { [$tech findLayer $layer] setResistance $ohms }

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
set parasitics_dir $flow_dir/parasitics
file mkdir $parasitics_dir
extract_parasitics -ext_model_file $rc_rules
write_spef $parasitics_dir/nominal.spef

# Each corner's file differs from the nominal one in its unit line alone,
# which carries the corner's capacitance factor.
set source [open $parasitics_dir/nominal.spef]
set text [read $source]
close $source
foreach {corner factor} $rc_capacitance {
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF" scaled] != 1} {
        error "extract.tcl: no unit line '*C_UNIT 1 PF' in the nominal parasitics"
    }
    set target [open $parasitics_dir/$corner.spef.tmp w]
    puts -nonewline $target $scaled
    close $target
    file rename -force $parasitics_dir/$corner.spef.tmp $parasitics_dir/$corner.spef
}

# The list of files is written last, so that it stands only for a whole run.
set channel [open $flow_dir/reports/parasitics.rpt w]
foreach {corner factor} $rc_capacitance {
    puts $channel [format "%-5s capacitance x%-5s %s" $corner $factor $parasitics_dir/$corner.spef]
}
close $channel
