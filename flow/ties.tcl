# ==============================================================================
# ties.tcl : shared tie cells for constant flip-flop inputs
# ==============================================================================
source flow/settings.tcl
open_stage scan_stitch

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Flip-flop ties
# ------------------------------------------------------------------------------
# Ties that hold one flip-flop pin each, by polarity and by the band group
# that the tie stands in. The ties of SRAM pins are kept from repair and
# stay with their pins.
set loads {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(tielo|tiehi)$} $master -> polarity]} continue
    if {[$inst isDoNotTouch]} continue
    set group [$inst getGroup]
    set key [list $polarity [expr {$group eq "NULL" ? "" : [$group getName]}]]
    set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set others [lmap iterm [$net getITerms] { if {$iterm ne $output} { set iterm } else continue }]
    if {[llength $others] != 1} continue
    set load [lindex $others 0]
    if {![string match sg13g2_*df* [[[$load getInst] getMaster] getName]]} continue
    set box [$load getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend loads $key [list $load $inst $x $y]
}

# ------------------------------------------------------------------------------
# Order along a Hilbert curve
# ------------------------------------------------------------------------------
# Loads that follow each other on the curve lie close together, so runs of
# it make compact groups.
proc hilbert_index {order x y} {
    set index 0
    for {set side [expr {$order / 2}]} {$side > 0} {set side [expr {$side / 2}]} {
        set rx [expr {($x & $side) > 0}]
        set ry [expr {($y & $side) > 0}]
        incr index [expr {$side * $side * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$order - 1 - $x}]
                set y [expr {$order - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

set cell_size [expr {round($row_height * $dbu)}]
set die       [$block getDieArea]
set order     1
while {$order * $cell_size < max([$die dx], [$die dy])} { set order [expr {$order * 2}] }

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------
# A group closes when one more load would exceed the fanout or widen its box
# beyond the share distance. Its first tie moves to the box centre and takes
# the other loads; their ties go. Each kept tie is kept from repair, which
# would otherwise give the loads one tie each again.
set span        [expr {round($tie_share_distance * $dbu)}]
set before      0
set after       0
set longest     0
set farthest    0
set site_units  [expr {round($site_width * $dbu)}]
set row_units   [expr {round($row_height * $dbu)}]
set core        [$block getCoreArea]

proc close_group {group} {
    global before after longest farthest site_units row_units core
    if {![llength $group]} return
    set xs [lmap entry $group { lindex $entry 2 }]
    set ys [lmap entry $group { lindex $entry 3 }]
    set x_low [tcl::mathfunc::min {*}$xs]
    set x_high [tcl::mathfunc::max {*}$xs]
    set y_low [tcl::mathfunc::min {*}$ys]
    set y_high [tcl::mathfunc::max {*}$ys]
    lassign [lindex $group 0] - tie
    set net [[lindex [lmap iterm [$tie getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] getNet]

    foreach entry [lrange $group 1 end] {
        lassign $entry load other
        set old [$load getNet]
        $load disconnect
        $load connect $net
        foreach iterm [$other getITerms] { if {[$iterm getNet] ne "NULL"} { $iterm disconnect } }
        odb::dbInst_destroy $other
        if {![llength [$old getITerms]]} { odb::dbNet_destroy $old }
    }

    set width [[$tie getMaster] getWidth]
    set x [expr {($x_low + $x_high) / 2 - $width / 2}]
    set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_units) * $site_units}]
    set y [expr {[$core yMin] + round(double(($y_low + $y_high) / 2 - [$core yMin]) / $row_units) * $row_units}]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1

    set centre_x [expr {$x + $width / 2}]
    foreach entry $group {
        lassign $entry - - load_x load_y
        set farthest [expr {max($farthest, abs($load_x - $centre_x) + abs($load_y - $y))}]
    }
    set longest [expr {max($longest, $x_high - $x_low + $y_high - $y_low)}]
    incr before [llength $group]
    incr after
}

foreach key [lsort [dict keys $loads]] {
    set sorted [lsort -integer -index 0 [lmap entry [dict get $loads $key] {
        lassign $entry - - x y
        list [hilbert_index $order [expr {$x / $cell_size}] [expr {$y / $cell_size}]] {*}$entry
    }]]
    set group {}
    foreach entry $sorted {
        set entry [lrange $entry 1 end]
        lassign $entry - - x y
        if {[llength $group]} {
            set xs [concat [lmap item $group { lindex $item 2 }] $x]
            set ys [concat [lmap item $group { lindex $item 3 }] $y]
            set box_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
            set box_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            if {[llength $group] >= $tie_share_fanout || $box_x > $span || $box_y > $span} {
                close_group $group
                set group {}
            }
        }
        lappend group $entry
    }
    close_group $group
}

puts [format "Ties: %d flip-flop ties shared as %d, longest tie net %.1f um (half perimeter), farthest load %.1f um" \
    $before $after [expr {double($longest) / $dbu}] [expr {double($farthest) / $dbu}]]

set counts {}
foreach master {sg13g2_tielo sg13g2_tiehi} {
    set count 0
    foreach inst [$block getInsts] { if {[[$inst getMaster] getName] eq $master} { incr count } }
    lappend counts "$master $count"
}
puts "Ties: [join $counts {, }]"

save_stage ties
