# ==============================================================================
# spares.tcl : spare-cell clusters for metal-only ECOs
# ==============================================================================
source flow/settings.tcl
open_stage pdn

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site  [expr {round($site_width * $dbu)}]
set core_x0 [[$block getCoreArea] xMin]
set row_h [expr {round($row_height * $dbu)}]

# ------------------------------------------------------------------------------
# Cluster footprint
# ------------------------------------------------------------------------------
# Two abutting rows: the flip-flop row and the gate row, each with its ties
# at the end.
set cluster_width 0
foreach row_cells [list $spare_flop_row $spare_gate_row] {
    set width 0
    foreach {role master} $row_cells { incr width [[$db findMaster $master] getWidth] }
    set cluster_width [expr {max($cluster_width, $width)}]
}
set cluster_width [expr {(($cluster_width + $site - 1) / $site) * $site}]
set spacing [expr {round($spare_spacing * $dbu)}]

# ------------------------------------------------------------------------------
# Free intervals of each row
# ------------------------------------------------------------------------------
# Row pieces after the macro cuts, less the placement blockages. Band rows
# are kept apart: a cluster stands either wholly in one band, as a member of
# its group, or wholly outside every band.
proc subtract {intervals x0 x1} {
    set result {}
    foreach interval $intervals {
        lassign $interval a b
        if {$x1 <= $a || $x0 >= $b} { lappend result $interval; continue }
        if {$x0 > $a} { lappend result [list $a $x0] }
        if {$x1 < $b} { lappend result [list $x1 $b] }
    }
    return $result
}

proc intersect {first second} {
    set result {}
    foreach p $first {
        lassign $p a b
        foreach q $second {
            lassign $q c d
            set lo [expr {max($a, $c)}]
            set hi [expr {min($b, $d)}]
            if {$hi > $lo} { lappend result [list $lo $hi] }
        }
    }
    return $result
}

set free [dict create]
set orient [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend free [$box yMin] [list [$box xMin] [$box xMax]]
    dict set orient [$box yMin] [$row getOrient]
}

foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    dict for {y intervals} $free {
        if {$y + $row_h <= [$box yMin] || $y >= [$box yMax]} continue
        dict set free $y [subtract $intervals [$box xMin] [$box xMax]]
    }
}

set bands {}
foreach region [$block getRegions] {
    lappend bands [$region getName] [lindex [$region getBoundaries] 0]
}

# Interval list of row y inside band box, or outside every band
proc row_space {y band} {
    set intervals [dict get $::free $y]
    foreach {name box} $::bands {
        set inside [expr {$y >= [$box yMin] && $y + $::row_h <= [$box yMax]}]
        set touches [expr {$y < [$box yMax] && $y + $::row_h > [$box yMin]}]
        if {$name eq $band} {
            if {!$inside} { return {} }
            set intervals [intersect $intervals [list [list [$box xMin] [$box xMax]]]]
        } elseif {$touches} {
            set intervals [subtract $intervals [$box xMin] [$box xMax]]
        }
    }
    return $intervals
}

# ------------------------------------------------------------------------------
# Nearest free place
# ------------------------------------------------------------------------------
# Returns {x y distance} of the lower left corner of the nearest footprint
# whose centre lies within reach of the point, or {} where none does.
proc nearest_place {x y band reach {low -1e12} {high 1e12}} {
    set best {}
    set best_distance $reach
    dict for {row_y intervals} $::free {
        if {$row_y < $low || $row_y > $high} continue
        set upper [expr {$row_y + $::row_h}]
        if {![dict exists $::free $upper]} continue
        set dy [expr {abs($upper - $y)}]
        if {$dy >= $best_distance} continue
        set space [intersect [row_space $row_y $band] [row_space $upper $band]]
        foreach interval $space {
            lassign $interval a b
            set a [expr {$::core_x0 + (($a - $::core_x0 + $::site - 1) / $::site) * $::site}]
            set b [expr {$b - $::cluster_width}]
            if {$b < $a} continue
            set want [expr {$x - $::cluster_width / 2}]
            set want [expr {min(max($want, $a), $b)}]
            set want [expr {$a + (($want - $a) / $::site) * $::site}]
            set distance [expr {abs($want + $::cluster_width / 2 - $x) + $dy}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $want $row_y $distance]
            }
        }
    }
    return $best
}

# Takes the footprint and its spacing out of both rows.
proc claim {x y} {
    foreach row_y [list $y [expr {$y + $::row_h}]] {
        dict set ::free $row_y [subtract [dict get $::free $row_y] \
            [expr {$x - $::spacing}] [expr {$x + $::cluster_width + $::spacing}]]
    }
}

# ------------------------------------------------------------------------------
# Cluster cells and ties
# ------------------------------------------------------------------------------
set cluster_count 0
set placed {}

proc make_cluster {x y band} {
    set index [format %03d $::cluster_count]
    incr ::cluster_count
    set prefix $::spare_prefix$index
    set group [expr {$band eq "" ? "NULL" : [$::block findGroup $band]}]

    set tie_index 0
    set members {}
    set nets {}
    foreach row_cells [list $::spare_flop_row $::spare_gate_row] row_y [list $y [expr {$y + $::row_h}]] {
        set cell_x $x
        set pins {}
        set ties {}
        foreach {role master_name} $row_cells {
            set master [$::db findMaster $master_name]
            set inst [odb::dbInst_create $::block $master ${prefix}_$role]
            $inst setOrient [dict get $::orient $row_y]
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            lappend members $inst
            if {$group ne "NULL"} { $group addInst $inst }
            incr cell_x [$master getWidth]
            if {$master_name eq $::spare_tie_master} {
                lappend ties $inst
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { lappend pins $iterm }
            }
        }

        # Each tie takes the next pins in order, within the fanout limit.
        foreach tie $ties {
            set net [odb::dbNet_create $::block ${prefix}_low$tie_index]
            $net setSigType SIGNAL
            lappend nets $net
            incr tie_index
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal]} { $iterm connect $net }
            }
            foreach iterm [lrange $pins 0 [expr {$::tie_share_fanout - 1}]] { $iterm connect $net }
            set pins [lrange $pins $::tie_share_fanout end]
        }
        if {[llength $pins]} { error "Spares: [llength $pins] inputs of $prefix left without a tie" }
    }

    # Repair and the ECO stage of the flow leave the clusters as they stand.
    foreach inst $members { $inst setDoNotTouch 1 }
    foreach net $nets { $net setDoNotTouch 1 }
    claim $x $y
    lappend ::placed [list [expr {$x + $::cluster_width / 2}] [expr {$y + $::row_h}] $band]
}

proc near_cluster {x y distance} {
    foreach cluster $::placed {
        lassign $cluster cx cy
        if {abs($cx - $x) + abs($cy - $y) < $distance} { return 1 }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Band clusters
# ------------------------------------------------------------------------------
# One cluster at the centre of each SRAM's band, where the bank's clock
# gates stand, since only the bank's own cells may stand there.
set core [$block getCoreArea]
set pitch_x [expr {round($spare_pitch_x * $dbu)}]
set pitch_y [expr {round($spare_pitch_y * $dbu)}]
set band_clusters 0
foreach {name box} $bands {
    set place [nearest_place [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        $name $pitch_x]
    if {![llength $place]} { error "Spares: no place for a cluster in $name" }
    make_cluster {*}[lrange $place 0 1] $name
    incr band_clusters
}

# ------------------------------------------------------------------------------
# Grid clusters
# ------------------------------------------------------------------------------
# A staggered grid: rows pitch_y apart, clusters pitch_x apart along a row
# and every other row shifted by half of that, so that no point of the core
# is farther than pitch_y from a grid point, measured along x and y. The
# first row and the shifted rows start half a pitch outside the core, so
# that the edges are reached too. A point moves to the nearest free place within pitch_y, in a
# band as a member of its group or outside every band, and is dropped where
# none is left or another cluster stands within half of pitch_y.
# The eight-lane base keeps the clusters of release 1.3, placed while a
# band's clusters counted for every cell near them. In the derivative a
# route enters a band only from the band's own cells, so a point takes a
# place outside the bands where one is within reach: a cluster there serves
# the cells on both sides of a band's open edge.
set own_band_routes [expr {$design eq "czt_engine_l4"}]

proc grid_place {x y {low -1e12} {high 1e12}} {
    set best [nearest_place $x $y "" $::pitch_y $low $high]
    set best_band ""
    if {$::own_band_routes && [llength $best]} { return [list {*}[lrange $best 0 1] ""] }
    foreach {name box} $::bands {
        if {[$box xMin] - $x > $::pitch_y || $x - [$box xMax] > $::pitch_y ||
            [$box yMin] - $y > $::pitch_y || $y - [$box yMax] > $::pitch_y} continue
        set place [nearest_place $x $y $name $::pitch_y $low $high]
        if {[llength $place] && (![llength $best] || [lindex $place 2] < [lindex $best 2])} {
            set best $place
            set best_band $name
        }
    }
    if {![llength $best]} { return {} }
    list {*}[lrange $best 0 1] $best_band
}

set grid_clusters 0
set dropped 0
set row_index 0
for {set y [expr {[$core yMin] - $pitch_y / 2}]} {$y < [$core yMax] + $pitch_y / 2} {incr y $pitch_y} {
    set start [expr {[$core xMin] + $pitch_x / 4 - ($row_index % 2) * $pitch_x / 2}]
    incr row_index
    for {set x $start} {$x < [$core xMax] + $pitch_x / 4} {incr x $pitch_x} {
        set place [grid_place $x $y]
        if {![llength $place] || [near_cluster [expr {[lindex $place 0] + $cluster_width / 2}] \
                [expr {[lindex $place 1] + $row_h}] [expr {$pitch_y / 2}]]} {
            incr dropped
            continue
        }
        make_cluster {*}$place
        incr grid_clusters
    }
}


# ------------------------------------------------------------------------------
# Clusters where the grid falls short
# ------------------------------------------------------------------------------
# Beside the macros and at the core's corners the route to the nearest grid
# cluster goes round a macro or past a dropped point. The route distance is
# measured on a grid of squares from every cluster, around the macros and
# their halos, and a cluster goes to the farthest row place beyond the reach
# until none is left.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

set step  [expr {round($spare_fill_step * $dbu)}]
set reach [expr {round(($spare_distance_limit - $spare_fill_margin) * $dbu)}]
set x0 [$core xMin]
set y0 [$core yMin]
set columns [expr {([$core xMax] - $x0 + $step - 1) / $step}]
set lines   [expr {([$core yMax] - $y0 + $step - 1) / $step}]
set squares [expr {$columns * $lines}]

# Squares whose centres lie in a box
proc squares_in {box} {
    lassign $box bx0 by0 bx1 by1
    set found {}
    for {set j [expr {max(0, ($by0 - $::y0) / $::step)}]} {$j < min($::lines, ($by1 - $::y0) / $::step + 1)} {incr j} {
        set cy [expr {$::y0 + $j * $::step + $::step / 2}]
        if {$cy < $by0 || $cy >= $by1} continue
        for {set i [expr {max(0, ($bx0 - $::x0) / $::step)}]} {$i < min($::columns, ($bx1 - $::x0) / $::step + 1)} {incr i} {
            set cx [expr {$::x0 + $i * $::step + $::step / 2}]
            if {$cx >= $bx0 && $cx < $bx1} { lappend found [expr {$j * $::columns + $i}] }
        }
    }
    return $found
}

set blocked [lrepeat $squares 0]
foreach box $macro_boxes {
    foreach index [squares_in $box] { lset blocked $index 1 }
}

# Band of each square, numbered from 1 in the order of the regions, 0
# outside the bands. Each band has a distance of its own, over its squares
# and those outside the bands. Without own band routes every square counts
# as outside.
set square_band [lrepeat $squares 0]
set band_numbers [dict create]
set fields 0
if {$own_band_routes} {
    foreach {name box} $bands {
        incr fields
        dict set band_numbers $name $fields
        foreach index [squares_in [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] {
            if {![lindex $blocked $index]} { lset square_band $index $fields }
        }
    }
}

# Band of a point, 0 outside the bands or without own band routes
proc point_band {x y} {
    if {!$::own_band_routes} { return 0 }
    dict for {name number} $::band_numbers {
        set box [lindex $::bands [expr {2 * $number - 1}]]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return $number }
    }
    return 0
}

# Row places, from the rows as cut by the macros and the blockages, each
# square with its band. A square whose centre lies outside the bands takes
# the band of its row place, which at a band's end can lie inside it.
set wanted {}
dict for {row_y intervals} $free {
    set j [expr {($row_y + $row_h / 2 - $y0) / $step}]
    foreach interval $intervals {
        lassign $interval a b
        for {set i [expr {max(0, ($a - $x0) / $step)}]} {$i < min($columns, ($b - $x0) / $step + 1)} {incr i} {
            set index [expr {$j * $columns + $i}]
            if {[lindex $blocked $index]} continue
            set band [lindex $square_band $index]
            if {!$band} {
                set place_x [expr {min(max($x0 + $i * $step + $step / 2, $a), $b - 1)}]
                set band [point_band $place_x [expr {$row_y + $row_h / 2}]]
            }
            if {![dict exists $wanted $index] || !$band} { dict set wanted $index $band }
        }
    }
}

for {set field 0} {$field <= $fields} {incr field} {
    set distance$field [lrepeat $squares 1000000000]
}

proc spread {field sources} {
    upvar #0 distance$field distance
    set queue {}
    foreach {index value} $sources {
        if {$value < [lindex $distance $index]} {
            lset distance $index $value
            lappend queue $index
        }
    }
    set head 0
    while {$head < [llength $queue]} {
        set index [lindex $queue $head]
        incr head
        set next [expr {[lindex $distance $index] + $::step}]
        set i [expr {$index % $::columns}]
        set neighbours {}
        if {$i > 0} { lappend neighbours [expr {$index - 1}] }
        if {$i < $::columns - 1} { lappend neighbours [expr {$index + 1}] }
        if {$index >= $::columns} { lappend neighbours [expr {$index - $::columns}] }
        if {$index + $::columns < $::squares} { lappend neighbours [expr {$index + $::columns}] }
        foreach other $neighbours {
            if {[lindex $::blocked $other] || $next >= [lindex $distance $other]} continue
            set band [lindex $::square_band $other]
            if {$band && $band != $field} continue
            lset distance $other $next
            lappend queue $other
        }
    }
}

proc square_of {x y} {
    set i [expr {min($::columns - 1, max(0, ($x - $::x0) / $::step))}]
    set j [expr {min($::lines - 1, max(0, ($y - $::y0) / $::step))}]
    expr {$j * $::columns + $i}
}

# Fields that a cluster serves: its own band's, or every one from outside
proc cluster_fields {cluster} {
    set band [lindex $cluster 2]
    if {$::own_band_routes && $band ne ""} { return [dict get $::band_numbers $band] }
    set all {}
    for {set field 0} {$field <= $::fields} {incr field} { lappend all $field }
    return $all
}

set sources [dict create]
foreach cluster $placed {
    foreach field [cluster_fields $cluster] {
        dict lappend sources $field [square_of {*}[lrange $cluster 0 1]] 0
    }
}
dict for {field field_sources} $sources { spread $field $field_sources }

set fill_clusters 0
while {1} {
    set worst -1
    set worst_index -1
    dict for {index band} $wanted {
        set value [lindex [set distance$band] $index]
        if {$value > $worst} {
            set worst $value
            set worst_index $index
        }
    }
    if {$worst <= $reach} break
    if {$fill_clusters >= $spare_fill_most} {
        error "Spares: $fill_clusters clusters added and a row place is still [expr {$worst / $dbu}] um from the nearest"
    }
    set x [expr {$x0 + ($worst_index % $columns) * $step + $step / 2}]
    set y [expr {$y0 + ($worst_index / $columns) * $step + $step / 2}]
    set band [dict get $wanted $worst_index]
    if {$band} {
        set name [lindex $bands [expr {2 * $band - 2}]]
        set place [nearest_place $x $y $name $pitch_y]
        if {[llength $place]} { set place [list {*}[lrange $place 0 1] $name] }
    } else {
        set place [grid_place $x $y]
    }
    if {![llength $place]} { error "Spares: no free place near [expr {$x / $dbu}] [expr {$y / $dbu}] um" }
    make_cluster {*}$place
    incr fill_clusters
    set cluster [lindex $placed end]
    foreach field [cluster_fields $cluster] {
        spread $field [list [square_of {*}[lrange $cluster 0 1]] 0]
    }
}

global_connect

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set area 0.0
set cells 0
foreach inst [$block getInsts] {
    if {![string match $spare_prefix* [$inst getName]]} continue
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
}
puts [format "Spares: %d clusters (%d at band centres, %d on the grid with %d points dropped, %d added), %d cells, %.0f um2" \
    $cluster_count $band_clusters $grid_clusters $dropped $fill_clusters $cells $area]
puts [format "Spares: farthest row place %.1f um from a cluster" [expr {double($worst) / $dbu}]]

save_stage spares
write_def $flow_dir/spares.def
