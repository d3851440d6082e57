# ==============================================================================
# clock_arrivals.tcl : clock insertion delays of the routed block
# ==============================================================================
source flow/settings.tcl

set corner $::env(TIMING_CORNER)
if {![dict exists $corner_libs $corner]} {
    error "clock_arrivals.tcl: no corner $corner"
}
set spef $flow_dir/parasitics/[lindex [split $corner _] 0].spef
foreach file [list $flow_dir/final.def $spef] {
    if {![file readable $file]} {
        error "clock_arrivals.tcl: $file is missing"
    }
}

# ------------------------------------------------------------------------------
# Routed layout at one corner
# ------------------------------------------------------------------------------
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_def $flow_dir/final.def
read_spef $spef

# Bare clocks, so that the arrivals carry none of the constraints' derates
# or uncertainty
create_clock -name clk -period 6.667 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Arrivals at the clock pins
# ------------------------------------------------------------------------------
# Written under a temporary name, so that a run that stops leaves no report
set report $::env(ARRIVALS_OUT)
set channel [open $report.tmp w]
puts $channel "# corner clock kind pins min mean max (ns, rising arrival); corner slew kind pins worst (ns) pin (kinds register, gate, tree); corner slew gate_pin slew (ns) pin"
foreach clock {clk ring_clk} {
    foreach kind {register sram} {
        set arrivals {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set master [get_property [get_cells -of_objects $pin] ref_name]
            set is_sram [string match RM_IHPSG13_* $master]
            if {$is_sram != ($kind eq "sram")} continue
            lappend arrivals [get_property $pin arrival_max_rise]
        }
        if {$kind eq "register" && [llength $arrivals] == 0} {
            error "clock_arrivals.tcl: no register clock pin on $clock"
        }
        if {[llength $arrivals] == 0} continue
        set sorted [lsort -real $arrivals]
        set sum 0.0
        foreach value $arrivals { set sum [expr {$sum + $value}] }
        puts $channel [format "%s %s %s %d %.3f %.3f %.3f" $corner $clock $kind [llength $arrivals] \
            [lindex $sorted 0] [expr {$sum / [llength $arrivals]}] [lindex $sorted end]]
    }
}

# ------------------------------------------------------------------------------
# Clock slew at the register and clock gate pins
# ------------------------------------------------------------------------------
set gate_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*lgcp*"] -filter "lib_pin_name == CLK"]
# Inputs of the tree's buffers and inverters, which the builder names clkbuf
# and clkload, the gates' own buffers included
set tree_pins [get_pins -of_objects [get_cells {clkbuf_* clkload*}] -filter "direction == input"]
foreach {kind pins} [list register [all_registers -clock_pins] gate $gate_pins tree $tree_pins] {
    if {![llength $pins]} {
        error "clock_arrivals.tcl: no $kind clock pin"
    }
    set worst($kind) 0.0
    set worst_pin($kind) ""
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            error "clock_arrivals.tcl: no clock slew at [get_full_name $pin]"
        }
        if {$kind eq "gate"} {
            puts $channel [format "%s slew gate_pin %.3f %s" $corner $slew [get_full_name $pin]]
        }
        if {$slew > $worst($kind)} {
            set worst($kind) $slew
            set worst_pin($kind) [get_full_name $pin]
        }
    }
    puts $channel [format "%s slew %s %d %.3f %s" $corner $kind [llength $pins] $worst($kind) $worst_pin($kind)]
}
close $channel
file rename -force $report.tmp $report

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------
# Register and gate pins at the typical corner, where sign-off's register
# limit holds, and the tree's inputs at the slow corner
set limits {}
if {[string match typ_* $corner]} {
    lappend limits register $gate_clock_slew_limit gate $gate_clock_slew_limit
}
if {[string match slow_* $corner]} {
    lappend limits tree $tree_clock_slew_limit
}
set failures {}
foreach {kind limit} $limits {
    if {$worst($kind) > $limit} {
        lappend failures [format "%s clock slew %.3f ns at %s, over the limit of %.3f ns at %s" \
            $kind $worst($kind) $worst_pin($kind) $limit $corner]
    }
}
if {[llength $failures]} {
    error "clock_arrivals.tcl: [join $failures {; }]"
}
