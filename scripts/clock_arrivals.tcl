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
set channel [open $::env(ARRIVALS_OUT) w]
puts $channel "# corner clock kind pins min mean max (ns, rising arrival)"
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
close $channel
