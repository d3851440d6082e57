# ==============================================================================
# view_timing.tcl : port timing of the routed block or its view
# ==============================================================================
set session $::env(VIEW_SESSION)
set corner  $::env(VIEW_CORNER)
set out_dir $::env(VIEW_OUT)

# ------------------------------------------------------------------------------
# Block or wrapper
# ------------------------------------------------------------------------------
if {$session eq "block"} {
    source flow/settings.tcl
    set clock_tree_built 1
    foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs { read_lef $lef }
    read_def $flow_dir/final.def
    read_spef $flow_dir/parasitics/[lindex [split $corner _] 0].spef
    read_sdc constraints/czt_engine_views.sdc

    # The reset bounds ignore clock latency, which the view cannot hold
    # because each of its arcs ends at the block's clock pin. Both sessions
    # time the resets against their clock instead.
    unset_path_exceptions -setup -from [get_ports {rst_n ring_rst_n}]
    write_sdc -no_timestamp -digits 6 $out_dir/block_resolved.sdc
} elseif {$session eq "model"} {
    read_liberty $::env(VIEW_LIB)
    set design $::env(VIEW_DESIGN)
    read_verilog $::env(VIEW_VERILOG)
    link_design ${design}_wrapper
    read_sdc $::env(VIEW_SDC)
} else {
    error "view_timing.tcl: VIEW_SESSION is $session, not block or model"
}

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------
# scan_mode and scan_en are held low by case analysis and have no paths.
set port_groups {
    stream_inputs  from {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast m_axis_tready}
    scan_inputs    from {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                         scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}
    radar_reset    from {rst_n}
    ring_inputs    from {ring_in_valid ring_in_data[*] scan_in[16]}
    ring_reset     from {ring_rst_n}
    stream_outputs to   {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}
    scan_outputs   to   {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                         scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}
    ring_outputs   to   {ring_out_valid ring_out_data[*] scan_out[16]}
}

set figures {}
foreach {group direction patterns} $port_groups {
    foreach {check side} {setup max hold min} {
        set worst ""
        foreach path_end [find_timing_paths -$direction [get_ports $patterns] -path_delay $side \
                              -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path_end slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        if {$worst ne ""} { lappend figures [format "slack %s %s %.6f" $group $check $worst] }
    }
}

# ------------------------------------------------------------------------------
# Clock pin loads
# ------------------------------------------------------------------------------
foreach clock_port {clk ring_clk} {
    if {$session eq "block"} {
        report_net -digits 6 $clock_port > $out_dir/net_$clock_port.rpt
        set channel [open $out_dir/net_$clock_port.rpt]
        set report [read $channel]
        close $channel
        if {[regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $report -> low high]} {
            set load [expr {$high eq "" ? $low : $high}]
            lappend figures [format "load %s pin %.6f" $clock_port $load]
        }
    } else {
        set lib_pin [get_lib_pins -quiet */$design/$clock_port]
        if {[llength $lib_pin] == 1} {
            lappend figures [format "load %s pin %.6f" $clock_port [get_property $lib_pin capacitance]]
        }
    }
}

# ------------------------------------------------------------------------------
# Reference registers
# ------------------------------------------------------------------------------
# The port budgets start at the clock arrival of a reference register, which
# the wrapper lacks. Its early and late rising arrivals are written out so
# that the wrapper's constraints can carry them as plain delays.
if {$session eq "block"} {
    set channel [open $out_dir/block_resolved.sdc]
    set resolved [read $channel]
    close $channel
    set references {}
    foreach {-> clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $resolved] {
        dict set references $clock $pin
    }
    dict for {clock pin} $references {
        set reference [get_pins $pin]
        lappend figures [format "reference %s %.6f %.6f %s" $clock \
            [get_property $reference arrival_max_rise] [get_property $reference arrival_min_rise] $pin]
    }
}

# Written last, so that the file stands only for a whole session
set channel [open $out_dir/figures_$session.txt w]
puts $channel [join $figures \n]
close $channel
