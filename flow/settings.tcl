# ==============================================================================
# settings.tcl : views and settings of the czt_engine flow
# ==============================================================================

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# The cells come from the flow platform, as sign-off takes them. Both SRAMs
# come from the PDK, whose kernel bank Liberty has the right capacitance limit
# on A_DOUT (the platform's copy gives 6.4e-14 pF); the sign-off
# configuration names the same files.
set design       czt_engine
set flow_dir     $::env(FLOW_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# The top module is the level that make runs, czt_engine or czt_engine_l4.
if {[info exists ::env(LEVEL)]} { set design $::env(LEVEL) }

set work_bank_master   RM_IHPSG13_2P_256x32_c2_bm_bist
set kernel_bank_master RM_IHPSG13_1P_64x64_c2_bm_bist

set tech_lef  $platform_dir/lef/sg13g2_tech.lef
set cell_lef  $platform_dir/lef/sg13g2_stdcell.lef
set sram_lefs [list \
    $sram_dir/lef/$work_bank_master.lef \
    $sram_dir/lef/$kernel_bank_master.lef]

set slow_libs [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_dir/lib/${work_bank_master}_slow_1p08V_125C.lib \
    $sram_dir/lib/${kernel_bank_master}_slow_1p08V_125C.lib]
set fast_libs [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_dir/lib/${work_bank_master}_fast_1p32V_m55C.lib \
    $sram_dir/lib/${kernel_bank_master}_fast_1p32V_m55C.lib]

set typ_libs [list \
    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $sram_dir/lib/${work_bank_master}_typ_1p20V_25C.lib \
    $sram_dir/lib/${kernel_bank_master}_typ_1p20V_25C.lib]

# Sign-off's corners, each with its own libraries
set corner_libs [dict create \
    slow_1p08V_125C $slow_libs \
    typ_1p20V_25C   $typ_libs \
    fast_1p32V_m40C $fast_libs]

set func_sdc  constraints/czt_engine_func.sdc
set shift_sdc constraints/czt_engine_shift.sdc

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
set target_utilization 0.62
set core_aspect        3.0
# The derivative counts its spare clusters by a trial of the stages from the
# scan swap to the spares on the outline. It keeps the core of its closure
# (release 1.4) while the starting utilization with them counted lies
# between the target and one point above it.
set floorplan_spare_trial 0
if {$design eq "czt_engine_l4"} { set floorplan_spare_trial 1 }
set floorplan_kept_core {}
if {$design eq "czt_engine_l4"} { set floorplan_kept_core {3269.76 1088.64} }
# Margins on the site width across and on whole rows along
set core_margin_x      10.08
set core_margin_y      11.34
set site               CoreSite
set row_height         3.78
set site_width         0.48

# Scan twin of each flip-flop, for the area count and the swap
set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_tie_master sg13g2_tielo
# Scan chains are halved by height in columns of this width (0: over the
# whole band, as in release 1.3)
set scan_column_width 0
if {$design eq "czt_engine_l4"} { set scan_column_width 120.0 }
# A scan hop longer than this gets a buffer of its own beside the launching
# flip-flop (0: never). The stitch judges the hops on the global placement,
# and the ECO stage again on the routed layout, from the Q pin to the next
# SCD pin along x and y.
set scan_hop_limit  0
if {$design eq "czt_engine_l4"} { set scan_hop_limit 150.0 }
set scan_hop_buffer sg13g2_buf_2
# The registers of each SRAM interface band take the scan enable from a
# buffer of their own in the band (0: from the enable's one tree)
set scan_enable_band_buffers 0
if {$design eq "czt_engine_l4"} { set scan_enable_band_buffers 1 }
# A hop counts as buffered where its first cell is a buffer whose input lies
# within this of the Q pin, so that the flip-flop drives at most a third of
# the wire that the limit allows. The scan flip-flops are 16.8 um wide, and
# legalization put the buffers 16 to 34 um from their Q pins.
set scan_hop_beside 50.0
# A second synchronizer stage further than this from its first stage is
# placed beside it before the chains are stitched (0: never)
set sync_pair_distance 0
if {$design eq "czt_engine_l4"} { set sync_pair_distance 20.0 }

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Clusters of kit cells for metal-only ECOs, each cell named with the prefix
# by which the flow and the checks find it. Every input is tied low, so the
# flip-flop is held in reset with its clock low, and outputs stay open.
set spare_prefix     spare_
set spare_tie_master sg13g2_tielo
set spare_flop_row {
    flop   sg13g2_sdfrbpq_1
    delay  sg13g2_dlygate4sd3_1
    diode  sg13g2_antennanp
    tie0   sg13g2_tielo
}
set spare_gate_row {
    mux2   sg13g2_mux2_1
    buf4   sg13g2_buf_4
    a21oi  sg13g2_a21oi_1
    o21ai  sg13g2_o21ai_1
    nand2  sg13g2_nand2_1
    nor2   sg13g2_nor2_1
    inv_a  sg13g2_inv_1
    inv_b  sg13g2_inv_1
    tie1   sg13g2_tielo
    tie2   sg13g2_tielo
}
# A staggered grid reaches every point within spare_pitch_y, counted along
# x and y, which leaves 5 um of the 100 um limit for the squares on which
# the route distance is measured.
set spare_pitch_x        190.0
set spare_pitch_y        95.0
set spare_spacing        2.40
set spare_distance_limit 100.0
# Clusters are added where the route round a macro is longer, measured on
# squares of 4 um, to within 4 um of the limit.
set spare_fill_step      4.0
set spare_fill_margin    4.0
set spare_fill_most      80

# ------------------------------------------------------------------------------
# Macros and pins
# ------------------------------------------------------------------------------
set macro_halo        10.08
# The global router's gcells, 15 Metal2 pitches square from the die origin
set gcell_size        7.20
set bank_gap          20.16
# Shared by the interface registers of two kernel banks (about 200 each).
# Their wires run along it to the end that faces the datapath, which
# channels of 83 and 166 um could not carry at global route. With the bank
# height it spans whole rows, so that both pin edges can meet gcell edges.
set kernel_channel    245.60
# Between the kernel banks and the core's west and east edges, for the wires
# that pass the banks' outer ends. At 60.48 um the first global routes
# overflowed by 21 tracks where these wires turn at the west stack's corners.
set kernel_edge_gap   80.64
# Depth of the band of interface registers along each bank's pin edge
set interface_band    30.24
# Pockets between the core's ends and the outer banks of the rows stay free
# of cells where narrower than this, because logic drawn into such a dead
# end spreads along it. In the four-lane core's pockets of 94 um a lane
# coefficient unit's table lookup was placed at -0.56 ns of slack, and at
# 0.47 ns with them kept free. The eight-lane pockets are 295 um wide.
set pocket_min_width  150.0
set io_layer_vertical   Metal4
set io_layer_horizontal Metal3
set io_pin_tracks     2
set io_track_pitch    0.48
set io_channel_margin 20.16

set north_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tready s_axis_tlast}
set south_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tready m_axis_tlast}
set west_ports  {clk rst_n ring_* scan_*}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
set rail_width        0.44
set strap_width       2.20
set strap_pitch       75.60
set strap_offset      13.60
set macro_strap_width 1.80
set macro_strap_pitch 10.00
# Core shapes clear of each bank; under the row halo, so the first rail
# beside a bank keeps its vias
set sram_grid_halo    2.0

# ------------------------------------------------------------------------------
# Routing and placement
# ------------------------------------------------------------------------------
set signal_layers  Metal2-TopMetal1
set place_density  0.72
set diode_cell     sg13g2_antennanp

# Constant flip-flop inputs of one polarity share a tie cell. A tie has no
# drive table and never switches, so the kit's fan-out limit of 8 (the
# Liberty default) binds. Eight reset pins load it with 42 fF, and the wire
# of a net within a box of 60 um adds about 50 fF at most, far under the
# 300 fF limit less the flow's margin. The box keeps each tie net within
# about sixteen rows, so that no long wire couples into the asynchronous
# reset pins that these ties hold. A box of 40 um took 2,348 ties, 60 um
# 1,842 and 80 um 1,777 on the release 1.1 placement.
set tie_share_fanout   8
set tie_share_distance 60.0
# Loads that legalization leaves beyond the share distance take a tie of
# their own at their centre (0: the tie moves back to all its loads once)
set tie_share_split 0
if {$design eq "czt_engine_l4"} { set tie_share_split 1 }
# Via resistances of the technology LEF, in ohms a cut
set via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
# Sign-off extracts once with the kit's rules and times the slow corner at
# 1.12 times that capacitance and the fast corner at 0.88 times (the unit
# lines of its parasitics files), with the resistance unchanged. The final
# timing does the same. The ECO's own extraction takes a copy of the rules
# whose coupling and fringe columns carry the corner's factor.
set rc_rules       $platform_dir/rcx_patterns.rules
set rc_capacitance {slow 1.12 typ 1 fast 0.88}

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------
set clock_fanout      8
set clock_max_skew    0.25
# Slew aim at the register clock pins, slow corner. The libraries' own aim
# (84 ps) built a tree of sg13g2_buf_16 and sg13g2_inv_16 cells on the
# release 1.0 placement; 0.16 ns cut the tree's power by 2.0 mW at the
# typical corner and keeps the typical clock-pin slew near 115 ps, under
# the 150 ps that sign-off allows. 0.20 ns saved 3.0 mW but would reach
# about 140 ps.
set clock_max_slew    0.16
# SRAM clock pins ahead of the registers. At -1.0 ns the fast corner, whose
# tree is quicker, kept only 0.4 ns of it and missed the hold margin at most
# SRAM inputs; delay cells on those pins then filled the crowded pin edges.
set sram_clock_early  -1.30
# Clock gates that the tree leaves on a trunk net get a leaf buffer of this
# cell beside them.
set clock_gate_buffer sg13g2_buf_4
# Longest stretch of such a gate's branch from its trunk tap, along x and y
set clock_gate_span   400.0
# A leaf buffer of the tree further than this from the box of its loads goes
# back into it (0: never)
set clock_leaf_offset 0
if {$design eq "czt_engine_l4"} { set clock_leaf_offset 150.0 }
# Farthest a clock gate may stand from the box of its loads before the trees
# are built (um, 0 leaves the gates where placement put them)
set clock_gate_offset 0
if {$design eq "czt_engine_l4"} { set clock_gate_offset 30.0 }
# A moved leaf buffer leaves a buffer of the gate buffer's cell in its old
# place (0: the move lengthens the net from the buffer above)
set clock_leaf_keep_buffer 0
if {$design eq "czt_engine_l4"} { set clock_leaf_keep_buffer 1 }
# A tree buffer further than this from the buffer that drives it gets a
# buffer of this cell halfway (um, 0: never)
set clock_tap_span 0
if {$design eq "czt_engine_l4"} { set clock_tap_span 500.0 }
set clock_tap_buffer sg13g2_buf_8
# Clock slew limit at the clock gate pins, typical corner. Sign-off allows
# 150 ps at register clock pins and does not check the gate pins, which the
# tree can tap into a long trunk net. make clock_arrivals fails above it.
set gate_clock_slew_limit 0.150
# Clock slew limit at the inputs of the tree's own buffers and inverters,
# slow corner. Neither sign-off nor the libraries limit these pins, and a
# leaf buffer legalized across a kernel stack once read 504 ps there.
set tree_clock_slew_limit 0.350
set setup_margin      0.05
# Slack that the ECO stage aims for on its own extraction at the slow
# corner's capacitance. On the layout of run signoff_06 that extraction read
# no setup endpoint within 1 ns of failing more than 2 ps above sign-off's
# slack (median 53 ps below), so 0.05 ns covers it and the fill to come.
# Hold is read there at the fast corner on the slow corner's capacitance,
# which put endpoints within 0.15 ns of failing up to 28 ps above sign-off's
# slack, so the stage reads it again on the fast corner's capacitance (up to
# 11 ps above) and repairs it there if needed.
set eco_setup_margin  0.05
# The derivative's stages are balanced by raising the weakest, whose paths
# run through long select nets of the multipliers that only the extracted
# routes show, so its ECO stage aims at the stage balance's floor.
if {$design eq "czt_engine_l4"} { set eco_setup_margin 0.45 }
set eco_hold_margin   0.05
# Percent of each capacitance and slew limit kept in hand on routed nets.
# Long register outputs that the router's extraction kept under 300 fF were
# up to 9% over it at sign-off.
set cap_margin        15
set slew_margin       5
# The SRAMs' hold at the fast corner leaves little room, so 0.1 ns is kept.
set hold_margin       0.10

# Buffers that the flow adds after synthesis, each class by the step that
# adds it, and the check that needs it. Run record 08 counts them, and
# none is taken out.
#   port buffers          global_place  one driver and one load at each port
#   placement repair      global_place  fan-out limit of 8, slew and load
#                                       limits of sign-off's electrical check
#   scan enable tree      scan_stitch   fan-out limit and slew of scan_en,
#                                       which the shift mode times
#   clock trees           cts           fan-out limit and clock slew
#   setup repair          cts           functional setup at the slow corner
#   hold repair           cts, eco      hold at the fast corner in both modes,
#                                       with the margins above; over half of
#                                       it pads the scan data pins
#   capacitance margin    cts, eco      the 15% that the router's extraction
#                                       reads under sign-off's

# Cells that repair never picks: clock gates, the bus holder, antenna diodes
# and fill
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}


# Slew margin of the electrical repairs, in percent of the cells' 2.51 ns
# limit at the slow corner
set repair_slew_margin 0
if {$design eq "czt_engine_l4"} { set repair_slew_margin 60 }

proc electrical_repair {} {
    if {$::repair_slew_margin > 0} {
        repair_design -slew_margin $::repair_slew_margin
    } else {
        repair_design
    }
}

# ------------------------------------------------------------------------------
# Stage helpers
# ------------------------------------------------------------------------------
# Open the database of an earlier stage with the functional constraints, at
# the slow corner or at both.
proc open_stage {stage {corners slow}} {
    if {$corners eq "slow"} {
        foreach lib $::slow_libs { read_liberty $lib }
    } else {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib [set ::${corner}_libs] { read_liberty -corner $corner $lib }
        }
    }
    read_db $::flow_dir/$stage.odb
    read_constraints
    source $::platform_dir/setRC.tcl

    # The platform's RC file sets every via below TopMetal2 to a small
    # fraction of an ohm, which extraction then takes. The cuts get the
    # technology LEF's resistances back, in ohms a cut: with the platform's
    # values, long buffered nets read 0.37 ns faster than at sign-off.
    set tech [ord::get_db_tech]
    foreach {layer ohms} $::via_resistance { [$tech findLayer $layer] setResistance $ohms }
    set_dont_use $::dont_use_cells

    # Repair keeps the ties as they stand. The ties stage shares those of the
    # flip-flops, and each SRAM pin keeps its own, because merged ties ran
    # long wires along the SRAM pin edges, into the most crowded channels.
    set_opt_config -keep_tie_cells 1
}

# The functional constraints. Scan enable is left free in the layout, so that
# the shift paths get hold repair and the enable a buffer tree.
proc read_constraints {} {
    read_sdc $::func_sdc
    unset_case_analysis [get_ports scan_en]

    # Scan enable switches only while clk runs at the 40 ns test clock, six
    # functional periods, so its setup is allowed six cycles here and its
    # hold stays on the launching edge, with the 18 ns input delay of shift
    # mode. This session holds the functional constraints alone. Sign-off's
    # shift mode times the same paths at the test clock with the same
    # budget, and its slack there is the proof of this multicycle.
    set scan_enable [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival clk] -max 18.0 $scan_enable
    set_multicycle_path -setup 6 -from $scan_enable -to [get_clocks clk]
    set_multicycle_path -hold 5 -from $scan_enable -to [get_clocks clk]

    # Input hold is repaired against 0.2 ns less input delay than sign-off
    # times. Sign-off picks each clock's reference register at one corner at a
    # time, and its fast-corner pick arrived up to 0.11 ns later than the
    # register that this two-corner session picks, which left scan_in[10]
    # 0.012 ns short of hold.
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set clk_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast m_axis_tready
                                   scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                                   scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
                                   scan_in[13] scan_in[14] scan_in[15]}]
        set_input_delay {*}[at_mean_arrival clk] -min -0.20 $clk_inputs
        set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[16]}]
        set_input_delay {*}[at_mean_arrival ring_clk] -min -0.20 $ring_inputs
    }

    # The ring chain takes scan enable against ring_clk, with the budget of
    # shift mode, so that its hold is repaired too. Each register is timed
    # against its own clock, as in shift mode.
    set ring_min [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? -0.20 : 0.0}]
    set_input_delay {*}[at_mean_arrival ring_clk] -max 18.0 -add_delay $scan_enable
    set_input_delay {*}[at_mean_arrival ring_clk] -min $ring_min -add_delay $scan_enable
    # Scan enable timed against ring_clk is no path into the clk registers.
    set_false_path -from [get_clocks ring_clk] -through $scan_enable -to [get_clocks clk]
    # Scan enable timed against clk is no path into the ring_clk registers.
    set_false_path -from [get_clocks clk] -through $scan_enable -to [get_clocks ring_clk]
}

# Rules file of a corner (slow, typ or fast, or a full corner name), written
# into the flow folder from the kit's rules with the corner's capacitance.
proc corner_rules {corner} {
    set corner [lindex [split $corner _] 0]
    set factor [dict get $::rc_capacitance $corner]
    set path $::flow_dir/rules/rcx_$corner.rules
    file mkdir [file dirname $path]

    # Rows of the capacitance tables only, not of the resistance tables
    set source [open $::rc_rules]
    set target [open $path.tmp w]
    set table ""
    while {[gets $source line] >= 0} {
        regexp {^Metal \d+ (\w+)} $line -> table
        set fields [regexp -inline -all {\S+} $line]
        if {$table ne "RESOVER" && [llength $fields] == 4 && [string is double -strict [lindex $fields 0]]} {
            lassign $fields distance coupling fringe resistance
            set line [format "%s %g %g %s" $distance [expr {$coupling * $factor}] \
                [expr {$fringe * $factor}] $resistance]
        }
        puts $target $line
    }
    close $source
    close $target
    file rename -force $path.tmp $path
    return $path
}

proc save_stage {stage} {
    write_db $::flow_dir/$stage.odb
}

# Width of the pin channel at the centre of each bank row, from the larger
# of the two stream pin groups.
proc io_channel_width {} {
    set count 0
    foreach group [list $::north_ports $::south_ports] {
        set count [expr {max($count, [llength [get_ports $group]])}]
    }
    set span [expr {$count * $::io_pin_tracks * $::io_track_pitch}]
    set width [expr {$span + 2 * ($::macro_halo + $::io_channel_margin)}]
    return [expr {ceil($width / $::site_width) * $::site_width}]
}
