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
# Until the chains are stitched, every scan enable and scan data pin is held
# low by one tie net, which is shared out over tie cells by place before
# global placement.
set tie_master [$db findMaster $scan_tie_master]
set tie_pin    [lindex [lmap mterm [$tie_master getMTerms] { if {[$mterm getSigType] eq "SIGNAL"} { $mterm getName } else continue }] 0]
set tie [odb::dbInst_create $block $tie_master scan_tie]
set net [odb::dbNet_create $block scan_tie]
[$tie findITerm $tie_pin] connect $net
foreach scan $swapped {
    [$scan findITerm SCE] connect $net
    [$scan findITerm SCD] connect $net
}

puts "Scan swap: [llength $swapped] flip-flops, scan pins on net scan_tie"
save_stage scan_swap
