# ==============================================================================
# floorplan.tcl : core outline, rows and tracks
# ==============================================================================
source flow/settings.tcl

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $flow_dir/synth.v
link_design $design
read_sdc $func_sdc

# ------------------------------------------------------------------------------
# Synthesized buffers
# ------------------------------------------------------------------------------
# Placement's repair took out 6,552 of synthesis's 6,621 buffers in release
# 1.1 and buffered the nets again for their placed loads. They go before the
# area count, so that the outline is sized without them.
remove_buffers

# ------------------------------------------------------------------------------
# Area with scan flip-flops in place
# ------------------------------------------------------------------------------
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
set flop_count 0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macro_count
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        continue
    }
    if {[dict exists $scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $scan_twins [$master getName]]]
        incr flop_count
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ------------------------------------------------------------------------------
# Spare clusters
# ------------------------------------------------------------------------------
# The grid holds one cluster for each pitch_x by pitch_y of the core, since
# its points on macros move to their edges or give way to the clusters added
# beside them, and each band holds one more. The count follows the core that
# it helps to size.
set cluster_area 0.0
foreach {role master} [concat $spare_flop_row $spare_gate_row] {
    set master [$db findMaster $master]
    set cluster_area [expr {$cluster_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
for {set round 0} {$round < 20} {incr round} {
    set clusters [expr {round($core_area / ($spare_pitch_x * $spare_pitch_y)) + $macro_count}]
    set spare_area [expr {$clusters * $cluster_area}]
    set core_area [expr {($cell_area + $spare_area + $macro_area) / $target_utilization}]
}
puts [format "Floorplan: about %d spare clusters of %.1f um2, %.0f um2" $clusters $cluster_area $spare_area]

# ------------------------------------------------------------------------------
# Least outline
# ------------------------------------------------------------------------------
set work_master   [$db findMaster $work_bank_master]
set kernel_master [$db findMaster $kernel_bank_master]
set work_width    [expr {double([$work_master getWidth]) / $dbu}]
set work_height   [expr {double([$work_master getHeight]) / $dbu}]
set kernel_width  [expr {double([$kernel_master getWidth]) / $dbu}]
set kernel_height [expr {double([$kernel_master getHeight]) / $dbu}]

set kernel_span [expr {2 * $kernel_width + 2 * $macro_halo}]
set stack       [expr {2 * $kernel_height + $kernel_channel + 2 * $macro_halo}]

# The macros stage puts every bank on the site grid, out from the centred
# pin channel, so the least core width takes each bank's width in whole
# sites. A core of the bank row rounded up as a whole (3,068.64 um for
# these banks) left the west bank 0.48 um outside the core there.
set bank_sites  [expr {ceil($work_width / $site_width - 1e-6) * $site_width}]
set least_width [expr {ceil((4 * $bank_sites + 2 * $bank_gap + [io_channel_width]) / $site_width - 1e-6) * $site_width}]

# The pins stage gives each west pin io_pin_tracks tracks of the horizontal
# pin layer, between the upper west kernel bank and the north row and clear
# of the halo and channel margin on both sides. The macros stage lays the
# north row under the core's top edge in whole rows and the kernel pair
# about the centre line, rounds both banks of the pair to rows and may move
# the pair by up to ten rows onto gcell edges. With the pair at its highest
# the west pins fit every core of the least height or higher.
set track_pitch  0.42
set west_span    [expr {[llength [get_ports $west_ports]] * $io_pin_tracks * $track_pitch}]
set north_row    [expr {ceil($work_height / $row_height - 1e-6) * $row_height}]
set pair_reach   [expr {$kernel_channel / 2 + $kernel_height + 11 * $row_height}]
set least_height [expr {2 * ($north_row + 2 * ($macro_halo + $io_channel_margin) + $west_span + $pair_reach)}]
set least_height [expr {ceil($least_height / $row_height - 1e-6) * $row_height}]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# A synthesis too small for the target utilization at 3:1 with a bank row
# across takes the least width at that utilization, and the core is made
# lower, so that its aspect goes above 3:1. Below the least height the core
# keeps that height, and the utilization falls under its target.
proc core_outline {core_area} {
    global core_aspect row_height site_width least_width least_height west_span
    global clusters spare_area cluster_area spare_pitch_x spare_pitch_y macro_count
    set core_height [expr {round(sqrt($core_area / $core_aspect) / $row_height) * $row_height}]
    set core_width  [expr {round($core_area / $core_height / $site_width) * $site_width}]
    set outline_rule "3:1 at the target utilization"
    if {$core_width < $least_width} {
        puts [format "Floorplan: %.0f um2 at 3:1 is %.2f um wide, under the least width of %.2f um, which the core takes" \
            $core_area $core_width $least_width]
        set outline_rule "least width at the target utilization"
        set core_width  $least_width
        set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]
    }
    if {$core_height < $least_height} {
        set clusters   [expr {round($core_width * $least_height / ($spare_pitch_x * $spare_pitch_y)) + $macro_count}]
        set spare_area [expr {$clusters * $cluster_area}]
        puts [format "Floorplan: a core %.2f um high is under the least height of %.2f um for %.2f um of west pins, which the core takes with about %d spare clusters" \
            $core_height $least_height $west_span $clusters]
        set outline_rule "least width and least height"
        set core_height $least_height
    }
    list $core_width $core_height $outline_rule
}

lassign [core_outline $core_area] core_width core_height outline_rule

# ------------------------------------------------------------------------------
# Spare clusters by trial
# ------------------------------------------------------------------------------
# The spares stage places its clusters by the macros, bands and blockages of
# the outline, which the estimate above cannot see: release 1.4 sized the
# derivative's core with 209 clusters where that stage placed 242. The
# stages from the scan swap to the spares therefore run on each trial
# outline in a folder of their own, with the flow's scripts, and the core
# is sized again with the clusters that they place until the outline holds.
proc trial_clusters {core_width core_height} {
    set trial $::flow_dir/floorplan_trial
    file delete -force $trial
    file mkdir $trial/logs $trial/reports
    file link -symbolic $trial/synth.v [file normalize $::flow_dir/synth.v]
    set saved $::env(FLOW_DIR)
    set ::env(FLOW_DIR) $trial
    set ::env(FLOORPLAN_CORE) [list $core_width $core_height]
    set failed ""
    foreach stage {floorplan scan_swap macros pins pdn spares} {
        if {[catch {exec [info nameofexecutable] -exit -no_splash flow/$stage.tcl >& $trial/logs/$stage.out}]} {
            set failed $stage
            break
        }
    }
    set ::env(FLOW_DIR) $saved
    unset ::env(FLOORPLAN_CORE)
    if {$failed ne ""} { error "Floorplan: the $failed stage of the trial failed, see $trial/logs/$failed.out" }
    set channel [open $trial/logs/spares.out]
    set log [read $channel]
    close $channel
    if {![regexp {Spares: (\d+) clusters} $log -> count]} { error "Floorplan: the trial's spares stage gave no cluster count" }
    file delete -force $trial
    return $count
}

if {[info exists ::env(FLOORPLAN_CORE)]} {
    lassign $::env(FLOORPLAN_CORE) core_width core_height
    set outline_rule "given for a trial"
} elseif {$floorplan_spare_trial} {
    set candidate [list $core_width $core_height]
    set kept [llength $floorplan_kept_core]
    if {$kept} { set candidate $floorplan_kept_core }
    for {set round 1} {1} {incr round} {
        lassign $candidate core_width core_height
        set clusters   [trial_clusters $core_width $core_height]
        set spare_area [expr {$clusters * $cluster_area}]
        set used       [expr {$cell_area + $spare_area + $macro_area}]
        set utilization [expr {$used / $core_width / $core_height}]
        puts [format "Floorplan: trial %d, the spares stage places %d clusters in a core %.2f x %.2f um, utilization %.2f%%" \
            $round $clusters $core_width $core_height [expr {100 * $utilization}]]

        # One point above the target is the floorplan check's tolerance.
        if {$kept && $utilization >= $target_utilization && $utilization <= $target_utilization + 0.01} {
            set outline_rule "core of the closure kept, within a point above the target utilization"
            break
        }
        set kept 0
        set counted $clusters
        lassign [core_outline [expr {$used / $target_utilization}]] width height outline_rule
        set clusters   $counted
        set spare_area [expr {$clusters * $cluster_area}]
        if {abs($width - $core_width) < 0.001 && abs($height - $core_height) < 0.001} break
        if {$round >= 6} { error "Floorplan: the outline and the spare count did not settle in $round trials" }
        set candidate [list $width $height]
    }
    set channel [open $flow_dir/reports/floorplan_spares.rpt w]
    puts $channel "spare_clusters $clusters"
    puts $channel [format "starting_utilization %.4f" $utilization]
    close $channel
}
puts "Floorplan: outline rule $outline_rule"

puts [format "Floorplan: cells %.0f um2 (%d scan flip-flops), macros %.0f um2" $cell_area $flop_count $macro_area]
puts [format "Floorplan: core %.2f x %.2f um, %.3f mm2, utilization %.1f%%" $core_width $core_height \
    [expr {$core_width * $core_height / 1e6}] [expr {100 * ($cell_area + $spare_area + $macro_area) / $core_width / $core_height}]]

# Both bank rows and the middle band must fit, or the outline is wrong for
# the plan and the flow stops here.
set band_height [expr {$core_height - 2 * ($work_height + $macro_halo)}]
if {$least_width > $core_width || $kernel_span > $core_width || $stack > $band_height} {
    error [format "Floorplan: the macros do not fit a %.0f x %.0f um core (bank row %.0f um, kernel stack %.0f um high in a band of %.0f um)" \
        $core_width $core_height $least_width $stack $band_height]
}

initialize_floorplan \
    -die_area  [list 0 0 [expr {$core_width + 2 * $core_margin_x}] [expr {$core_height + 2 * $core_margin_y}]] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_width + $core_margin_x}] [expr {$core_height + $core_margin_y}]] \
    -site $site

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------
# Lower metals on the site width across and the row pitch divided by nine
# along, so that every track meets the cell pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch $track_pitch
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

save_stage floorplan
write_def $flow_dir/floorplan.def
