# ==============================================================================
# macros.tcl : SRAM placement, halos and channels
# ==============================================================================
source flow/settings.tcl
open_stage scan_swap

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Banks by master and index
# ------------------------------------------------------------------------------
# The wrappers name each SRAM instance after its bank, with the bank index as
# the first digit after "bank".
set work_banks   {}
set kernel_banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {$master eq $work_bank_master} {
        if {![regexp {work_bank\D*?(\d)} $name -> index]} { error "Macros: no bank index in $name" }
        dict set work_banks $index $inst
    } elseif {$master eq $kernel_bank_master} {
        if {![regexp {kernel_bank\D*?(\d)} $name -> index]} { error "Macros: no bank index in $name" }
        dict set kernel_banks $index $inst
    }
}
if {[lsort [dict keys $work_banks]] ne {0 1 2 3 4 5 6 7}} {
    error "Macros: working banks found [lsort [dict keys $work_banks]], expected 0 to 7"
}
if {[lsort [dict keys $kernel_banks]] ne {0 1 2 3}} {
    error "Macros: kernel banks found [lsort [dict keys $kernel_banks]], expected 0 to 3"
}

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set work_master   [$db findMaster $work_bank_master]
set kernel_master [$db findMaster $kernel_bank_master]
set work_width    [expr {double([$work_master getWidth]) / $dbu}]
set work_height   [expr {double([$work_master getHeight]) / $dbu}]
set kernel_width  [expr {double([$kernel_master getWidth]) / $dbu}]
set kernel_height [expr {double([$kernel_master getHeight]) / $dbu}]

# Positions go on the site grid across and on whole rows along.
proc snap_x {x {round round}} {
    expr {$::core_x0 + [tcl::mathfunc::$round [expr {($x - $::core_x0) / $::site_width}]] * $::site_width}
}
proc snap_y {y} { expr {$::core_y0 + round(($y - $::core_y0) / $::row_height) * $::row_height} }

proc place_bank {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Working banks
# ------------------------------------------------------------------------------
# B0 to B3 form the north row in R0 and B4 to B7 the south row in MX, so both
# rows face their pins to the core. The pin channel sits at the centre of each
# row, and the banks close in on it to keep the crossbar wires short.
set channel  [io_channel_width]
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set channel_x0 [snap_x [expr {$centre_x - $channel / 2}]]
set channel_x1 [expr {$channel_x0 + $channel}]

set inner_west [snap_x [expr {$channel_x0 - $work_width}] floor]
set inner_east $channel_x1
set row_x [list \
    [snap_x [expr {$inner_west - $bank_gap - $work_width}] floor] \
    $inner_west \
    $inner_east \
    [snap_x [expr {$inner_east + $work_width + $bank_gap}] ceil]]
set north_y [expr {$core_y0 + floor(($core_y1 - $work_height - $core_y0) / $row_height) * $row_height}]
set south_y $core_y0

foreach column {0 1 2 3} {
    place_bank [dict get $work_banks $column]             [lindex $row_x $column] $north_y R0
    place_bank [dict get $work_banks [expr {$column + 4}]] [lindex $row_x $column] $south_y MX
}

# ------------------------------------------------------------------------------
# Kernel banks
# ------------------------------------------------------------------------------
# K0 (R0) above K1 (MX) at the west end of the middle band and K2 above K3 at
# the east end, each pair facing a shared channel on the core's centre line.
set centre_y [expr {($core_y0 + $core_y1) / 2}]
set lower_y  [snap_y [expr {$centre_y - $kernel_channel / 2 - $kernel_height}]]

# The pair moves by whole rows to where its two pin edges lie closest inside
# the macros' own gcells. An edge a gcell away left the channel's first gcell
# row one or two tracks, which the wires along the pin edge overflowed.
set pair_span [expr {$kernel_height + $kernel_channel}]
set best_gap 1e9
foreach shift {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7 -8 8 -9 9 -10 10} {
    set bottom [expr {$lower_y + $shift * $row_height}]
    set top    [expr {$bottom + $kernel_height}]
    set upper  [expr {$bottom + $pair_span}]
    set gap [expr {max(ceil($top / $gcell_size - 1e-6) * $gcell_size - $top,
                       $upper - floor($upper / $gcell_size + 1e-6) * $gcell_size)}]
    if {$gap < $best_gap - 1e-6} {
        set best_gap    $gap
        set best_bottom $bottom
    }
}
set lower_y $best_bottom
set upper_y [snap_y [expr {$lower_y + $pair_span}]]

set west_x   [snap_x [expr {$core_x0 + $kernel_edge_gap}]]
set east_x   [snap_x [expr {$core_x1 - $kernel_edge_gap - $kernel_width}] floor]

# The stacks' inner ends go just inside gcell edges. An end that cut a gcell
# left it a few tracks beside the macro, and the wires along the end
# overflowed there.
set west_end [expr {ceil(($west_x + $kernel_width) / $gcell_size - 1e-6) * $gcell_size}]
set west_x   [snap_x [expr {$west_end - $kernel_width}] floor]
set east_x   [snap_x [expr {floor($east_x / $gcell_size + 1e-6) * $gcell_size}] ceil]

place_bank [dict get $kernel_banks 0] $west_x  $upper_y R0
place_bank [dict get $kernel_banks 1] $west_x  $lower_y MX
place_bank [dict get $kernel_banks 2] $east_x  $upper_y R0
place_bank [dict get $kernel_banks 3] $east_x  $lower_y MX

# ------------------------------------------------------------------------------
# Halos and keep-outs
# ------------------------------------------------------------------------------
# Rows are cut within a halo of every bank, which keeps cells and rails off
# the macros and clears the gaps between neighbouring banks.
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [concat [dict values $work_banks] [dict values $kernel_banks]] {
    $inst setHalo $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The pin channels stay free of cells for the stream wires between the pins
# and the middle band.
set channel_x0 [expr {$inner_west + $work_width}]
set channel_x1 $inner_east
create_blockage -region [list $channel_x0 [expr {$north_y - $macro_halo}] $channel_x1 $core_y1]
create_blockage -region [list $channel_x0 $core_y0 $channel_x1 [expr {$south_y + $work_height + $macro_halo}]]

# A narrow pocket between the core's end and the outer banks of each row is
# a dead end for logic, which spreads along it, so it stays free of cells.
set south_top    [expr {$south_y + $work_height + $macro_halo}]
set north_bottom [expr {$north_y - $macro_halo}]
set row_x1       [expr {[lindex $row_x 3] + $work_width}]
foreach {x0 x1 width} [list \
    $core_x0 [expr {[lindex $row_x 0] - $macro_halo}] [expr {[lindex $row_x 0] - $core_x0}] \
    [expr {$row_x1 + $macro_halo}] $core_x1 [expr {$core_x1 - $row_x1}]] {
    # A pocket within the bank's halo has no room of its own to block.
    if {$width < $pocket_min_width && $x1 > $x0} {
        create_blockage -region [list $x0 $core_y0 $x1 $south_top]
        create_blockage -region [list $x0 $north_bottom $x1 $core_y1]
        puts [format "Macros: pockets of %.2f um from x %.2f to %.2f kept free of cells" $width $x0 $x1]
    }
}

# The gaps beside the outer ends of the kernel stacks carry wires past them,
# chiefly between the west pins and the south of the middle band, and stay
# free of cells.
set stack_y0 [expr {$lower_y - $macro_halo}]
set stack_y1 [expr {$upper_y + $kernel_height + $macro_halo}]
create_blockage -region [list $core_x0 $stack_y0 $west_x $stack_y1]
create_blockage -region [list [expr {$east_x + $kernel_width}] $stack_y0 $core_x1 $stack_y1]

# ------------------------------------------------------------------------------
# Interface registers
# ------------------------------------------------------------------------------
# The address, write data and read capture registers of each bank are drawn
# into a band along its pin edge, so that the pin wires stay short and the
# macro clock can be set against them. The band is a region that the bank's
# own registers may not leave, and legalization keeps other cells out of it.
proc bank_band {name inst box} {
    set region [odb::dbRegion_create $::block $name]
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $::dbu)} }]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    set prefix [string range [$inst getName] 0 [string last . [$inst getName]]]
    set count 0
    foreach cell [$::block getInsts] {
        if {$cell ne $inst && [string first $prefix [$cell getName]] == 0} {
            $group addInst $cell
            incr count
        }
    }
    return $count
}

foreach column {0 1 2 3} {
    set x0 [lindex $row_x $column]
    set x1 [expr {$x0 + $work_width}]
    set north_band [list $x0 [expr {$north_y - $macro_halo - $interface_band}] $x1 [expr {$north_y - $macro_halo}]]
    set south_top  [expr {$south_y + $work_height + $macro_halo}]
    set south_band [list $x0 $south_top $x1 [expr {$south_top + $interface_band}]]
    bank_band bank_band_$column [dict get $work_banks $column] $north_band
    bank_band bank_band_[expr {$column + 4}] [dict get $work_banks [expr {$column + 4}]] $south_band
}

# The kernel pairs share their channel: the upper half for K0 and K2, the
# lower half for K1 and K3.
set channel_y [expr {($lower_y + $kernel_height + $upper_y) / 2}]
foreach {index x0} [list 0 $west_x 1 $west_x 2 $east_x 3 $east_x] {
    set x1 [expr {$x0 + $kernel_width}]
    if {$index % 2 == 0} {
        set band [list $x0 $channel_y $x1 [expr {$upper_y - $macro_halo}]]
    } else {
        set band [list $x0 [expr {$lower_y + $kernel_height + $macro_halo}] $x1 $channel_y]
    }
    bank_band kernel_band_$index [dict get $kernel_banks $index] $band
}

puts [format "Macros: pin channels from x %.2f to %.2f, kernel channels from y %.2f to %.2f" \
    $channel_x0 $channel_x1 [expr {$lower_y + $kernel_height}] $upper_y]
save_stage macros
