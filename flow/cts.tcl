# ==============================================================================
# cts.tcl : clock trees and timing repair at both corners
# ==============================================================================
source flow/settings.tcl
open_stage detailed_place {slow fast}

set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# The banks are clocked ahead of their interface registers: the early edge
# gives the read data more of the cycle and takes a share of the macros' hold
# on their inputs, which delay cells cover for the rest. The tree builds this
# latency as skew and then takes it off the pins.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_CLK"]
set_clock_latency $sram_clock_early $sram_clock_pins

# ------------------------------------------------------------------------------
# Clock gates to their loads
# ------------------------------------------------------------------------------
# Placement pulls a gate towards its enable register, which may sit by the
# scheduler far from the registers that the gate clocks, and the builder
# puts the branch root among those registers. A gate further than the limit
# from the box of its loads therefore goes to the box's centre, so that its
# one weak output does not drive the way to the root. The cells that feed
# only its enable pin, up to and including the enable register, go with it.
set block [ord::get_db_block]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

proc enable_cone {gate} {
    set cone {}
    set pins {}
    foreach iterm [$gate getITerms] {
        if {[[$iterm getMTerm] getName] eq "GATE"} { lappend pins $iterm }
    }
    while {[llength $pins]} {
        set pins [lassign $pins pin]
        set net [$pin getNet]
        if {$net eq "NULL"} continue
        # a scan input on the net does not keep the driver where it is
        set loads 0
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SCD"} { incr loads }
        }
        if {$loads != 1} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            if {[$inst isFixed] || [lsearch -exact $cone $inst] >= 0} continue
            lappend cone $inst
            if {[string match *df* [[$inst getMaster] getName]]} continue
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} { lappend pins $input }
            }
        }
    }
    return $cone
}

if {$clock_gate_offset > 0} {
    set moved {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {$load eq $iterm} continue
                set box [$load getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {![llength $xs]} continue
        lassign [$inst getLocation] x y
        set x0 [tcl::mathfunc::min {*}$xs]
        set x1 [tcl::mathfunc::max {*}$xs]
        set y0 [tcl::mathfunc::min {*}$ys]
        set y1 [tcl::mathfunc::max {*}$ys]
        set offset [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
        if {$offset <= $clock_gate_offset * $dbu} continue
        set cone [enable_cone $inst]
        foreach cell [concat [list $inst] $cone] {
            $cell setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
        }
        lappend moved [list [$inst getName] [expr {double($offset) / $dbu}] [llength $cone]]
    }
    if {[llength $moved]} {
        detailed_placement
        estimate_parasitics -placement
    }
    foreach item $moved {
        puts [format "Clock tree: gate %s moved to its loads from %.0f um, with %d enable cells" {*}$item]
    }
    puts "Clock tree: [llength $moved] clock gates moved to their loads"
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
# Every driver of the tree, the outputs of the clock gates included,
# stays within the kit's fanout limit of 8.
clock_tree_synthesis \
    -sink_clustering_size $clock_fanout \
    -max_skew             $clock_max_skew \
    -latency_as_skew \
    -apply_ndr            none \
    -max_slew             $clock_max_slew

# Port budgets now count from the mean arrival of the tree.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Clock gates off the trunk
# ------------------------------------------------------------------------------
# The builder taps a clock gate into the trunk at the level whose arrival
# suits the gate's own branch, however far that trunk net runs from the gate.
# Each gate whose CLK net also drives tree buffers, or whose CLK slew misses
# the aim, gets a buffer of its own beside it, so that it hangs on a leaf.
estimate_parasitics -placement
set trunk_gates {}
foreach gate [get_cells -filter "ref_name =~ sg13g2_*lgcp*"] {
    set gate_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    set on_trunk [expr {[get_property $gate_pin slew_max] > $clock_max_slew}]
    foreach load [get_pins -of_objects [get_nets -of_objects $gate_pin] -filter "direction == input"] {
        set master [get_lib_cells -of_objects [get_cells -of_objects $load]]
        if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
            set on_trunk 1
        }
    }
    if {$on_trunk} {
        lappend trunk_gates $gate
    }
}

# Where the trunk tap lies far off, more buffers stand evenly along the way
# back to it, so that no stretch of the branch is longer than the span.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set gate_buffers {}
foreach gate $trunk_gates {
    set gate_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    lassign [[sta::sta_to_db_inst $gate] getLocation] gate_x gate_y
    set tap [sta::sta_to_db_pin [get_pins -of_objects [get_nets -of_objects $gate_pin] -filter "direction == output"]]
    set box [$tap getBBox]
    set tap_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set tap_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set span [expr {abs($tap_x - $gate_x) + abs($tap_y - $gate_y)}]
    set count [expr {max(1, int(ceil(double($span) / ($clock_gate_span * $dbu))))}]

    set load $gate_pin
    for {set index 0} {$index < $count} {incr index} {
        set x [expr {$gate_x + ($tap_x - $gate_x) * $index / $count}]
        set y [expr {$gate_y + ($tap_y - $gate_y) * $index / $count}]
        set buffer [insert_buffer -buffer_cell $clock_gate_buffer -load_pins $load \
            -buffer_name clkbuf_gate -net_name clknet_gate \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
        lappend gate_buffers $buffer
        set load [get_pins -of_objects $buffer -filter "direction == input"]
    }
}
detailed_placement
# Repair sizes and removes cells put in by hand unless they are kept.
if {[llength $gate_buffers]} {
    set_dont_touch $gate_buffers
}
puts "Clock gates given a leaf buffer: [llength $gate_buffers]"

report_clock_skew
report_clock_latency -include_internal_latency

# ------------------------------------------------------------------------------
# Leaf buffers away from their loads
# ------------------------------------------------------------------------------
# Legalization once put a leaf buffer 400 um from its one load, across a
# kernel stack, where its input net reached 504 ps of slew at the slow
# corner. A leaf buffer further than the limit from the box of its loads goes
# back into the box, and the cells are legalized again.
proc leaf_offsets {} {
    set result {}
    foreach inst [$::block getInsts] {
        if {![regexp {^(clkbuf_|clkload)} [$inst getName]]} continue
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm }
        }
        if {$output eq ""} continue
        set xs {}
        set ys {}
        set leaf 1
        foreach iterm [[$output getNet] getITerms] {
            if {$iterm eq $output} continue
            if {[regexp {^(clkbuf_|clkload)} [[$iterm getInst] getName]]} { set leaf 0 }
            set box [$iterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {!$leaf || ![llength $xs]} continue
        lassign [$inst getLocation] x y
        set x0 [tcl::mathfunc::min {*}$xs]
        set x1 [tcl::mathfunc::max {*}$xs]
        set y0 [tcl::mathfunc::min {*}$ys]
        set y1 [tcl::mathfunc::max {*}$ys]
        set offset [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
        lappend result [list $inst $offset [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
    return $result
}

# Where the move would lengthen the net from the buffer above by more than
# the limit, a buffer stays in the leaf's old place to drive the way.
if {$clock_leaf_offset > 0} {
    set worst 0
    set moved 0
    set leaf_buffers {}
    foreach item [leaf_offsets] {
        lassign $item inst offset x y
        set worst [expr {max($worst, $offset)}]
        if {$offset <= $clock_leaf_offset * $dbu} continue
        lassign [$inst getLocation] old_x old_y
        if {$clock_leaf_keep_buffer} {
            set input [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
            lappend leaf_buffers [insert_buffer -buffer_cell $clock_gate_buffer -load_pins $input \
                -buffer_name clkbuf_leaf_way -net_name clknet_leaf_way \
                -location [list [expr {double($old_x) / $dbu}] [expr {double($old_y) / $dbu}]]]
        }
        $inst setLocation $x $y
        incr moved
    }
    if {$moved} { detailed_placement }
    if {[llength $leaf_buffers]} { set_dont_touch $leaf_buffers }
    set after 0
    foreach item [leaf_offsets] { set after [expr {max($after, [lindex $item 1])}] }
    puts [format "Clock tree: %d leaf buffers moved back to their loads, farthest %.0f um before, %.0f um after" \
        $moved [expr {double($worst) / $dbu}] [expr {double($after) / $dbu}]]
}

# Far taps of the tree
# ------------------------------------------------------------------------------
# The builder can hang a buffer on a net of the tree far from the net's
# driver, and sizes the driver for its loads alone (a level-2 net of clk ran
# 2.3 mm to a leaf, and an inverter at a gate's root drove 753 um, whose far
# ends saw 422 and 386 ps at the slow corner). A tree buffer further than the
# span from the buffer that drives it gets a buffer halfway along the way.
if {$clock_tap_span > 0} {
    set taps {}
    foreach inst [$block getInsts] {
        if {![regexp {^clkbuf_} [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            lassign [$inst getLocation] x0 y0
            foreach load [[$iterm getNet] getITerms] {
                if {$load eq $iterm || ![regexp {^clkbuf_} [[$load getInst] getName]]} continue
                lassign [[$load getInst] getLocation] x1 y1
                if {abs($x1 - $x0) + abs($y1 - $y0) > $clock_tap_span * $dbu} {
                    lappend taps [list [$load getInst] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
                }
            }
        }
    }
    set tap_buffers {}
    foreach tap $taps {
        lassign $tap load x y
        set cell [get_cells [$load getName]]
        set held [$load isDoNotTouch]
        if {$held} { unset_dont_touch $cell }
        set input [get_pins -of_objects $cell -filter "direction == input"]
        lappend tap_buffers [insert_buffer -buffer_cell $clock_tap_buffer -load_pins $input \
            -buffer_name clkbuf_tap -net_name clknet_tap \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
        if {$held} { set_dont_touch $cell }
    }
    if {[llength $tap_buffers]} {
        detailed_placement
        set_dont_touch $tap_buffers
    }
    puts "Clock tree: [llength $tap_buffers] far tree taps given a buffer halfway"
}

# ------------------------------------------------------------------------------
# Repair at both corners
# ------------------------------------------------------------------------------
estimate_parasitics -placement
electrical_repair
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
set report_dir $flow_dir/reports
foreach corner {slow fast} {
    puts [format "Clock tree: %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 20 -digits 3 > $report_dir/cts_setup_paths.rpt
set gate_enable_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*lgcp*"] -filter "lib_pin_name == GATE"]
report_checks -path_delay max -to $gate_enable_pins -group_path_count 100 -endpoint_path_count 1 -format end \
    -digits 3 > $report_dir/cts_gate_enables.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $report_dir/cts_hold_paths.rpt
report_design_area
report_cell_usage

save_stage cts
