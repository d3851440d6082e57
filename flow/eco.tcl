# ==============================================================================
# eco.tcl : timing repair on extracted routes
# ==============================================================================
source flow/settings.tcl
set clock_tree_built 1
open_stage detailed_route {slow fast}

set_routing_layers -signal $signal_layers

# One extraction serves both corners here, so it takes the slow corner's
# capacitance, against which setup is repaired.
set rules [corner_rules slow]

# ------------------------------------------------------------------------------
# Before
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $rules -for_timing
foreach corner {slow fast} {
    puts [format "ECO start: %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner]]
}

# ------------------------------------------------------------------------------
# Edits of the routed layout
# ------------------------------------------------------------------------------
# Cells added to the routed layout are legalized, and they and the cells
# that give way to them are routed again, with the capacity cuts of the
# global route stage.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc pin_point {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_distance {first second} {
    lassign [pin_point $first] x0 y0
    lassign [pin_point $second] x1 y1
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}

proc move_load {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
}

proc begin_edits {} {
    set ::places [dict create]
    foreach inst [$::block getInsts] { dict set ::places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]] }
    set ::touched [dict create]
    global_route -start_incremental
}

proc touch {net} { dict set ::touched [$net getName] $net }

proc route_edits {label} {
    detailed_placement
    set moved 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::places $name]} continue
        if {[dict get $::places $name] eq [list {*}[$inst getLocation] [$inst getOrient]]} continue
        incr moved
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { touch $net }
        }
    }
    foreach net [dict values $::touched] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $::flow_dir/reports/eco_${label}_drc.rpt -verbose 1
    return [list $moved [dict size $::touched]]
}

if {$scan_hop_limit > 0 || $tie_share_split} {
    set_global_routing_layer_adjustment Metal2    0.45
    set_global_routing_layer_adjustment Metal3    0.25
    set_global_routing_layer_adjustment Metal4    0.05
    set_global_routing_layer_adjustment Metal5    0.10
    set_global_routing_layer_adjustment TopMetal1 0.05
}

# ------------------------------------------------------------------------------
# Scan hops on the routed layout
# ------------------------------------------------------------------------------
# The stitch judged the hops on the global placement, and legalization
# then left hops of up to 225 um without a buffer. Each hop is measured
# again here from the launching Q pin to the next SCD pin, along x and y,
# and one over the limit whose first cell is not a buffer beside that pin
# gets a buffer of its own there. The buffer joins the band group of its
# flip-flop, since legalization keeps other cells out of a band and put two
# buffers of the stitch 130 and 151 um from their kernel band registers.
set scan_masters [dict values $scan_twins]

# Hops over the limit whose first cell is no buffer beside the Q pin, each
# as {Q pin, the pin on the Q net that leads to the SCD pin, length}
proc open_scan_hops {} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ni $::scan_masters} continue
        if {[string match $::spare_prefix* [$inst getName]]} continue
        set capture [$inst findITerm SCD]
        set entry $capture
        while {[$entry getNet] ne "NULL"} {
            set source ""
            foreach iterm [[$entry getNet] getITerms] { if {[$iterm isOutputSignal]} { set source $iterm } }
            if {$source eq ""} break
            set master [[[$source getInst] getMaster] getName]
            if {$master in $::scan_masters && [[$source getMTerm] getName] eq "Q"} {
                set length [pin_distance $source $capture]
                if {$length <= $::scan_hop_limit * $::dbu} break
                set first [$entry getInst]
                if {$first ne $inst && [string match sg13g2_buf_* [[$first getMaster] getName]] &&
                    [pin_distance $source $entry] <= $::scan_hop_beside * $::dbu} break
                lappend found [list $source $entry $length]
                break
            }
            if {![regexp {^sg13g2_(buf_\d+|dlygate4sd\d_1|inv_\d+)$} $master]} break
            set entry [[$source getInst] findITerm A]
        }
    }
    return $found
}

if {$scan_hop_limit > 0} {
    set hops [open_scan_hops]
    set longest 0
    foreach hop $hops { set longest [expr {max($longest, [lindex $hop 2])}] }
    puts [format "ECO scan hops: %d over %.0f um without a buffer beside the launching flip-flop, the longest %.1f um" \
        [llength $hops] $scan_hop_limit [expr {double($longest) / $dbu}]]

    if {[llength $hops]} {
        begin_edits
        set hop_master [[ord::get_db] findMaster $scan_hop_buffer]
        set index 0
        while {[$block findInst scan_hop_buffer_$index] ne "NULL"} { incr index }
        foreach hop $hops {
            lassign $hop source entry
            set flop [$source getInst]
            set name scan_hop_buffer_$index
            incr index
            set buffer [odb::dbInst_create $block $hop_master $name]
            if {[$flop getGroup] ne "NULL"} { [$flop getGroup] addInst $buffer }
            $buffer setOrient [$flop getOrient]
            $buffer setLocation [[$flop getBBox] xMax] [[$flop getBBox] yMin]
            $buffer setPlacementStatus PLACED
            set output [odb::dbNet_create $block ${name}_net]
            move_load $entry $output
            [$buffer findITerm A] connect [$source getNet]
            [$buffer findITerm X] connect $output
            $buffer setDoNotTouch 1
            touch [$source getNet]
            touch $output
        }
        lassign [route_edits scan_hops] moved nets
        puts "ECO scan hops: [llength $hops] buffers added, $moved cells moved aside, $nets nets routed again"
    }
}

# ------------------------------------------------------------------------------
# Repair, route and extract again
# ------------------------------------------------------------------------------
# Each round is routed and extracted; a round that loses is taken back.
repair_routed_timing \
    -rounds       4 \
    -setup_margin $eco_setup_margin \
    -hold_margin  $eco_hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -design_args  [list -cap_margin $cap_margin -slew_margin $slew_margin] \
    -route_args   [list -output_drc $flow_dir/reports/eco_drc.rpt]

# ------------------------------------------------------------------------------
# Hold on the fast corner's capacitance
# ------------------------------------------------------------------------------
# Hold above was read on the slow corner's capacitance, which can read short
# paths slower than sign-off does at the fast corner. It is read again on the
# fast corner's, and repaired there if it falls under the margin.
set fast_rules [corner_rules fast]
extract_parasitics -ext_model_file $fast_rules -for_timing
set fast_hold [sta::worst_slack -min -corner fast]
puts [format "ECO hold on the fast corner's capacitance: %.3f ns" $fast_hold]
if {$fast_hold < $eco_hold_margin} {
    repair_routed_timing \
        -rounds       2 \
        -setup_margin $eco_setup_margin \
        -hold_margin  $eco_hold_margin \
        -extract_args [list -ext_model_file $fast_rules] \
        -design_args  [list -cap_margin $cap_margin -slew_margin $slew_margin] \
        -route_args   [list -output_drc $flow_dir/reports/eco_hold_drc.rpt]
}

# ------------------------------------------------------------------------------
# Shared ties
# ------------------------------------------------------------------------------
# The legalizations of the clock tree and of the repairs move cells after
# the detailed placement stage split the shares: one of them moved a shared
# tie by 8 sites, which took a load 63.7 um from it. Loads beyond the share
# distance are split off here too, as in that stage, in boxes of the share
# distance with a tie of their own each. The tie nets carry no timing.
proc far_groups {output loads limit} {
    set groups {}
    foreach load $loads {
        if {[pin_distance $output $load] <= $limit} continue
        lassign [pin_point $load] x y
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

# Shared flip-flop ties with loads beyond the distance, each as {tie, groups}
proc far_shares {} {
    set found {}
    set limit [expr {$::tie_share_distance * $::dbu}]
    foreach inst [$::block getInsts] {
        if {![string match sg13g2_tie* [[$inst getMaster] getName]] || ![$inst isDoNotTouch]} continue
        if {[string match $::spare_prefix* [$inst getName]]} continue
        set output [output_pin $inst]
        if {$output eq "" || [$output getNet] eq "NULL"} continue
        set loads {}
        set sram 0
        foreach iterm [[$output getNet] getITerms] {
            if {$iterm eq $output} continue
            if {[[[$iterm getInst] getMaster] isBlock]} { set sram 1 }
            lappend loads $iterm
        }
        if {$sram} continue
        set groups [far_groups $output $loads $limit]
        if {[llength $groups]} { lappend found [list $inst $groups] }
    }
    return $found
}

if {$tie_share_split} {
    set site [expr {round($site_width * $dbu)}]
    set row  [expr {round($row_height * $dbu)}]
    set core [$block getCoreArea]
    for {set round 1} {$round <= 3} {incr round} {
        set shares [far_shares]
        if {![llength $shares]} break
        begin_edits
        set added 0
        foreach share $shares {
            lassign $share inst groups
            foreach group $groups {
                lassign $group x0 y0 x1 y1 loads
                set first [[lindex $loads 0] getInst]
                set name [$first getName]_tie
                for {set number 1} {[$block findInst $name] ne "NULL"} {incr number} { set name [$first getName]_tie$number }
                set tie [odb::dbInst_create $block [$inst getMaster] $name]
                if {[$first getGroup] ne "NULL"} { [$first getGroup] addInst $tie }
                set net [odb::dbNet_create $block ${name}_net]
                [output_pin $tie] connect $net
                foreach load $loads {
                    touch [$load getNet]
                    move_load $load $net
                }
                touch $net
                set x [expr {($x0 + $x1) / 2 - [[$inst getMaster] getWidth] / 2}]
                set y [expr {($y0 + $y1) / 2}]
                $tie setOrient [$inst getOrient]
                $tie setLocation [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}] \
                                 [expr {[$core yMin] + (($y - [$core yMin]) / $row) * $row}]
                $tie setPlacementStatus PLACED
                $tie setDoNotTouch 1
                incr added
            }
        }
        lassign [route_edits ties_$round] moved nets
        puts "ECO ties: round $round, [llength $shares] shares split with $added ties, $moved cells moved aside, $nets nets routed again"
    }
    puts "ECO ties: [llength [far_shares]] shares with loads over $tie_share_distance um"
}

# ------------------------------------------------------------------------------
# After
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $rules -for_timing
foreach corner {slow fast} {
    puts [format "ECO end: %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner]]
}
if {$scan_hop_limit > 0} {
    puts "ECO scan hops after repair: [llength [open_scan_hops]] over $scan_hop_limit um without a buffer"
}
check_antennas -report_file $flow_dir/reports/antenna_eco.rpt
check_placement -verbose

save_stage eco
