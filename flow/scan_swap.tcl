# ==============================================================================
# scan_swap.tcl : flip-flops to their scan twins
# ==============================================================================
source flow/settings.tcl
open_stage floorplan

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
# The tool has no scan commands, so each flip-flop is rebuilt as its twin
# under the same name, with every functional pin on its old net.
set flops {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_twins [[$inst getMaster] getName]]} { lappend flops $inst }
}
set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]

set swapped {}
foreach inst $flops {
    set name  [$inst getName]
    set twin  [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
    set nets  {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        set iterm [$scan findITerm $pin]
        if {$iterm eq "NULL"} { error "Scan swap: [$twin getName] has no pin $pin for $name" }
        $iterm connect $net
    }
    lappend swapped $scan
}

# ------------------------------------------------------------------------------
# Scan pins held low
# ------------------------------------------------------------------------------
# Until the chains are stitched, each group of flip-flops in name order shares
# one tie cell on its scan enable and scan data pins. Groups stay within the
# fan-out limit, and neighbours by name are mostly bits of one register.
set tie_master [$db findMaster $scan_tie_master]
set tie_pin    [lindex [lmap mterm [$tie_master getMTerms] { if {[$mterm getSigType] eq "SIGNAL"} { $mterm getName } else continue }] 0]
set group 0
for {set first 0} {$first < [llength $swapped]} {incr first $scan_tie_group} {
    set tie [odb::dbInst_create $block $tie_master scan_tie_$group]
    set net [odb::dbNet_create $block scan_tie_$group]
    [$tie findITerm $tie_pin] connect $net
    foreach scan [lrange $swapped $first [expr {$first + $scan_tie_group - 1}]] {
        [$scan findITerm SCE] connect $net
        [$scan findITerm SCD] connect $net
    }
    incr group
}

puts "Scan swap: [llength $swapped] flip-flops, $group tie cells on their scan pins"
save_stage scan_swap
