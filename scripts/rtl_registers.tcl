# ------------------------------------------------------------------
# rtl_registers.tcl   flip-flops of the elaborated RTL, unoptimised
# ------------------------------------------------------------------
# yosys -p "tcl scripts/rtl_registers.tcl DESIGN_JSON OUTPUT_RTLIL"

lassign $argv design_json output
if {$output eq ""} { error "usage: tcl rtl_registers.tcl DESIGN_JSON OUTPUT_RTLIL" }

# ------------------------------------------------------------------
# Design list
# ------------------------------------------------------------------
# The design's own keys come ahead of the bench's in the JSON, so the first
# "top" and "files" are taken.
set channel [open $design_json]
set design_text [read $channel]
close $channel

if {![regexp {"top"\s*:\s*"([^"]+)"} $design_text -> top]} { error "$design_json names no top" }
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design_text -> body]} { error "$design_json lists no RTL files" }
# The listed files count from the project root, where make runs, since a
# level's design list may lie in designs/.
set root [pwd]
set rtl_files [lmap {all name} [regexp -all -inline {"([^"]*)"} $body] { file join $root $name }]

# ------------------------------------------------------------------
# Blackboxes
# ------------------------------------------------------------------
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
yosys read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    yosys read_liberty -lib $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}

# ------------------------------------------------------------------
# Elaborate
# ------------------------------------------------------------------
# Assertions are left out because the importer stops on the labelled
# assertions inside loops (a duplicate cell name), and synthesis ignores
# them too. Memory inference and ROM conversion are off, so that every array
# register stays a flip-flop and the memory check below holds.
yosys read_slang -j 4 --no-proc --no-implicit-memories --ignore-assertions --top $top {*}$rtl_files
yosys hierarchy -top $top
yosys proc -norom
yosys flatten

# ------------------------------------------------------------------
# Flip-flop list
# ------------------------------------------------------------------
set registers {
    $dff $dffe $adff $adffe $sdff $sdffe $sdffce $aldff $aldffe
    $dffsr $dffsre $dlatch $adlatch $dlatchsr $sr
}
yosys select -assert-none m:* {t:$mem*}
yosys select -set registers {*}[lmap type $registers { string cat t: $type }]
yosys select -assert-min 1 @registers
yosys select @registers @registers {%x:+[Q]}
yosys write_rtlil -selected $output
