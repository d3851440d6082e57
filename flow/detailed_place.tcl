# ==============================================================================
# detailed_place.tcl : legal placement
# ==============================================================================
source flow/settings.tcl
open_stage ties

detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# SRAM pin ties
# ------------------------------------------------------------------------------
# Each SRAM pin's tie stays where legalization put it in the bank's band, so
# that the later legalizations of the clock tree and ECO stages cannot push
# it out of the band, away from its pin.
set block [ord::get_db_block]
set fixed 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [$inst getGroup] eq "NULL"} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[[[$load getInst] getMaster] isBlock]} {
                $inst setPlacementStatus FIRM
                incr fixed
                break
            }
        }
    }
}
puts "Detailed place: $fixed SRAM pin ties fixed in their bands"

report_design_area
save_stage detailed_place
write_def $flow_dir/detailed_place.def
