# ==============================================================================
# metal_eco.tcl : metal-only functional ECO on the spare cells
# ==============================================================================
source flow/settings.tcl
set clock_tree_built 1

# ------------------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------------------
# Kept here rather than in the flow settings, which every stage of the base
# reads, so that an ECO setting never lays out the base again.
# Every cluster holds one cell of each kind, so the cover of one kernel bank
# (up to seven cells, three of them nor2) spreads over several clusters.
# spare_distance_limit is the grid's target and too short a reach for that.
# The spares are searched within 250 um of the cell that a new gate serves,
# which takes in the kernel band's own clusters.
set eco_spare_reach 250.0
# A new input farther than this from every pin of its net, copies through
# buffers included, is driven by a spare buf4 beside the net's driver.
set eco_wire_reach  300.0

# The session's FLOW_DIR is the ECO folder. The routed base is read from
# ECO_BASE_DIR and never written.
set eco_dir    $flow_dir
set base_dir   $::env(ECO_BASE_DIR)
set difference $::env(ECO_DIFFERENCE)
set report_dir $eco_dir/reports
file mkdir $report_dir
file delete -force $eco_dir/fill.odb

set flow_dir $base_dir
open_stage fill {slow fast}
set flow_dir $eco_dir

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Name lookup
# ------------------------------------------------------------------------------
# The difference gives plain hierarchical names; the database keeps the
# escaped form of bus brackets.
proc odb_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst [odb_name $name]]
    if {$inst eq "NULL"} { set inst [$::block findInst $name] }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet [odb_name $name]]
    if {$net eq "NULL"} { set net [$::block findNet $name] }
    return $net
}

proc plain_name {object} {
    return [string map {\\[ [ \\] ]} [$object getName]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
    lassign $first x0 y0
    lassign $second x1 y1
    return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# Cells as placed
proc cell_signature {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}

# Wire of each routed signal net
proc wire_signature {path} {
    suppress_message GRT 240
    report_wire_length -net [get_nets *] -file $path -detailed_route
    set lengths [dict create]
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\S+: (\S+) (\S+) \d+} $line -> name length]} { dict set lengths $name $length }
    }
    close $channel
    set wires [dict create]
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || ![dict exists $lengths [$net getName]]} continue
        set entries {}
        for {set index 0} {$index < [$wire count]} {incr index} {
            lappend entries [$wire getOpcode $index] [$wire getData $index]
        }
        dict set wires [$net getName] [list [dict get $lengths [$net getName]] $entries]
    }
    return $wires
}

proc fail {message} {
    puts "Metal ECO: FAIL $message"
    error "Metal ECO: $message"
}

# ------------------------------------------------------------------------------
# Difference
# ------------------------------------------------------------------------------
# Records of the difference. Its base netlist must be the one written from
# the database read here, since names such as those of repair buffers are
# not kept from one build of the base to the next. The two are compared by
# content, so that a copy of the base serves as well as the original.
set records [exec python3 -c {
import hashlib, json, os, sys
def digest(path):
    with open(path, "rb") as netlist:
        return hashlib.sha256(netlist.read()).hexdigest()
difference = json.load(open(sys.argv[1]))
base = difference["base"]
status = "missing" if not os.path.isfile(base) else "same" if digest(base) == digest(sys.argv[2]) else "differs"
print("\t".join(["base", status, base]))
for cell in difference["cells"]:
    print("\t".join(["cell", cell["name"], cell["master"], cell.get("near", "")]))
    for pin, net in cell["pins"].items():
        print("\t".join(["pin", cell["name"], pin, net]))
for connection in difference.get("connections", []):
    print("\t".join(["connection", connection["instance"], connection["pin"], connection["net"]]))
} $difference $base_dir/final.v]

set cells {}
set cell_master [dict create]
set cell_near   [dict create]
set cell_pins   [dict create]
set connections {}
foreach line [split $records \n] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        base {
            lassign $fields - status netlist
            if {$status ne "same"} { fail "the difference was taken from $netlist ($status), not from $base_dir/final.v" }
        }
        cell {
            lassign $fields - name master near
            if {$name in $cells} { fail "cell $name is listed twice" }
            lappend cells $name
            dict set cell_master $name $master
            dict set cell_near $name $near
            dict set cell_pins $name {}
        }
        pin        { dict lappend cell_pins [lindex $fields 1] [lindex $fields 2] [lindex $fields 3] }
        connection { lappend connections [lrange $fields 1 3] }
        default    { fail "unread line of the difference: $line" }
    }
}
puts "Metal ECO: [llength $cells] cells and [llength $connections] connections in $difference"

# ------------------------------------------------------------------------------
# Unused spares
# ------------------------------------------------------------------------------
# A spare is unused while each input pin is on one of its cluster's tie
# nets and each output is open.
set spares [dict create]
foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}(\\d+)_(\\w+)$" [$inst getName] -> cluster role]} continue
    set master [[$inst getMaster] getName]
    if {$master eq $spare_tie_master} continue
    set unused 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} { set unused 0 }
        if {[$iterm isInputSignal] && ($net eq "NULL" ||
            ![string match ${spare_prefix}${cluster}_low* [$net getName]])} { set unused 0 }
    }
    if {!$unused} continue
    set group [$inst getGroup]
    dict set spares [$inst getName] [dict create master $master cluster $cluster role $role \
        band [expr {$group eq "NULL" ? "" : [$group getName]}] place [centre $inst]]
}
puts "Metal ECO: [dict size $spares] unused spare cells"

set reach [expr {round($eco_spare_reach * $dbu)}]
set used [dict create]

# Spares in the band of the bank that the cell serves come first, where the
# band holds the master.
proc nearest_spare {master place band {reach ""}} {
    if {$reach eq ""} { set reach $::reach }
    set best {}
    foreach preferred [list 1 0] {
        set best_distance [expr {$reach + 1}]
        dict for {name spare} $::spares {
            if {[dict exists $::used $name] || [dict get $spare master] ne $master} continue
            if {$preferred && ($band eq "" || [dict get $spare band] ne $band)} continue
            set length [distance $place [dict get $spare place]]
            if {$length < $best_distance} {
                set best_distance $length
                set best $name
            }
        }
        if {$best ne ""} break
    }
    return $best
}

# Nearest spare of a role
proc nearest_role {role place} {
    set best {}
    set best_distance [expr {$::reach + 1}]
    dict for {name spare} $::spares {
        if {[dict exists $::used $name] || [dict get $spare role] ne $role} continue
        set length [distance $place [dict get $spare place]]
        if {$length < $best_distance} {
            set best_distance $length
            set best $name
        }
    }
    return $best
}

# ------------------------------------------------------------------------------
# Assignment
# ------------------------------------------------------------------------------
set assignment [dict create]
foreach cell $cells {
    set master [dict get $cell_master $cell]
    set near [dict get $cell_near $cell]
    if {$near eq ""} { fail "cell $cell names no instance to stand near" }
    set anchor [find_inst $near]
    if {$anchor eq "NULL" && [dict exists $assignment $near]} {
        set anchor [$block findInst [dict get $assignment $near]]
    }
    if {$anchor eq "NULL"} { fail "cell $cell stands near $near, which is not in the base" }
    set group [$anchor getGroup]
    set band [expr {$group eq "NULL" ? "" : [$group getName]}]

    set spare [nearest_spare $master [centre $anchor] $band]
    if {$spare eq ""} {
        set nearest [nearest_spare $master [centre $anchor] "" 1e12]
        set beyond [expr {$nearest eq "" ? "no spare of that master is left anywhere" : [format "the nearest is %s at %.1f um" $nearest \
            [microns [distance [centre $anchor] [dict get $spares $nearest place]]]]}]
        fail "no unused $master spare within $eco_spare_reach um of $near for $cell; $beyond"
    }
    dict set used $spare $cell
    dict set assignment $cell $spare
    puts [format "Metal ECO: %-24s %-16s -> %-18s %7.1f um from %s" $cell $master $spare \
        [microns [distance [centre $anchor] [dict get $spares $spare place]]] $near]
}

# ------------------------------------------------------------------------------
# Input nets
# ------------------------------------------------------------------------------
# Each base net that a new input takes is joined through buffers to copies
# of it, and the input takes the copy with a pin nearest its spare. A copy
# through buffers carries the same logic, so the proof of the ECO'd netlist
# against the patched RTL still holds.
proc buffer_copies {net} {
    set copies [dict create [$net getName] $net]
    if {[$net getSigType] eq "CLOCK"} { return [dict values $copies] }
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            foreach other [$inst getITerms] {
                if {![$other isInputSignal] && ![$other isOutputSignal]} continue
                set copy [$other getNet]
                if {$copy eq "NULL" || [$copy getSigType] eq "CLOCK" || [dict exists $copies [$copy getName]]} continue
                dict set copies [$copy getName] $copy
                lappend queue $copy
            }
        }
    }
    return [dict values $copies]
}

proc pin_distance {net place} {
    set best 1e18
    foreach iterm [$net getITerms] {
        set best [expr {min($best, [distance $place [centre [$iterm getInst]]])}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set port [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        set best [expr {min($best, [distance $place $port])}]
    }
    return $best
}

proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [centre [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return {}
}

# A longer reach from the environment leaves the long nets unbuffered, to
# show the setup verdict on a test run.
if {[info exists ::env(METAL_ECO_WIRE_REACH)]} { set eco_wire_reach $::env(METAL_ECO_WIRE_REACH) }
set wire_reach [expr {round($eco_wire_reach * $dbu)}]
set far [dict create]
set copies_taken 0
foreach cell $cells {
    set inst [$block findInst [dict get $assignment $cell]]
    set place [centre $inst]
    set pins [dict get $cell_pins $cell]
    foreach {pin name} $pins {
        set net [find_net $name]
        set mterm [[$inst getMaster] findMTerm $pin]
        if {$net eq "NULL" || $mterm eq "NULL" || [$mterm getIoType] ne "INPUT"} continue
        set best $net
        set best_distance [pin_distance $net $place]
        set own_distance $best_distance
        set copies [buffer_copies $net]
        foreach copy $copies {
            set length [pin_distance $copy $place]
            if {$length < $best_distance} {
                set best $copy
                set best_distance $length
            }
        }
        set taken [plain_name $best]
        if {$taken ne $name} { incr copies_taken }
        puts [format "Metal ECO: %-16s %-3s on %-40s %7.1f um (%s, %d nets in its set, own net %.1f um)" $cell $pin $taken \
            [microns $best_distance] [expr {$taken eq $name ? "own net" : "copy of $name"}] [llength $copies] [microns $own_distance]]
        dict set pins $pin $taken
        if {$best_distance > $wire_reach} { dict lappend far $taken [list $cell $pin [microns $best_distance]] }
    }
    dict set cell_pins $cell $pins
}

# A net that would still run long takes the buf4 of the cluster nearest its
# driver, and the far inputs move to the buffer's output. Small base drivers
# such as a nand3_1 cannot carry the 0.4 pF of wire to the far kernel banks.
set drives {}
dict for {name loads} $far {
    set net [find_net $name]
    set place [driver_place $net]
    set buffer [expr {[llength $place] ? [nearest_role buf4 $place] : ""}]
    if {$buffer eq ""} {
        fail "net $name runs [lindex $loads 0 2] um to [join [lmap load $loads { join [lrange $load 0 1] / }] {, }] and has no spare buf4 within $eco_spare_reach um of its driver"
    }
    set output eco_drive_[expr {[llength $drives] / 3 + 1}]
    dict set used $buffer "drive of $name"
    lappend drives $buffer $name $output
    foreach load $loads {
        lassign $load cell pin
        set pins [dict get $cell_pins $cell]
        dict set pins $pin $output
        dict set cell_pins $cell $pins
    }
    puts [format "Metal ECO: %s drives %s from %s, %.1f um from its driver, for %s" $buffer $output $name \
        [microns [distance $place [dict get $spares $buffer place]]] [join [lmap load $loads { join [lrange $load 0 1] / }] {, }]]
}

# ------------------------------------------------------------------------------
# Base state
# ------------------------------------------------------------------------------
# Capacity cuts of the global route stage, which the incremental routes
# must keep to as well
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2    0.45
set_global_routing_layer_adjustment Metal3    0.25
set_global_routing_layer_adjustment Metal4    0.05
set_global_routing_layer_adjustment Metal5    0.10
set_global_routing_layer_adjustment TopMetal1 0.05

set base_cells [cell_signature]
set base_wires [wire_signature $report_dir/wire_length_base.txt]
set base_length 0.0
dict for {name wire} $base_wires { set base_length [expr {$base_length + [lindex $wire 0]}] }

set slow_rules [corner_rules slow]
set fast_rules [corner_rules fast]

# Endpoints under the margins before the edit are the base's own: only
# those that the edit brings under a margin, or makes worse, count against
# it. A larger hold margin from the environment exercises the hold repair
# on a test difference.
set hold_limit $eco_hold_margin
if {[info exists ::env(METAL_ECO_HOLD_MARGIN)]} { set hold_limit $::env(METAL_ECO_HOLD_MARGIN) }

proc endpoints_under {delay corner margin} {
    set ends [dict create]
    foreach end [find_timing_paths -path_delay $delay -corner $corner -slack_max $margin \
            -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_full_name [get_property $end endpoint]]
        dict set ends $pin [get_property $end slack]
        if {$delay eq "max" && [dict size $::eco_nets]} { dict set ::path_nets $pin [eco_nets_on $end] }
    }
    return $ends
}

# Nets of the edit on the worst path to an endpoint
set eco_nets [dict create]
set path_nets [dict create]
proc eco_nets_on {end} {
    set names {}
    if {[catch {
        foreach point [get_property $end points] {
            set net [get_nets -quiet -of_objects [get_property $point pin]]
            if {$net eq ""} continue
            set name [string map {\\[ [ \\] ]} [get_full_name $net]]
            if {[dict exists $::eco_nets $name]} { lappend names $name }
        }
    } message]} { return [list "(path not read: $message)"] }
    return [lsort -unique $names]
}

proc new_failures {key margin} {
    set failing [dict create]
    dict for {pin slack} [dict get $::timing $key] {
        if {$slack >= $margin} continue
        if {[dict exists $::base_timing $key $pin] && $slack >= [dict get $::base_timing $key $pin] - 0.001} continue
        dict set failing $pin $slack
    }
    return $failing
}

proc read_timing {} {
    extract_parasitics -ext_model_file $::slow_rules -for_timing
    set timing [dict create \
        setup [sta::worst_slack -max -corner slow] \
        tns [sta::total_negative_slack -max -corner slow] \
        setup_ends [endpoints_under max slow $::eco_setup_margin]]
    extract_parasitics -ext_model_file $::fast_rules -for_timing
    dict set timing hold [sta::worst_slack -min -corner fast]
    dict set timing hold_ends [endpoints_under min fast $::hold_limit]
    return $timing
}

set base_timing [read_timing]
puts [format "Metal ECO start: slow setup WNS %.3f ns, TNS %.3f ns, fast hold WNS %.3f ns" \
    [dict get $base_timing setup] [dict get $base_timing tns] [dict get $base_timing hold]]

# ------------------------------------------------------------------------------
# Edit procedures
# ------------------------------------------------------------------------------
set created_nets {}
set tie_nets {}
set touched [dict create]
set all_touched [dict create]

proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

# Base net, or a new one
proc eco_net {name} {
    set net [find_net $name]
    if {$net ne "NULL"} { return $net }
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    lappend ::created_nets $name
    return $net
}

proc move_pin {iterm net} {
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    touch $net
}

# A spare's pins on the given nets; inputs that are not named stay on their
# tie. Do-not-touch is lifted from the spare and its tie nets for the edit.
proc wire_spare {spare pins} {
    set inst [$::block findInst $spare]
    $inst setDoNotTouch 0
    foreach {pin name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { fail "spare $spare has no pin $pin" }
        set old [$iterm getNet]
        if {$old ne "NULL" && [$old isDoNotTouch]} {
            $old setDoNotTouch 0
            lappend ::tie_nets $old
        }
        move_pin $iterm [eco_net $name]
    }
}

proc destroy_wires {nets} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}

# Ends the session of edits that global_route -start_incremental opened:
# the wires of every touched net go, and those nets are routed again.
proc route_edits {label} {
    foreach name $::created_nets {
        set drivers 0
        foreach iterm [[find_net $name] getITerms] { if {[$iterm isOutputSignal]} { incr drivers } }
        if {$drivers != 1} { fail "new net $name has $drivers drivers: a misspelt base net?" }
    }
    destroy_wires [dict values $::touched]
    global_route -end_incremental
    set ::all_touched [dict merge $::all_touched $::touched]
    set ::touched [dict create]

    # A routed block can stop with a pin that has no access point (DRT-1231)
    # on a net that the edit did not touch. The wires of the nets that the
    # message names go too, and the route is run once more.
    set report $::report_dir/metal_eco_${label}_drc.rpt
    if {![catch {detailed_route -output_drc $report -bridge_antennas -verbose 1} message]} return
    if {![string match *DRT-1231* $message]} { error $message }
    set blocked [dict create]
    foreach word [regexp -all -inline {[^\s'"(),;]+} $message] {
        set net [find_net $word]
        set slash [string last / $word]
        if {$net eq "NULL" && $slash > 0} {
            set inst [find_inst [string range $word 0 [expr {$slash - 1}]]]
            if {$inst ne "NULL"} {
                set iterm [$inst findITerm [string range $word [expr {$slash + 1}] end]]
                if {$iterm ne "NULL"} { set net [$iterm getNet] }
            }
        }
        if {$net ne "NULL"} { dict set blocked [$net getName] $net }
    }
    if {![dict size $blocked]} { error $message }
    puts "Metal ECO: DRT-1231 on [join [dict keys $blocked] {, }], routed again"
    global_route -start_incremental
    destroy_wires [dict values $blocked]
    global_route -end_incremental
    set ::all_touched [dict merge $::all_touched $blocked]
    detailed_route -output_drc $report -bridge_antennas -verbose 1
}

# ------------------------------------------------------------------------------
# Edit
# ------------------------------------------------------------------------------
global_route -start_incremental

foreach cell $cells {
    wire_spare [dict get $assignment $cell] [dict get $cell_pins $cell]
}
foreach {buffer name output} $drives {
    wire_spare $buffer [list A $name X $output]
}

foreach connection $connections {
    lassign $connection instance pin name
    set inst [find_inst $instance]
    if {$inst eq "NULL"} { fail "connection to $instance, which is not in the base" }
    if {[string match $spare_prefix* [$inst getName]]} { fail "connection to spare $instance" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "$instance has no pin $pin" }
    move_pin $iterm [eco_net $name]
}

route_edits edit
foreach name [concat $created_nets [lmap net [dict values $all_touched] { plain_name $net }]] { dict set eco_nets $name 1 }

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# The router's bridges change layers first. A net still over the ratio then
# takes the diode of the cluster nearest one of its input pins.
proc antenna_nets {} {
    set nets {}
    foreach name [dict keys $::all_touched] {
        if {[check_antennas -net $name] > 0} { lappend nets $name }
    }
    return $nets
}

set diodes {}
set violating [antenna_nets]
if {[llength $violating]} {
    puts "Metal ECO: antenna violations after bridging on [join $violating {, }]"
    global_route -start_incremental
    foreach name $violating {
        set net [dict get $all_touched $name]
        set place {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { set place [centre [$iterm getInst]]; break }
        }
        set diode [nearest_role diode $place]
        if {$diode eq ""} { fail "no spare diode within $eco_spare_reach um of net $name" }
        dict set used $diode "antenna of $name"
        lappend diodes $diode
        wire_spare $diode [list A [plain_name $net]]
    }
    route_edits antenna
    set violating [antenna_nets]
    if {[llength $violating]} { fail "antenna violations left on [join $violating {, }]" }
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
# Hold is met only where the edit made it fail: the cluster's delay cell
# nearest the endpoint is wired in front of it, and the round is routed and
# read again.
set delays {}
for {set round 1} {1} {incr round} {
    set timing [read_timing]
    set failing [new_failures hold_ends $hold_limit]
    if {![dict size $failing]} break
    if {$round > 3} { fail "hold still under the margin at [join [dict keys $failing] {, }]" }

    global_route -start_incremental
    dict for {pin slack} $failing {
        set slash [string last / $pin]
        set inst [find_inst [string range $pin 0 [expr {$slash - 1}]]]
        if {$slash < 0 || $inst eq "NULL"} { fail [format "hold %.3f ns at port %s" $slack $pin] }
        set sink [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        set net [$sink getNet]
        set delay [nearest_role delay [centre [$sink getInst]]]
        if {$delay eq ""} { fail "no spare delay cell within $eco_spare_reach um of $pin" }
        dict set used $delay "hold of $pin"
        lappend delays $delay
        set output eco_hold_[llength $delays]
        puts [format "Metal ECO: hold %.3f ns at %s, %s wired in front of it" $slack $pin $delay]
        wire_spare $delay [list A [plain_name $net] X $output]
        move_pin $sink [eco_net $output]
    }
    route_edits hold_$round
}

set new_setup {}
set setup_nets {}
foreach {pin slack} [lsort -stride 2 -index 1 -real [new_failures setup_ends $eco_setup_margin]] {
    lappend new_setup [format "%s %.3f" $pin $slack]
    if {[dict exists $path_nets $pin]} { lappend setup_nets {*}[dict get $path_nets $pin] }
}
set setup_nets [lsort -unique $setup_nets]

# ------------------------------------------------------------------------------
# Spares closed again
# ------------------------------------------------------------------------------
foreach spare [dict keys $used] { [$block findInst $spare] setDoNotTouch 1 }
foreach net [lsort -unique $tie_nets] { $net setDoNotTouch 1 }

# ------------------------------------------------------------------------------
# Cells and wires against the base
# ------------------------------------------------------------------------------
set changed_cells {}
set eco_cells [cell_signature]
dict for {name cell} $eco_cells {
    if {![dict exists $base_cells $name]} { lappend changed_cells "added $name"; continue }
    if {[dict get $base_cells $name] ne $cell} { lappend changed_cells "changed $name" }
}
dict for {name cell} $base_cells {
    if {![dict exists $eco_cells $name]} { lappend changed_cells "removed $name" }
}

set eco_wires [wire_signature $report_dir/wire_length_eco.txt]
set eco_length 0.0
set rerouted 0
dict for {name wire} $eco_wires {
    set eco_length [expr {$eco_length + [lindex $wire 0]}]
    if {![dict exists $base_wires $name] || [dict get $base_wires $name] ne $wire} { incr rerouted }
}
dict for {name wire} $base_wires {
    if {![dict exists $eco_wires $name]} { incr rerouted }
}

# ------------------------------------------------------------------------------
# Layout, netlist and checks
# ------------------------------------------------------------------------------
save_stage metal_eco
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v
write_verilog -include_pwr_gnd $eco_dir/final_power.v

# The placement check writes its report only where it finds a fault.
set placement_report $report_dir/check_placement.rpt
file delete -force $placement_report
check_placement -verbose -report_file_name $placement_report
set placement_faults [file exists $placement_report]
set antennas [check_antennas -report_file $report_dir/antenna_final.rpt]
detailed_route -check_only -output_drc $report_dir/final_drc.rpt
set drc_channel [open $report_dir/final_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $drc_channel]]
close $drc_channel
report_design_area > $report_dir/final_area.rpt
report_cell_usage >> $report_dir/final_area.rpt

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
set summary [open $report_dir/metal_eco_summary.rpt w]
proc say {channel line} {
    puts $line
    puts $channel $line
}

set by_master [dict create]
dict for {spare cell} $used {
    dict lappend by_master [dict get $spares $spare master] "$spare ($cell)"
}
say $summary "Metal ECO summary, $difference on $base_dir/fill.odb"
dict for {master list} $by_master {
    say $summary [format "  %-22s %2d  %s" $master [llength $list] [join $list {, }]]
}
set clusters [lsort -unique [lmap spare [dict keys $used] { dict get $spares $spare cluster }]]
say $summary [format "  %-22s %d  %s" "spare cells used" [dict size $used] "in clusters [join $clusters {, }]"]
say $summary [format "  %-22s %d  %s" "nets created" [llength $created_nets] [join $created_nets {, }]]
say $summary [format "  %-22s %d  (%d touched by the edits)" "nets rerouted" $rerouted [dict size $all_touched]]
say $summary [format "  %-22s %.1f um" "wire length added" [expr {$eco_length - $base_length}]]
say $summary [format "  %-22s %d" "router DRC violations" $drc_count]
say $summary [format "  %-22s %d" "antenna violations" $antennas]
say $summary [format "  %-22s %d  %s" "delay cells for hold" [llength $delays] \
    "[join $delays {, }] (hold margin $hold_limit ns)"]
say $summary [format "  %-22s %d  %s" "diodes for antennas" [llength $diodes] [join $diodes {, }]]
say $summary [format "  %-22s %d" "inputs on copies" $copies_taken]
say $summary [format "  %-22s %d  %s" "buf4 drives" [expr {[llength $drives] / 3}] \
    [join [lmap {buffer name output} $drives { format "%s for %s" $buffer $name }] {, }]]
say $summary [format "  %-22s %d" "cells changed" [llength $changed_cells]]
say $summary [format "  %-22s %s" "placement check" [expr {$placement_faults ? "faults, see $placement_report" : "clean"}]]
say $summary [format "  %-22s %8.3f ns before, %8.3f ns after (own extraction, slow corner, slow capacitance)" "worst setup" \
    [dict get $base_timing setup] [dict get $timing setup]]
say $summary [format "  %-22s %8.3f ns before, %8.3f ns after (own extraction, fast corner, fast capacitance)" "worst hold" \
    [dict get $base_timing hold] [dict get $timing hold]]
say $summary [format "  %-22s %d  %s" "new setup endpoints" [llength $new_setup] [join [lrange $new_setup 0 9] {, }]]
say $summary [format "  %-22s %d  %s" "nets on their paths" [llength $setup_nets] [join $setup_nets {, }]]
close $summary

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
# The layout is written either way, so that a failed ECO can be looked at;
# the stage then fails and make keeps no hash of it.
if {[llength $changed_cells]} { fail "cells changed: [join [lrange $changed_cells 0 9] {, }]" }
if {$placement_faults} { fail "placement faults, see $placement_report" }
if {$drc_count} { fail "$drc_count router DRC violations, see $report_dir/final_drc.rpt" }
if {$antennas} { fail "$antennas antenna violations, see $report_dir/antenna_final.rpt" }
if {[llength $new_setup]} {
    fail "setup under $eco_setup_margin ns at [llength $new_setup] endpoints through nets [join $setup_nets {, }], worst first in $report_dir/metal_eco_summary.rpt"
}

# The hand-off views read fill.odb of their flow folder.
file copy -force $eco_dir/metal_eco.odb $eco_dir/fill.odb
puts "Metal ECO: PASS"
