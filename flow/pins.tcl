# ==============================================================================
# pins.tcl : pin placement by interface
# ==============================================================================
source flow/settings.tcl
open_stage macros

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Edges from the placed banks
# ------------------------------------------------------------------------------
# The stream pins take the channels left between the two inner banks of each
# row, and the west pins take the stretch between the west kernel bank and
# the north row, clear of both.
proc bank_box {pattern} {
    set boxes {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} { lappend boxes [$inst getBBox] }
    }
    if {[llength $boxes] != 1} { error "Pins: [llength $boxes] instances match $pattern" }
    set box [lindex $boxes 0]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $::dbu} }
}

lassign [bank_box {work_bank\D*?1}]   - north_y0 west_inner_x1 -
lassign [bank_box {work_bank\D*?2}]   east_inner_x0 - - -
lassign [bank_box {kernel_bank\D*?0}] - - - kernel_y1

set channel_x0 [expr {$west_inner_x1 + $macro_halo + $io_channel_margin}]
set channel_x1 [expr {$east_inner_x0 - $macro_halo - $io_channel_margin}]
set west_y0    [expr {$kernel_y1 + $macro_halo + $io_channel_margin}]
set west_y1    [expr {$north_y0 - $macro_halo - $io_channel_margin}]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
set_io_pin_constraint -pin_names [get_ports $north_ports] -region top:${channel_x0}-${channel_x1}
set_io_pin_constraint -pin_names [get_ports $south_ports] -region bottom:${channel_x0}-${channel_x1}
set_io_pin_constraint -pin_names [get_ports $west_ports]  -region left:${west_y0}-${west_y1}

# Bus bits in order, so that each sample lane enters as one block.
foreach bus {s_axis_tdata s_axis_tuser m_axis_tdata ring_in_data ring_out_data scan_in scan_out} {
    set_io_pin_constraint -pin_names [get_ports ${bus}[*]] -group -order
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
place_pins \
    -hor_layers $io_layer_horizontal \
    -ver_layers $io_layer_vertical \
    -min_distance $io_pin_tracks -min_distance_in_tracks

save_stage pins
