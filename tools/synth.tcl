# ==============================================================================
# synth.tcl : synthesis of czt_engine with gatesyn
# ==============================================================================
# gatesyn tools/synth.tcl DESIGN_JSON SDC NETLIST REPORT_DIR THREADS [units]

lassign $argv design_json sdc_file netlist report_dir threads mode
file mkdir $report_dir $report_dir/stages

# ------------------------------------------------------------------------------
# Design list
# ------------------------------------------------------------------------------
# The interpreter has no JSON package, so the few keys are taken by pattern.
proc json_strings {text key} {
    if {![regexp "\"$key\"\\s*:\\s*\\\[(\[^\\\]\]*)\\\]" $text -> body]} { return {} }
    return [lmap {all item} [regexp -all -inline {"([^"]*)"} $body] { set item }]
}

set channel [open $design_json]
set design_text [read $channel]
close $channel

regexp {"top"\s*:\s*"([^"]+)"} $design_text -> top
set rtl_files [json_strings $design_text files]
set include_dirs [json_strings $design_text inc]
if {![llength $rtl_files]} { error "$design_json lists no RTL files" }

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The same views as the layout and sign-off: cells from the flow platform,
# SRAMs from the PDK.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

set_thread_count $threads

# The first Liberty file sets the units, so the cells come before the macros.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
    read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}

# Pad cells are never used as buffers inside the block.
set_dont_use -quiet {sg13g2_IOPad* sg13g2_Filler* bondpad*}

# The technology LEF gives the wire load, without which the wire estimate more
# than doubles on this kit.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef $sram_dir/lef/$sram.lef
}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------
# Registers keep their names and polarity, so that the sign-off RTL
# comparison and the equivalence check can pair them by name. Bits that
# nothing reads are still removed (286 at eight lanes).
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Read and constrain
# ------------------------------------------------------------------------------
# The count by unit keeps every module, at low effort. Its netlist only
# serves that count.
if {$mode eq "units"} {
    set_keep_hierarchy -all
}

set read_options [list -top $top]
foreach dir $include_dirs { lappend read_options -include $dir }
read_rtl {*}$read_options {*}$rtl_files


read_sdc -read_dir /opt/signoff $sdc_file

# ------------------------------------------------------------------------------
# Synthesize
# ------------------------------------------------------------------------------
if {$mode eq "units"} {
    synthesize -effort low
    report_cell_usage > $report_dir/synth_units.rpt
} else {
    synthesize -effort medium -stages $report_dir/stages
    report_results > $report_dir/synth_results.rpt
    report_cell_usage > $report_dir/synth_cells.rpt
    report_estimate > $report_dir/synth_estimate.rpt
    report_checks -path_count 20 > $report_dir/synth_paths.rpt
    report_memories > $report_dir/synth_memories.rpt
}

write_netlist $netlist
