# ==============================================================================
# spare_flop_clocked.tcl : global placement with one spare flip-flop clocked
# ==============================================================================
# Writes a copy of the global placement database in which the first spare
# flip-flop takes its clock from the clk port, for the scan stitch to reject.
source flow/settings.tcl
set case_dir $::env(CASE_DIR)

read_db $::env(SOURCE_DIR)/global_place.odb
set block [ord::get_db_block]
set flop [$block findInst ${spare_prefix}000_flop]
if {$flop eq "NULL"} { error "spare_flop_clocked.tcl: no ${spare_prefix}000_flop" }

$flop setDoNotTouch 0
set clock_pin [$flop findITerm CLK]
[$clock_pin getNet] setDoNotTouch 0
$clock_pin disconnect
$clock_pin connect [[$block findBTerm clk] getNet]

file mkdir $case_dir
write_db $case_dir/global_place.odb
