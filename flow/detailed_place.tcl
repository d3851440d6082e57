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

# ------------------------------------------------------------------------------
# Shares split
# ------------------------------------------------------------------------------
# The loads of a share can spread apart in legalization since the ties
# stage grouped them, and a tie at their centre then still leaves some
# beyond the distance. Those loads are grouped again in boxes of the share
# distance, and each box takes a tie of its own at its centre, of the same
# master, in the band group of its loads and kept from repair. The ties are
# legalized again, and a round is repeated while loads are left.
proc far_groups {output loads limit} {
    lassign [pin_centre $output] tie_x tie_y
    set groups {}
    foreach load $loads {
        lassign [pin_centre $load] x y
        if {abs($x - $tie_x) + abs($y - $tie_y) <= $limit} continue
        set joined 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index] x0 y0 x1 y1 members
            set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
            if {[lindex $box 2] - [lindex $box 0] > $limit || [lindex $box 3] - [lindex $box 1] > $limit} continue
            lset groups $index [list {*}$box [concat $members [list $load]]]
            set joined 1
            break
        }
        if {!$joined} { lappend groups [list $x $y $x $y [list $load]] }
    }
    return $groups
}

proc split_share {inst group} {
    lassign $group x0 y0 x1 y1 loads
    set first [[lindex $loads 0] getInst]
    set name [$first getName]_tie
    for {set number 1} {[$::block findInst $name] ne "NULL"} {incr number} { set name [$first getName]_tie$number }
    set tie [odb::dbInst_create $::block [$inst getMaster] $name]
    if {[$first getGroup] ne "NULL"} { [$first getGroup] addInst $tie }
    set net [odb::dbNet_create $::block ${name}_net]
    foreach iterm [$tie getITerms] { if {[$iterm isOutputSignal]} { $iterm connect $net } }
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    set site [expr {round($::site_width * $::dbu)}]
    set row  [expr {round($::row_height * $::dbu)}]
    set x [expr {($x0 + $x1) / 2 - [[$inst getMaster] getWidth] / 2}]
    set y [expr {($y0 + $y1) / 2}]
    $tie setOrient [$inst getOrient]
    $tie setLocation [expr {[$::core xMin] + (($x - [$::core xMin]) / $site) * $site}] \
                     [expr {[$::core yMin] + (($y - [$::core yMin]) / $row) * $row}]
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
}

set split 0
if {$tie_share_split} {
    for {set round 0} {$round < 3} {incr round} {
        set made 0
        foreach inst [$block getInsts] {
            lassign [flip_flop_tie_loads $inst] output loads
            if {![llength $loads]} continue
            foreach group [far_groups $output $loads $limit] {
                split_share $inst $group
                incr made
            }
        }
        if {!$made} break
        incr split $made
        detailed_placement
    }
}

set worst 0
foreach inst [$block getInsts] {
    lassign [flip_flop_tie_loads $inst] output loads
    if {[llength $loads]} { set worst [expr {max($worst, [farthest_load $output $loads])}] }
}
puts [format "Detailed place: %d shared ties moved back to their loads, %d ties added to split shares, farthest load %.1f um" \
    $moved $split [expr {double($worst) / $dbu}]]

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
