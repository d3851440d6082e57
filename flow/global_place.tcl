# ==============================================================================
# global_place.tcl : port buffers, global placement and electrical repair
# ==============================================================================
source flow/settings.tcl
open_stage spares

set_routing_layers -signal $signal_layers

# ------------------------------------------------------------------------------
# Tie cells
# ------------------------------------------------------------------------------
# Each constant input first gets a tie cell of its own, placed with its load.
# The ties stage after the scan stitch shares those of the flip-flops.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Every switching port gets a buffer of its own, so the outside sees one
# driver and one load.
buffer_ports

# Later repair removed or merged some of these buffers, which left a port
# wired straight into logic, so each is kept as placed here. The scan ports
# get theirs when the chains are stitched.
set block [ord::get_db_block]
set kept 0
foreach bterm [$block getBTerms] {
    if {[string match scan_* [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "Global place: $kept port buffers kept from repair"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density

# ------------------------------------------------------------------------------
# Bank registers and ties under their pins
# ------------------------------------------------------------------------------
# Placed for timing, the interface registers crowd the end of their band that
# faces the datapath, and the wires from pins spread along the bank converge
# there. Each register and tie cell alone on an SRAM pin is moved across to
# the pin, keeping its row in the band; ties go just past the halo. The later
# legalization spreads those that meet.
#
# Each tie also joins the group of the band that it lands in and is kept from
# repair. Legalization keeps every cell outside a band's group out of the
# band, and had put most kernel bank ties behind their bank, about 90 um from
# their pins, with their wires around the bank's ends and one track over
# capacity beside K1. The clock tree step replaces a tie more than about 20 um
# from its load by a new one outside the group, which went the same way.
set dbu   [$block getDbUnitsPerMicron]
set clear [expr {round(($macro_halo + $row_height) * $dbu)}]
set moved 0
set joined 0
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    set edge [$sram getBBox]
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 3} continue
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $sram} continue
            set master [$inst getMaster]
            set x [expr {$pin_x - [$master getWidth] / 2}]
            lassign [$inst getLocation] - y
            if {[string match sg13g2_tie* [$master getName]]} {
                set y [expr {$pin_y - [$edge yMin] < [$edge yMax] - $pin_y ? [$edge yMin] - $clear : [$edge yMax] + $clear}]
                foreach region [$block getRegions] {
                    set band [lindex [$region getBoundaries] 0]
                    if {$pin_x >= [$band xMin] && $pin_x < [$band xMax] && $y >= [$band yMin] && $y < [$band yMax]} {
                        [$block findGroup [$region getName]] addInst $inst
                        $inst setDoNotTouch 1
                        incr joined
                    }
                }
            } elseif {[$inst getGroup] eq "NULL"} {
                continue
            }
            $inst setLocation $x $y
            incr moved
        }
    }
}
puts "Global place: $moved bank registers and ties moved to their SRAM pins, $joined ties into bands"

# ------------------------------------------------------------------------------
# Slew, capacitance and fan-out
# ------------------------------------------------------------------------------
estimate_parasitics -placement
electrical_repair

report_design_area
report_cell_usage
save_stage global_place
