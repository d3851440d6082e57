# ==============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ==============================================================================
source flow/settings.tcl
open_stage global_place

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set scan_masters [dict values $scan_twins]

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------
# Each scan flip-flop takes the domain of the clock port whose network reaches
# its clock pin through buffers, inverters and clock gates.
proc clock_sinks {port} {
    set found {}
    set nets [list [[$::block findBTerm $port] getNet]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master in $::scan_masters} {
                if {[string match $::spare_prefix* [$inst getName]]} continue
                if {[[$iterm getMTerm] getName] eq "CLK"} { lappend found $inst }
            } elseif {[regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
    }
    return $found
}

set domains [dict create clk [clock_sinks clk] ring_clk [clock_sinks ring_clk]]
# Spare flip-flops have their clock tied low and stay out of the count.
set flop_count 0
foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]]} continue
    if {[[$inst getMaster] getName] in $scan_masters} { incr flop_count }
}
set reached [expr {[llength [dict get $domains clk]] + [llength [dict get $domains ring_clk]]}]
if {$reached != $flop_count} {
    error "Scan stitch: the clock networks reach $reached of $flop_count scan flip-flops"
}

# ------------------------------------------------------------------------------
# Synchronizer pairs
# ------------------------------------------------------------------------------
# A first synchronizer stage is stitched straight into its own second stage,
# so that it feeds no other register and never ends a chain.
proc chain_units {insts} {
    set seconds {}
    foreach inst $insts {
        if {[string match *sync_stage2* [$inst getName]]} { dict set seconds [$inst getName] $inst }
    }
    set units {}
    set paired {}
    foreach inst $insts {
        set name [$inst getName]
        if {[string match *sync_stage1* $name]} {
            set partner [string map {sync_stage1 sync_stage2} $name]
            if {![dict exists $seconds $partner]} { error "Scan stitch: no second stage for $name" }
            lappend units [list $inst [dict get $seconds $partner]]
            dict set paired $partner 1
        }
    }
    foreach inst $insts {
        set name [$inst getName]
        if {![string match *sync_stage1* $name] && ![dict exists $paired $name]} { lappend units [list $inst] }
    }
    return $units
}

# A second stage that placement drew towards its loads, away from its first
# stage, left two long scan hops a pair and a long wire inside the pair.
proc gather_pairs {units} {
    set moved 0
    if {$::sync_pair_distance <= 0} { return 0 }
    foreach unit $units {
        if {[llength $unit] != 2} continue
        lassign $unit first second
        lassign [$first getLocation] x y
        lassign [$second getLocation] second_x second_y
        if {abs($second_x - $x) + abs($second_y - $y) <= $::sync_pair_distance * $::dbu} continue
        $second setLocation [expr {$x + [[$first getMaster] getWidth]}] $y
        incr moved
    }
    return $moved
}

proc unit_location {unit} {
    lassign [[lindex $unit 0] getLocation] x y
    list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------
# The units are cut by height into bands of equal count, one a chain. Each
# band runs east in its upper half and back west in its lower half, so that
# both ends of every chain lie at the west edge beside the scan ports. A half
# band is thin, so the chain follows x alone and seldom crosses an SRAM.
proc sort_by {units index {order -increasing}} {
    lsort -real $order -index 1 [lmap unit $units { list $unit [lindex [unit_location $unit] $index] }]
}

proc along {units direction} {
    set order [expr {$direction eq "east" ? "-increasing" : "-decreasing"}]
    lmap pair [sort_by $units 0 $order] { lindex $pair 0 }
}

# Splits units into count bands of equal flip-flop count, from south to north.
proc bands {units count} {
    set sorted [lmap pair [sort_by $units 1] { lindex $pair 0 }]
    set total 0
    foreach unit $sorted { incr total [llength $unit] }
    set result {}
    set band {}
    set filled 0
    set index 0
    foreach unit $sorted {
        lappend band $unit
        incr filled [llength $unit]
        if {$index < $count - 1 && $filled >= round(double($total) * ($index + 1) / $count)} {
            lappend result $band
            set band {}
            incr index
        }
    }
    lappend result $band
    return $result
}

proc split_half {units} {
    set sorted [lmap pair [sort_by $units 1] { lindex $pair 0 }]
    set half [expr {[llength $sorted] / 2}]
    list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}

# With a column width, each column of the band is halved at its own height.
# A band halved at one height for its whole length left half bands that ran
# along a macro's edge with no flip-flop for up to 900 um, and the chain
# jumped along them.
proc chain_order {units} {
    if {$::scan_column_width <= 0} {
        lassign [split_half $units] lower upper
        set order [concat [along $upper east] [along $lower west]]
    } else {
        set columns {}
        foreach unit $units {
            dict lappend columns [expr {int(floor([lindex [unit_location $unit] 0] / $::scan_column_width))}] $unit
        }
        set east {}
        set west {}
        foreach column [lsort -integer [dict keys $columns]] {
            lassign [split_half [dict get $columns $column]] lower upper
            lappend east {*}[along $upper east]
            set west [concat [along $lower west] $west]
        }
        set order [concat $east $west]
    }
    set flops {}
    foreach unit $order { lappend flops {*}$unit }
    return $flops
}

set gathered 0
foreach clock {clk ring_clk} { incr gathered [gather_pairs [chain_units [dict get $domains $clock]]] }
puts "Scan stitch: $gathered synchronizer second stages placed beside their first"

set chains {}
foreach band [bands [chain_units [dict get $domains clk]] 16] {
    lappend chains [chain_order $band]
}
# The ring domain is one chain of its own.
lappend chains [chain_order [chain_units [dict get $domains ring_clk]]]

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Each scan port gets a buffer of its own beside its pin, which the tool's
# port buffering leaves out for ports under case analysis or without loads.
set buffer_master [$db findMaster sg13g2_buf_4]

proc pin_location {port} {
    set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_buffer {name port} {
    set inst [odb::dbInst_create $::block $::buffer_master $name]
    lassign [pin_location $port] x y
    $inst setLocation [expr {max($x, [[$::block getCoreArea] xMin])}] $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc net_named {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} { $iterm connect [odb::dbNet_create $::block [$inst getName]_$pin] }
    return [$iterm getNet]
}

# Inputs: scan enable and scan mode move their loads behind the buffer.
foreach port {scan_en scan_mode} {
    set port_net [[$block findBTerm $port] getNet]
    set buffer   [port_buffer ${port}_buffer $port]
    set inside   [net_named ${port}_buffered]
    foreach iterm [$port_net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        $iterm disconnect
        [$inst findITerm $pin] connect $inside
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $inside
}
set scan_enable [$block findNet scan_en_buffered]

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
# A hop longer than the limit is driven by a buffer of its own beside the
# launching flip-flop, so that its wire does not load the flip-flop's own
# paths. A hop of 865 um once put 0.16 pF on a butterfly register.
set hop_master [$db findMaster $scan_hop_buffer]
set long_hop   [expr {$scan_hop_limit > 0 ? $scan_hop_limit * $dbu : 1e18}]
set hop_buffers 0

proc hop_length {from to} {
    lassign [$from getLocation] x0 y0
    lassign [$to getLocation] x1 y1
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

proc hop_buffer {flop net} {
    set name scan_hop_buffer_$::hop_buffers
    incr ::hop_buffers
    set inst [odb::dbInst_create $::block $::hop_master $name]
    lassign [$flop getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set output [odb::dbNet_create $::block ${name}_net]
    [$inst findITerm X] connect $output
    return $output
}

set lengths {}
foreach chain $chains index [lsearch -all [lrepeat [llength $chains] x] x] {
    set buffer [port_buffer scan_in_buffer_$index scan_in\[$index\]]
    [$buffer findITerm A] connect [[$block findBTerm scan_in\[$index\]] getNet]
    set data [net_named scan_in_buffered_$index]
    [$buffer findITerm X] connect $data

    set previous ""
    foreach inst $chain {
        foreach pin {SCE SCD} { [$inst findITerm $pin] disconnect }
        [$inst findITerm SCE] connect $scan_enable
        if {$previous ne "" && [hop_length $previous $inst] > $long_hop} {
            set data [hop_buffer $previous $data]
        }
        [$inst findITerm SCD] connect $data
        set data [output_net $inst Q]
        set previous $inst
    }

    # The tie buffer that held the output low goes; the new buffer drives it.
    set out_net [[$block findBTerm scan_out\[$index\]] getNet]
    foreach iterm [$out_net getITerms] { $iterm disconnect }
    set buffer [port_buffer scan_out_buffer_$index scan_out\[$index\]]
    [$buffer findITerm A] connect $data
    [$buffer findITerm X] connect $out_net
    lappend lengths [llength $chain]
}

# ------------------------------------------------------------------------------
# Scan enable of the bands
# ------------------------------------------------------------------------------
# The registers of an SRAM interface band take the scan enable from a buffer
# of their own in the band, so that the repair buffers of the enable stay
# with them. Branches of the enable that served both sides of a kernel bank
# crossed it where only a track or two of TopMetal1 passes, and overflowed
# the global routes there.
set band_buffers 0
if {$scan_enable_band_buffers} {
    foreach group [$block getGroups] {
        set members {}
        foreach inst [$group getInsts] {
            set enable [$inst findITerm SCE]
            if {$enable ne "NULL" && [$enable getNet] eq $scan_enable} { lappend members $inst }
        }
        if {![llength $members]} continue
        set xs {}
        set ys {}
        foreach inst $members {
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set buffer [odb::dbInst_create $block $buffer_master scan_en_band_buffer_$band_buffers]
        $buffer setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
            [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        $buffer setPlacementStatus PLACED
        $group addInst $buffer
        set band_enable [odb::dbNet_create $block scan_en_band_$band_buffers]
        [$buffer findITerm A] connect $scan_enable
        [$buffer findITerm X] connect $band_enable
        foreach inst $members {
            set enable [$inst findITerm SCE]
            $enable disconnect
            $enable connect $band_enable
        }
        incr band_buffers
    }
}
puts "Scan stitch: $band_buffers bands take the scan enable from a buffer of their own"

# Repair keeps the scan port buffers, as it does the other port buffers.
foreach inst [$block getInsts] {
    if {[string match scan_*_buffer* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# ------------------------------------------------------------------------------
# Dangling ties and buffers
# ------------------------------------------------------------------------------
# The tie cells that held the scan pins, and the buffers of the old scan
# outputs, now drive nothing.
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_(tielo|tiehi|buf_\d+)$} [[$inst getMaster] getName]]} continue
        if {[string match $spare_prefix* [$inst getName]]} continue
        set used 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { set used 1 }
        }
        if {$used} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} {
                $iterm disconnect
                if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
            }
        }
        odb::dbInst_destroy $inst
        incr removed
        set again 1
    }
}
foreach net [$block getNets] {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]] && [$net getSigType] eq "SIGNAL"} {
        odb::dbNet_destroy $net
    }
}

# ------------------------------------------------------------------------------
# Chain file
# ------------------------------------------------------------------------------
# One line a chain, input port first, for the shift simulation.
set channel [open $flow_dir/scan_chains.txt w]
foreach chain $chains index [lsearch -all [lrepeat [llength $chains] x] x] {
    puts $channel "scan_in\[$index\] scan_out\[$index\] [llength $chain] [lmap inst $chain { $inst getName }]"
}
close $channel

# ------------------------------------------------------------------------------
# Spare flip-flops
# ------------------------------------------------------------------------------
# Each must stay off the chains, with every input on a spare tie-low net and
# its output open, so that it is held in reset with its clock low.
set on_chain {}
foreach chain $chains {
    foreach inst $chain { dict set on_chain [$inst getName] 1 }
}
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match $spare_prefix* [$inst getName]] || [[$inst getMaster] getName] ni $scan_masters} continue
    incr spare_flops
    if {[dict exists $on_chain [$inst getName]]} { error "Scan stitch: spare flip-flop [$inst getName] is on a chain" }
    foreach pin {D SCD SCE CLK RESET_B} {
        set net [[$inst findITerm $pin] getNet]
        set tied 0
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                set driver [$iterm getInst]
                if {[$iterm isOutputSignal] && [string match $spare_prefix* [$driver getName]] &&
                    [[$driver getMaster] getName] eq $spare_tie_master} { set tied 1 }
            }
        }
        if {!$tied} { error "Scan stitch: $pin of spare flip-flop [$inst getName] is not tied low by a spare tie" }
    }
    set output [[$inst findITerm Q] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
        error "Scan stitch: the output of spare flip-flop [$inst getName] drives a load"
    }
}
puts "Scan stitch: $spare_flops spare flip-flops off the chains, held in reset with the clock low"

# ------------------------------------------------------------------------------
# Scan enable tree and long scan wires
# ------------------------------------------------------------------------------
estimate_parasitics -placement
electrical_repair

puts "Scan stitch: chain lengths $lengths, $removed tie and buffer cells removed, $hop_buffers long hops buffered"
report_design_area
save_stage scan_stitch
