# ==============================================================================
# detailed_place.tcl : legal placement
# ==============================================================================
source flow/settings.tcl
open_stage ties

detailed_placement

# ------------------------------------------------------------------------------
# Shared flip-flop ties
# ------------------------------------------------------------------------------
# The ties stage groups loads on their global placement. Where legalization
# then moves a shared tie or a load out of the share distance, the tie goes
# back to the centre of its loads and is legalized again.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set limit [expr {$tie_share_distance * $dbu}]
set core  [$block getCoreArea]

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc flip_flop_tie_loads {inst} {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]] || ![$inst isDoNotTouch]} { return {} }
    if {[string match $::spare_prefix* [$inst getName]]} { return {} }
    set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    if {[$output getNet] eq "NULL"} { return {} }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
        if {$iterm eq $output} continue
        if {[[[$iterm getInst] getMaster] isBlock]} { return {} }
        lappend loads $iterm
    }
    list $output $loads
}

proc farthest_load {output loads} {
    lassign [pin_centre $output] tie_x tie_y
    set farthest 0
    foreach load $loads {
        lassign [pin_centre $load] x y
        set farthest [expr {max($farthest, abs($x - $tie_x) + abs($y - $tie_y))}]
    }
    return $farthest
}

set moved 0
foreach inst [$block getInsts] {
    lassign [flip_flop_tie_loads $inst] output loads
    if {![llength $loads] || [farthest_load $output $loads] <= $limit} continue
    set xs [lmap load $loads { lindex [pin_centre $load] 0 }]
    set ys [lmap load $loads { lindex [pin_centre $load] 1 }]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set site [expr {round($site_width * $dbu)}]
    set row  [expr {round($row_height * $dbu)}]
    $inst setLocation [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}] \
                      [expr {[$core yMin] + (($y - [$core yMin]) / $row) * $row}]
    incr moved
}
if {$moved} {
    detailed_placement
}

set worst 0
foreach inst [$block getInsts] {
    lassign [flip_flop_tie_loads $inst] output loads
    if {[llength $loads]} { set worst [expr {max($worst, [farthest_load $output $loads])}] }
}
puts [format "Detailed place: %d shared ties moved back to their loads, farthest load %.1f um" \
    $moved [expr {double($worst) / $dbu}]]

optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# SRAM pin ties
# ------------------------------------------------------------------------------
# Each SRAM pin's tie stays where legalization put it in the bank's band, so
# that the later legalizations of the clock tree and ECO stages cannot push
# it out of the band, away from its pin.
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
