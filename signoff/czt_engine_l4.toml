# ==============================================================================
# czt_engine_l4.toml : sign-off configuration of the four-lane derivative
# ==============================================================================
include = "signoff/czt_engine_l4.limits.toml"
design  = "designs/czt_engine_l4.json"

# The level's flow folder, which -D flow=... moves for a run in another one
[vars]
flow = "build/flow_l4"

[files]
synth = "$flow/synth.v"
def   = "$flow/final.def"
gds   = "$flow/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
# The ports are those of czt_engine, so both levels share the constraints.
[[mode]]
name = "func"
sdc  = ["constraints/czt_engine_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/czt_engine_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The PDK's views, as the layout uses them: the flow platform's copy of the
# Liberty gives A_DOUT a capacitance limit of 6.4e-14 pF.
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"
gds  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds"
[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and stitched by location after the first global placement, so the synthesized netlist has no chains and the RTL ties scan_out to zero"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.sync_stage1"]
modes  = ["func"]
reason = "the radar reset is asserted asynchronously into the radar reset synchronizer and released on clk"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.sync_stage1", "u_ring_reset.sync_stage2"]
modes  = ["func"]
reason = "the ring reset clears the ring reset synchronizer asynchronously and is released on ring_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.u_crossing.request", "u_ring_node.u_crossing.ring_running",
          "u_ring_node.u_radar_port.acknowledge", "u_ring_node.u_radar_port.radar_in_reset",
          "u_ring_node.u_radar_port.idle_level", "u_ring_node.u_radar_port.input_open_level",
          "u_ring_node.u_radar_port.slots_level", "u_ring_node.u_radar_port.window_toggle",
          "u_ring_node.u_radar_port.error_toggle"]
reason = "four-phase request and acknowledge, reset flags, status levels (one bit per slot) and event toggles, each a register into a two-stage synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_crossing.held_kind", "u_ring_node.u_crossing.held_index", "u_ring_node.u_crossing.held_data"]
reason = "the held word is loaded before the request rises and stays until the acknowledge has fallen, and the radar side takes it only on the synchronized request"

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------
[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# Supply
# ------------------------------------------------------------------------------
# The chip feeds the block from TopMetal2 straps that run east to west over
# it, VDD and VSS each on a 100 um pitch with VSS 50 um below VDD. Each
# crossing with a TopMetal1 strap of the same net is a via stack, so each is
# a feed point: every strap of the net (75.6 um apart) at every chip strap.
[power]
# The bench runs the ring fast by default; power is judged at the ring's
# signed-off 40 ns.
workload = "test=workload +ring_ns=40"
# Power is judged in sustained operation: from the first output TLAST to
# the output TLAST two windows before the last, because the last windows
# run their inverse passes alone with no input. The times are the rising
# clk edges that take TLAST 1 and TLAST 18 of the 20 windows in the
# four-lane workload run (edges 32620 and 45232), which make power_window
# LEVEL=czt_engine_l4 checks.
from_ns  = 217480.874
to_ns    = 301565.078
# Generated by scripts/power_sources.py generate from the pdn stage's DEF. Do not edit by hand.
sources.VDD = [
    ["TopMetal1", 61.48, 100.0], ["TopMetal1", 137.08, 100.0], ["TopMetal1", 212.68, 100.0], ["TopMetal1", 288.28, 100.0], ["TopMetal1", 363.88, 100.0],
    ["TopMetal1", 439.48, 100.0], ["TopMetal1", 515.08, 100.0], ["TopMetal1", 590.68, 100.0], ["TopMetal1", 666.28, 100.0], ["TopMetal1", 741.88, 100.0],
    ["TopMetal1", 817.48, 100.0], ["TopMetal1", 893.08, 100.0], ["TopMetal1", 968.68, 100.0], ["TopMetal1", 1044.28, 100.0], ["TopMetal1", 1119.88, 100.0],
    ["TopMetal1", 1195.48, 100.0], ["TopMetal1", 1271.08, 100.0], ["TopMetal1", 1346.68, 100.0], ["TopMetal1", 1422.28, 100.0], ["TopMetal1", 1497.88, 100.0],
    ["TopMetal1", 1573.48, 100.0], ["TopMetal1", 1649.08, 100.0], ["TopMetal1", 1724.68, 100.0], ["TopMetal1", 1800.28, 100.0], ["TopMetal1", 1875.88, 100.0],
    ["TopMetal1", 1951.48, 100.0], ["TopMetal1", 2027.08, 100.0], ["TopMetal1", 2102.68, 100.0], ["TopMetal1", 2178.28, 100.0], ["TopMetal1", 2253.88, 100.0],
    ["TopMetal1", 2329.48, 100.0], ["TopMetal1", 2405.08, 100.0], ["TopMetal1", 2480.68, 100.0], ["TopMetal1", 2556.28, 100.0], ["TopMetal1", 2631.88, 100.0],
    ["TopMetal1", 2707.48, 100.0], ["TopMetal1", 2783.08, 100.0], ["TopMetal1", 2858.68, 100.0], ["TopMetal1", 2934.28, 100.0], ["TopMetal1", 3009.88, 100.0],
    ["TopMetal1", 3085.48, 100.0], ["TopMetal1", 3161.08, 100.0], ["TopMetal1", 3236.68, 100.0], ["TopMetal1", 61.48, 200.0], ["TopMetal1", 137.08, 200.0],
    ["TopMetal1", 212.68, 200.0], ["TopMetal1", 288.28, 200.0], ["TopMetal1", 363.88, 200.0], ["TopMetal1", 439.48, 200.0], ["TopMetal1", 515.08, 200.0],
    ["TopMetal1", 590.68, 200.0], ["TopMetal1", 666.28, 200.0], ["TopMetal1", 741.88, 200.0], ["TopMetal1", 817.48, 200.0], ["TopMetal1", 893.08, 200.0],
    ["TopMetal1", 968.68, 200.0], ["TopMetal1", 1044.28, 200.0], ["TopMetal1", 1119.88, 200.0], ["TopMetal1", 1195.48, 200.0], ["TopMetal1", 1271.08, 200.0],
    ["TopMetal1", 1346.68, 200.0], ["TopMetal1", 1422.28, 200.0], ["TopMetal1", 1497.88, 200.0], ["TopMetal1", 1573.48, 200.0], ["TopMetal1", 1649.08, 200.0],
    ["TopMetal1", 1724.68, 200.0], ["TopMetal1", 1800.28, 200.0], ["TopMetal1", 1875.88, 200.0], ["TopMetal1", 1951.48, 200.0], ["TopMetal1", 2027.08, 200.0],
    ["TopMetal1", 2102.68, 200.0], ["TopMetal1", 2178.28, 200.0], ["TopMetal1", 2253.88, 200.0], ["TopMetal1", 2329.48, 200.0], ["TopMetal1", 2405.08, 200.0],
    ["TopMetal1", 2480.68, 200.0], ["TopMetal1", 2556.28, 200.0], ["TopMetal1", 2631.88, 200.0], ["TopMetal1", 2707.48, 200.0], ["TopMetal1", 2783.08, 200.0],
    ["TopMetal1", 2858.68, 200.0], ["TopMetal1", 2934.28, 200.0], ["TopMetal1", 3009.88, 200.0], ["TopMetal1", 3085.48, 200.0], ["TopMetal1", 3161.08, 200.0],
    ["TopMetal1", 3236.68, 200.0], ["TopMetal1", 61.48, 300.0], ["TopMetal1", 137.08, 300.0], ["TopMetal1", 212.68, 300.0], ["TopMetal1", 288.28, 300.0],
    ["TopMetal1", 363.88, 300.0], ["TopMetal1", 439.48, 300.0], ["TopMetal1", 515.08, 300.0], ["TopMetal1", 590.68, 300.0], ["TopMetal1", 666.28, 300.0],
    ["TopMetal1", 741.88, 300.0], ["TopMetal1", 817.48, 300.0], ["TopMetal1", 893.08, 300.0], ["TopMetal1", 968.68, 300.0], ["TopMetal1", 1044.28, 300.0],
    ["TopMetal1", 1119.88, 300.0], ["TopMetal1", 1195.48, 300.0], ["TopMetal1", 1271.08, 300.0], ["TopMetal1", 1346.68, 300.0], ["TopMetal1", 1422.28, 300.0],
    ["TopMetal1", 1497.88, 300.0], ["TopMetal1", 1573.48, 300.0], ["TopMetal1", 1649.08, 300.0], ["TopMetal1", 1724.68, 300.0], ["TopMetal1", 1800.28, 300.0],
    ["TopMetal1", 1875.88, 300.0], ["TopMetal1", 1951.48, 300.0], ["TopMetal1", 2027.08, 300.0], ["TopMetal1", 2102.68, 300.0], ["TopMetal1", 2178.28, 300.0],
    ["TopMetal1", 2253.88, 300.0], ["TopMetal1", 2329.48, 300.0], ["TopMetal1", 2405.08, 300.0], ["TopMetal1", 2480.68, 300.0], ["TopMetal1", 2556.28, 300.0],
    ["TopMetal1", 2631.88, 300.0], ["TopMetal1", 2707.48, 300.0], ["TopMetal1", 2783.08, 300.0], ["TopMetal1", 2858.68, 300.0], ["TopMetal1", 2934.28, 300.0],
    ["TopMetal1", 3009.88, 300.0], ["TopMetal1", 3085.48, 300.0], ["TopMetal1", 3161.08, 300.0], ["TopMetal1", 3236.68, 300.0], ["TopMetal1", 61.48, 400.0],
    ["TopMetal1", 137.08, 400.0], ["TopMetal1", 212.68, 400.0], ["TopMetal1", 288.28, 400.0], ["TopMetal1", 363.88, 400.0], ["TopMetal1", 439.48, 400.0],
    ["TopMetal1", 515.08, 400.0], ["TopMetal1", 590.68, 400.0], ["TopMetal1", 666.28, 400.0], ["TopMetal1", 741.88, 400.0], ["TopMetal1", 817.48, 400.0],
    ["TopMetal1", 893.08, 400.0], ["TopMetal1", 968.68, 400.0], ["TopMetal1", 1044.28, 400.0], ["TopMetal1", 1119.88, 400.0], ["TopMetal1", 1195.48, 400.0],
    ["TopMetal1", 1271.08, 400.0], ["TopMetal1", 1346.68, 400.0], ["TopMetal1", 1422.28, 400.0], ["TopMetal1", 1497.88, 400.0], ["TopMetal1", 1573.48, 400.0],
    ["TopMetal1", 1649.08, 400.0], ["TopMetal1", 1724.68, 400.0], ["TopMetal1", 1800.28, 400.0], ["TopMetal1", 1875.88, 400.0], ["TopMetal1", 1951.48, 400.0],
    ["TopMetal1", 2027.08, 400.0], ["TopMetal1", 2102.68, 400.0], ["TopMetal1", 2178.28, 400.0], ["TopMetal1", 2253.88, 400.0], ["TopMetal1", 2329.48, 400.0],
    ["TopMetal1", 2405.08, 400.0], ["TopMetal1", 2480.68, 400.0], ["TopMetal1", 2556.28, 400.0], ["TopMetal1", 2631.88, 400.0], ["TopMetal1", 2707.48, 400.0],
    ["TopMetal1", 2783.08, 400.0], ["TopMetal1", 2858.68, 400.0], ["TopMetal1", 2934.28, 400.0], ["TopMetal1", 3009.88, 400.0], ["TopMetal1", 3085.48, 400.0],
    ["TopMetal1", 3161.08, 400.0], ["TopMetal1", 3236.68, 400.0], ["TopMetal1", 61.48, 500.0], ["TopMetal1", 137.08, 500.0], ["TopMetal1", 212.68, 500.0],
    ["TopMetal1", 288.28, 500.0], ["TopMetal1", 363.88, 500.0], ["TopMetal1", 439.48, 500.0], ["TopMetal1", 515.08, 500.0], ["TopMetal1", 590.68, 500.0],
    ["TopMetal1", 666.28, 500.0], ["TopMetal1", 741.88, 500.0], ["TopMetal1", 817.48, 500.0], ["TopMetal1", 893.08, 500.0], ["TopMetal1", 968.68, 500.0],
    ["TopMetal1", 1044.28, 500.0], ["TopMetal1", 1119.88, 500.0], ["TopMetal1", 1195.48, 500.0], ["TopMetal1", 1271.08, 500.0], ["TopMetal1", 1346.68, 500.0],
    ["TopMetal1", 1422.28, 500.0], ["TopMetal1", 1497.88, 500.0], ["TopMetal1", 1573.48, 500.0], ["TopMetal1", 1649.08, 500.0], ["TopMetal1", 1724.68, 500.0],
    ["TopMetal1", 1800.28, 500.0], ["TopMetal1", 1875.88, 500.0], ["TopMetal1", 1951.48, 500.0], ["TopMetal1", 2027.08, 500.0], ["TopMetal1", 2102.68, 500.0],
    ["TopMetal1", 2178.28, 500.0], ["TopMetal1", 2253.88, 500.0], ["TopMetal1", 2329.48, 500.0], ["TopMetal1", 2405.08, 500.0], ["TopMetal1", 2480.68, 500.0],
    ["TopMetal1", 2556.28, 500.0], ["TopMetal1", 2631.88, 500.0], ["TopMetal1", 2707.48, 500.0], ["TopMetal1", 2783.08, 500.0], ["TopMetal1", 2858.68, 500.0],
    ["TopMetal1", 2934.28, 500.0], ["TopMetal1", 3009.88, 500.0], ["TopMetal1", 3085.48, 500.0], ["TopMetal1", 3161.08, 500.0], ["TopMetal1", 3236.68, 500.0],
    ["TopMetal1", 61.48, 600.0], ["TopMetal1", 137.08, 600.0], ["TopMetal1", 212.68, 600.0], ["TopMetal1", 288.28, 600.0], ["TopMetal1", 363.88, 600.0],
    ["TopMetal1", 439.48, 600.0], ["TopMetal1", 515.08, 600.0], ["TopMetal1", 590.68, 600.0], ["TopMetal1", 666.28, 600.0], ["TopMetal1", 741.88, 600.0],
    ["TopMetal1", 817.48, 600.0], ["TopMetal1", 893.08, 600.0], ["TopMetal1", 968.68, 600.0], ["TopMetal1", 1044.28, 600.0], ["TopMetal1", 1119.88, 600.0],
    ["TopMetal1", 1195.48, 600.0], ["TopMetal1", 1271.08, 600.0], ["TopMetal1", 1346.68, 600.0], ["TopMetal1", 1422.28, 600.0], ["TopMetal1", 1497.88, 600.0],
    ["TopMetal1", 1573.48, 600.0], ["TopMetal1", 1649.08, 600.0], ["TopMetal1", 1724.68, 600.0], ["TopMetal1", 1800.28, 600.0], ["TopMetal1", 1875.88, 600.0],
    ["TopMetal1", 1951.48, 600.0], ["TopMetal1", 2027.08, 600.0], ["TopMetal1", 2102.68, 600.0], ["TopMetal1", 2178.28, 600.0], ["TopMetal1", 2253.88, 600.0],
    ["TopMetal1", 2329.48, 600.0], ["TopMetal1", 2405.08, 600.0], ["TopMetal1", 2480.68, 600.0], ["TopMetal1", 2556.28, 600.0], ["TopMetal1", 2631.88, 600.0],
    ["TopMetal1", 2707.48, 600.0], ["TopMetal1", 2783.08, 600.0], ["TopMetal1", 2858.68, 600.0], ["TopMetal1", 2934.28, 600.0], ["TopMetal1", 3009.88, 600.0],
    ["TopMetal1", 3085.48, 600.0], ["TopMetal1", 3161.08, 600.0], ["TopMetal1", 3236.68, 600.0], ["TopMetal1", 61.48, 700.0], ["TopMetal1", 137.08, 700.0],
    ["TopMetal1", 212.68, 700.0], ["TopMetal1", 288.28, 700.0], ["TopMetal1", 363.88, 700.0], ["TopMetal1", 439.48, 700.0], ["TopMetal1", 515.08, 700.0],
    ["TopMetal1", 590.68, 700.0], ["TopMetal1", 666.28, 700.0], ["TopMetal1", 741.88, 700.0], ["TopMetal1", 817.48, 700.0], ["TopMetal1", 893.08, 700.0],
    ["TopMetal1", 968.68, 700.0], ["TopMetal1", 1044.28, 700.0], ["TopMetal1", 1119.88, 700.0], ["TopMetal1", 1195.48, 700.0], ["TopMetal1", 1271.08, 700.0],
    ["TopMetal1", 1346.68, 700.0], ["TopMetal1", 1422.28, 700.0], ["TopMetal1", 1497.88, 700.0], ["TopMetal1", 1573.48, 700.0], ["TopMetal1", 1649.08, 700.0],
    ["TopMetal1", 1724.68, 700.0], ["TopMetal1", 1800.28, 700.0], ["TopMetal1", 1875.88, 700.0], ["TopMetal1", 1951.48, 700.0], ["TopMetal1", 2027.08, 700.0],
    ["TopMetal1", 2102.68, 700.0], ["TopMetal1", 2178.28, 700.0], ["TopMetal1", 2253.88, 700.0], ["TopMetal1", 2329.48, 700.0], ["TopMetal1", 2405.08, 700.0],
    ["TopMetal1", 2480.68, 700.0], ["TopMetal1", 2556.28, 700.0], ["TopMetal1", 2631.88, 700.0], ["TopMetal1", 2707.48, 700.0], ["TopMetal1", 2783.08, 700.0],
    ["TopMetal1", 2858.68, 700.0], ["TopMetal1", 2934.28, 700.0], ["TopMetal1", 3009.88, 700.0], ["TopMetal1", 3085.48, 700.0], ["TopMetal1", 3161.08, 700.0],
    ["TopMetal1", 3236.68, 700.0], ["TopMetal1", 61.48, 800.0], ["TopMetal1", 137.08, 800.0], ["TopMetal1", 212.68, 800.0], ["TopMetal1", 288.28, 800.0],
    ["TopMetal1", 363.88, 800.0], ["TopMetal1", 439.48, 800.0], ["TopMetal1", 515.08, 800.0], ["TopMetal1", 590.68, 800.0], ["TopMetal1", 666.28, 800.0],
    ["TopMetal1", 741.88, 800.0], ["TopMetal1", 817.48, 800.0], ["TopMetal1", 893.08, 800.0], ["TopMetal1", 968.68, 800.0], ["TopMetal1", 1044.28, 800.0],
    ["TopMetal1", 1119.88, 800.0], ["TopMetal1", 1195.48, 800.0], ["TopMetal1", 1271.08, 800.0], ["TopMetal1", 1346.68, 800.0], ["TopMetal1", 1422.28, 800.0],
    ["TopMetal1", 1497.88, 800.0], ["TopMetal1", 1573.48, 800.0], ["TopMetal1", 1649.08, 800.0], ["TopMetal1", 1724.68, 800.0], ["TopMetal1", 1800.28, 800.0],
    ["TopMetal1", 1875.88, 800.0], ["TopMetal1", 1951.48, 800.0], ["TopMetal1", 2027.08, 800.0], ["TopMetal1", 2102.68, 800.0], ["TopMetal1", 2178.28, 800.0],
    ["TopMetal1", 2253.88, 800.0], ["TopMetal1", 2329.48, 800.0], ["TopMetal1", 2405.08, 800.0], ["TopMetal1", 2480.68, 800.0], ["TopMetal1", 2556.28, 800.0],
    ["TopMetal1", 2631.88, 800.0], ["TopMetal1", 2707.48, 800.0], ["TopMetal1", 2783.08, 800.0], ["TopMetal1", 2858.68, 800.0], ["TopMetal1", 2934.28, 800.0],
    ["TopMetal1", 3009.88, 800.0], ["TopMetal1", 3085.48, 800.0], ["TopMetal1", 3161.08, 800.0], ["TopMetal1", 3236.68, 800.0], ["TopMetal1", 61.48, 900.0],
    ["TopMetal1", 137.08, 900.0], ["TopMetal1", 212.68, 900.0], ["TopMetal1", 288.28, 900.0], ["TopMetal1", 363.88, 900.0], ["TopMetal1", 439.48, 900.0],
    ["TopMetal1", 515.08, 900.0], ["TopMetal1", 590.68, 900.0], ["TopMetal1", 666.28, 900.0], ["TopMetal1", 741.88, 900.0], ["TopMetal1", 817.48, 900.0],
    ["TopMetal1", 893.08, 900.0], ["TopMetal1", 968.68, 900.0], ["TopMetal1", 1044.28, 900.0], ["TopMetal1", 1119.88, 900.0], ["TopMetal1", 1195.48, 900.0],
    ["TopMetal1", 1271.08, 900.0], ["TopMetal1", 1346.68, 900.0], ["TopMetal1", 1422.28, 900.0], ["TopMetal1", 1497.88, 900.0], ["TopMetal1", 1573.48, 900.0],
    ["TopMetal1", 1649.08, 900.0], ["TopMetal1", 1724.68, 900.0], ["TopMetal1", 1800.28, 900.0], ["TopMetal1", 1875.88, 900.0], ["TopMetal1", 1951.48, 900.0],
    ["TopMetal1", 2027.08, 900.0], ["TopMetal1", 2102.68, 900.0], ["TopMetal1", 2178.28, 900.0], ["TopMetal1", 2253.88, 900.0], ["TopMetal1", 2329.48, 900.0],
    ["TopMetal1", 2405.08, 900.0], ["TopMetal1", 2480.68, 900.0], ["TopMetal1", 2556.28, 900.0], ["TopMetal1", 2631.88, 900.0], ["TopMetal1", 2707.48, 900.0],
    ["TopMetal1", 2783.08, 900.0], ["TopMetal1", 2858.68, 900.0], ["TopMetal1", 2934.28, 900.0], ["TopMetal1", 3009.88, 900.0], ["TopMetal1", 3085.48, 900.0],
    ["TopMetal1", 3161.08, 900.0], ["TopMetal1", 3236.68, 900.0], ["TopMetal1", 61.48, 1000.0], ["TopMetal1", 137.08, 1000.0], ["TopMetal1", 212.68, 1000.0],
    ["TopMetal1", 288.28, 1000.0], ["TopMetal1", 363.88, 1000.0], ["TopMetal1", 439.48, 1000.0], ["TopMetal1", 515.08, 1000.0], ["TopMetal1", 590.68, 1000.0],
    ["TopMetal1", 666.28, 1000.0], ["TopMetal1", 741.88, 1000.0], ["TopMetal1", 817.48, 1000.0], ["TopMetal1", 893.08, 1000.0], ["TopMetal1", 968.68, 1000.0],
    ["TopMetal1", 1044.28, 1000.0], ["TopMetal1", 1119.88, 1000.0], ["TopMetal1", 1195.48, 1000.0], ["TopMetal1", 1271.08, 1000.0], ["TopMetal1", 1346.68, 1000.0],
    ["TopMetal1", 1422.28, 1000.0], ["TopMetal1", 1497.88, 1000.0], ["TopMetal1", 1573.48, 1000.0], ["TopMetal1", 1649.08, 1000.0], ["TopMetal1", 1724.68, 1000.0],
    ["TopMetal1", 1800.28, 1000.0], ["TopMetal1", 1875.88, 1000.0], ["TopMetal1", 1951.48, 1000.0], ["TopMetal1", 2027.08, 1000.0], ["TopMetal1", 2102.68, 1000.0],
    ["TopMetal1", 2178.28, 1000.0], ["TopMetal1", 2253.88, 1000.0], ["TopMetal1", 2329.48, 1000.0], ["TopMetal1", 2405.08, 1000.0], ["TopMetal1", 2480.68, 1000.0],
    ["TopMetal1", 2556.28, 1000.0], ["TopMetal1", 2631.88, 1000.0], ["TopMetal1", 2707.48, 1000.0], ["TopMetal1", 2783.08, 1000.0], ["TopMetal1", 2858.68, 1000.0],
    ["TopMetal1", 2934.28, 1000.0], ["TopMetal1", 3009.88, 1000.0], ["TopMetal1", 3085.48, 1000.0], ["TopMetal1", 3161.08, 1000.0], ["TopMetal1", 3236.68, 1000.0],
    ["TopMetal1", 61.48, 1100.0], ["TopMetal1", 137.08, 1100.0], ["TopMetal1", 212.68, 1100.0], ["TopMetal1", 288.28, 1100.0], ["TopMetal1", 363.88, 1100.0],
    ["TopMetal1", 439.48, 1100.0], ["TopMetal1", 515.08, 1100.0], ["TopMetal1", 590.68, 1100.0], ["TopMetal1", 666.28, 1100.0], ["TopMetal1", 741.88, 1100.0],
    ["TopMetal1", 817.48, 1100.0], ["TopMetal1", 893.08, 1100.0], ["TopMetal1", 968.68, 1100.0], ["TopMetal1", 1044.28, 1100.0], ["TopMetal1", 1119.88, 1100.0],
    ["TopMetal1", 1195.48, 1100.0], ["TopMetal1", 1271.08, 1100.0], ["TopMetal1", 1346.68, 1100.0], ["TopMetal1", 1422.28, 1100.0], ["TopMetal1", 1497.88, 1100.0],
    ["TopMetal1", 1573.48, 1100.0], ["TopMetal1", 1649.08, 1100.0], ["TopMetal1", 1724.68, 1100.0], ["TopMetal1", 1800.28, 1100.0], ["TopMetal1", 1875.88, 1100.0],
    ["TopMetal1", 1951.48, 1100.0], ["TopMetal1", 2027.08, 1100.0], ["TopMetal1", 2102.68, 1100.0], ["TopMetal1", 2178.28, 1100.0], ["TopMetal1", 2253.88, 1100.0],
    ["TopMetal1", 2329.48, 1100.0], ["TopMetal1", 2405.08, 1100.0], ["TopMetal1", 2480.68, 1100.0], ["TopMetal1", 2556.28, 1100.0], ["TopMetal1", 2631.88, 1100.0],
    ["TopMetal1", 2707.48, 1100.0], ["TopMetal1", 2783.08, 1100.0], ["TopMetal1", 2858.68, 1100.0], ["TopMetal1", 2934.28, 1100.0], ["TopMetal1", 3009.88, 1100.0],
    ["TopMetal1", 3085.48, 1100.0], ["TopMetal1", 3161.08, 1100.0], ["TopMetal1", 3236.68, 1100.0],
]
sources.VSS = [
    ["TopMetal1", 23.68, 50.0], ["TopMetal1", 99.28, 50.0], ["TopMetal1", 174.88, 50.0], ["TopMetal1", 250.48, 50.0], ["TopMetal1", 326.08, 50.0],
    ["TopMetal1", 401.68, 50.0], ["TopMetal1", 477.28, 50.0], ["TopMetal1", 552.88, 50.0], ["TopMetal1", 628.48, 50.0], ["TopMetal1", 704.08, 50.0],
    ["TopMetal1", 779.68, 50.0], ["TopMetal1", 855.28, 50.0], ["TopMetal1", 930.88, 50.0], ["TopMetal1", 1006.48, 50.0], ["TopMetal1", 1082.08, 50.0],
    ["TopMetal1", 1157.68, 50.0], ["TopMetal1", 1233.28, 50.0], ["TopMetal1", 1308.88, 50.0], ["TopMetal1", 1384.48, 50.0], ["TopMetal1", 1460.08, 50.0],
    ["TopMetal1", 1535.68, 50.0], ["TopMetal1", 1611.28, 50.0], ["TopMetal1", 1686.88, 50.0], ["TopMetal1", 1762.48, 50.0], ["TopMetal1", 1838.08, 50.0],
    ["TopMetal1", 1913.68, 50.0], ["TopMetal1", 1989.28, 50.0], ["TopMetal1", 2064.88, 50.0], ["TopMetal1", 2140.48, 50.0], ["TopMetal1", 2216.08, 50.0],
    ["TopMetal1", 2291.68, 50.0], ["TopMetal1", 2367.28, 50.0], ["TopMetal1", 2442.88, 50.0], ["TopMetal1", 2518.48, 50.0], ["TopMetal1", 2594.08, 50.0],
    ["TopMetal1", 2669.68, 50.0], ["TopMetal1", 2745.28, 50.0], ["TopMetal1", 2820.88, 50.0], ["TopMetal1", 2896.48, 50.0], ["TopMetal1", 2972.08, 50.0],
    ["TopMetal1", 3047.68, 50.0], ["TopMetal1", 3123.28, 50.0], ["TopMetal1", 3198.88, 50.0], ["TopMetal1", 3274.48, 50.0], ["TopMetal1", 23.68, 150.0],
    ["TopMetal1", 99.28, 150.0], ["TopMetal1", 174.88, 150.0], ["TopMetal1", 250.48, 150.0], ["TopMetal1", 326.08, 150.0], ["TopMetal1", 401.68, 150.0],
    ["TopMetal1", 477.28, 150.0], ["TopMetal1", 552.88, 150.0], ["TopMetal1", 628.48, 150.0], ["TopMetal1", 704.08, 150.0], ["TopMetal1", 779.68, 150.0],
    ["TopMetal1", 855.28, 150.0], ["TopMetal1", 930.88, 150.0], ["TopMetal1", 1006.48, 150.0], ["TopMetal1", 1082.08, 150.0], ["TopMetal1", 1157.68, 150.0],
    ["TopMetal1", 1233.28, 150.0], ["TopMetal1", 1308.88, 150.0], ["TopMetal1", 1384.48, 150.0], ["TopMetal1", 1460.08, 150.0], ["TopMetal1", 1535.68, 150.0],
    ["TopMetal1", 1611.28, 150.0], ["TopMetal1", 1686.88, 150.0], ["TopMetal1", 1762.48, 150.0], ["TopMetal1", 1838.08, 150.0], ["TopMetal1", 1913.68, 150.0],
    ["TopMetal1", 1989.28, 150.0], ["TopMetal1", 2064.88, 150.0], ["TopMetal1", 2140.48, 150.0], ["TopMetal1", 2216.08, 150.0], ["TopMetal1", 2291.68, 150.0],
    ["TopMetal1", 2367.28, 150.0], ["TopMetal1", 2442.88, 150.0], ["TopMetal1", 2518.48, 150.0], ["TopMetal1", 2594.08, 150.0], ["TopMetal1", 2669.68, 150.0],
    ["TopMetal1", 2745.28, 150.0], ["TopMetal1", 2820.88, 150.0], ["TopMetal1", 2896.48, 150.0], ["TopMetal1", 2972.08, 150.0], ["TopMetal1", 3047.68, 150.0],
    ["TopMetal1", 3123.28, 150.0], ["TopMetal1", 3198.88, 150.0], ["TopMetal1", 3274.48, 150.0], ["TopMetal1", 23.68, 250.0], ["TopMetal1", 99.28, 250.0],
    ["TopMetal1", 174.88, 250.0], ["TopMetal1", 250.48, 250.0], ["TopMetal1", 326.08, 250.0], ["TopMetal1", 401.68, 250.0], ["TopMetal1", 477.28, 250.0],
    ["TopMetal1", 552.88, 250.0], ["TopMetal1", 628.48, 250.0], ["TopMetal1", 704.08, 250.0], ["TopMetal1", 779.68, 250.0], ["TopMetal1", 855.28, 250.0],
    ["TopMetal1", 930.88, 250.0], ["TopMetal1", 1006.48, 250.0], ["TopMetal1", 1082.08, 250.0], ["TopMetal1", 1157.68, 250.0], ["TopMetal1", 1233.28, 250.0],
    ["TopMetal1", 1308.88, 250.0], ["TopMetal1", 1384.48, 250.0], ["TopMetal1", 1460.08, 250.0], ["TopMetal1", 1535.68, 250.0], ["TopMetal1", 1611.28, 250.0],
    ["TopMetal1", 1686.88, 250.0], ["TopMetal1", 1762.48, 250.0], ["TopMetal1", 1838.08, 250.0], ["TopMetal1", 1913.68, 250.0], ["TopMetal1", 1989.28, 250.0],
    ["TopMetal1", 2064.88, 250.0], ["TopMetal1", 2140.48, 250.0], ["TopMetal1", 2216.08, 250.0], ["TopMetal1", 2291.68, 250.0], ["TopMetal1", 2367.28, 250.0],
    ["TopMetal1", 2442.88, 250.0], ["TopMetal1", 2518.48, 250.0], ["TopMetal1", 2594.08, 250.0], ["TopMetal1", 2669.68, 250.0], ["TopMetal1", 2745.28, 250.0],
    ["TopMetal1", 2820.88, 250.0], ["TopMetal1", 2896.48, 250.0], ["TopMetal1", 2972.08, 250.0], ["TopMetal1", 3047.68, 250.0], ["TopMetal1", 3123.28, 250.0],
    ["TopMetal1", 3198.88, 250.0], ["TopMetal1", 3274.48, 250.0], ["TopMetal1", 23.68, 350.0], ["TopMetal1", 99.28, 350.0], ["TopMetal1", 174.88, 350.0],
    ["TopMetal1", 250.48, 350.0], ["TopMetal1", 326.08, 350.0], ["TopMetal1", 401.68, 350.0], ["TopMetal1", 477.28, 350.0], ["TopMetal1", 552.88, 350.0],
    ["TopMetal1", 628.48, 350.0], ["TopMetal1", 704.08, 350.0], ["TopMetal1", 779.68, 350.0], ["TopMetal1", 855.28, 350.0], ["TopMetal1", 930.88, 350.0],
    ["TopMetal1", 1006.48, 350.0], ["TopMetal1", 1082.08, 350.0], ["TopMetal1", 1157.68, 350.0], ["TopMetal1", 1233.28, 350.0], ["TopMetal1", 1308.88, 350.0],
    ["TopMetal1", 1384.48, 350.0], ["TopMetal1", 1460.08, 350.0], ["TopMetal1", 1535.68, 350.0], ["TopMetal1", 1611.28, 350.0], ["TopMetal1", 1686.88, 350.0],
    ["TopMetal1", 1762.48, 350.0], ["TopMetal1", 1838.08, 350.0], ["TopMetal1", 1913.68, 350.0], ["TopMetal1", 1989.28, 350.0], ["TopMetal1", 2064.88, 350.0],
    ["TopMetal1", 2140.48, 350.0], ["TopMetal1", 2216.08, 350.0], ["TopMetal1", 2291.68, 350.0], ["TopMetal1", 2367.28, 350.0], ["TopMetal1", 2442.88, 350.0],
    ["TopMetal1", 2518.48, 350.0], ["TopMetal1", 2594.08, 350.0], ["TopMetal1", 2669.68, 350.0], ["TopMetal1", 2745.28, 350.0], ["TopMetal1", 2820.88, 350.0],
    ["TopMetal1", 2896.48, 350.0], ["TopMetal1", 2972.08, 350.0], ["TopMetal1", 3047.68, 350.0], ["TopMetal1", 3123.28, 350.0], ["TopMetal1", 3198.88, 350.0],
    ["TopMetal1", 3274.48, 350.0], ["TopMetal1", 23.68, 450.0], ["TopMetal1", 99.28, 450.0], ["TopMetal1", 174.88, 450.0], ["TopMetal1", 250.48, 450.0],
    ["TopMetal1", 326.08, 450.0], ["TopMetal1", 401.68, 450.0], ["TopMetal1", 477.28, 450.0], ["TopMetal1", 552.88, 450.0], ["TopMetal1", 628.48, 450.0],
    ["TopMetal1", 704.08, 450.0], ["TopMetal1", 779.68, 450.0], ["TopMetal1", 855.28, 450.0], ["TopMetal1", 930.88, 450.0], ["TopMetal1", 1006.48, 450.0],
    ["TopMetal1", 1082.08, 450.0], ["TopMetal1", 1157.68, 450.0], ["TopMetal1", 1233.28, 450.0], ["TopMetal1", 1308.88, 450.0], ["TopMetal1", 1384.48, 450.0],
    ["TopMetal1", 1460.08, 450.0], ["TopMetal1", 1535.68, 450.0], ["TopMetal1", 1611.28, 450.0], ["TopMetal1", 1686.88, 450.0], ["TopMetal1", 1762.48, 450.0],
    ["TopMetal1", 1838.08, 450.0], ["TopMetal1", 1913.68, 450.0], ["TopMetal1", 1989.28, 450.0], ["TopMetal1", 2064.88, 450.0], ["TopMetal1", 2140.48, 450.0],
    ["TopMetal1", 2216.08, 450.0], ["TopMetal1", 2291.68, 450.0], ["TopMetal1", 2367.28, 450.0], ["TopMetal1", 2442.88, 450.0], ["TopMetal1", 2518.48, 450.0],
    ["TopMetal1", 2594.08, 450.0], ["TopMetal1", 2669.68, 450.0], ["TopMetal1", 2745.28, 450.0], ["TopMetal1", 2820.88, 450.0], ["TopMetal1", 2896.48, 450.0],
    ["TopMetal1", 2972.08, 450.0], ["TopMetal1", 3047.68, 450.0], ["TopMetal1", 3123.28, 450.0], ["TopMetal1", 3198.88, 450.0], ["TopMetal1", 3274.48, 450.0],
    ["TopMetal1", 23.68, 550.0], ["TopMetal1", 99.28, 550.0], ["TopMetal1", 174.88, 550.0], ["TopMetal1", 250.48, 550.0], ["TopMetal1", 326.08, 550.0],
    ["TopMetal1", 401.68, 550.0], ["TopMetal1", 477.28, 550.0], ["TopMetal1", 552.88, 550.0], ["TopMetal1", 628.48, 550.0], ["TopMetal1", 704.08, 550.0],
    ["TopMetal1", 779.68, 550.0], ["TopMetal1", 855.28, 550.0], ["TopMetal1", 930.88, 550.0], ["TopMetal1", 1006.48, 550.0], ["TopMetal1", 1082.08, 550.0],
    ["TopMetal1", 1157.68, 550.0], ["TopMetal1", 1233.28, 550.0], ["TopMetal1", 1308.88, 550.0], ["TopMetal1", 1384.48, 550.0], ["TopMetal1", 1460.08, 550.0],
    ["TopMetal1", 1535.68, 550.0], ["TopMetal1", 1611.28, 550.0], ["TopMetal1", 1686.88, 550.0], ["TopMetal1", 1762.48, 550.0], ["TopMetal1", 1838.08, 550.0],
    ["TopMetal1", 1913.68, 550.0], ["TopMetal1", 1989.28, 550.0], ["TopMetal1", 2064.88, 550.0], ["TopMetal1", 2140.48, 550.0], ["TopMetal1", 2216.08, 550.0],
    ["TopMetal1", 2291.68, 550.0], ["TopMetal1", 2367.28, 550.0], ["TopMetal1", 2442.88, 550.0], ["TopMetal1", 2518.48, 550.0], ["TopMetal1", 2594.08, 550.0],
    ["TopMetal1", 2669.68, 550.0], ["TopMetal1", 2745.28, 550.0], ["TopMetal1", 2820.88, 550.0], ["TopMetal1", 2896.48, 550.0], ["TopMetal1", 2972.08, 550.0],
    ["TopMetal1", 3047.68, 550.0], ["TopMetal1", 3123.28, 550.0], ["TopMetal1", 3198.88, 550.0], ["TopMetal1", 3274.48, 550.0], ["TopMetal1", 23.68, 650.0],
    ["TopMetal1", 99.28, 650.0], ["TopMetal1", 174.88, 650.0], ["TopMetal1", 250.48, 650.0], ["TopMetal1", 326.08, 650.0], ["TopMetal1", 401.68, 650.0],
    ["TopMetal1", 477.28, 650.0], ["TopMetal1", 552.88, 650.0], ["TopMetal1", 628.48, 650.0], ["TopMetal1", 704.08, 650.0], ["TopMetal1", 779.68, 650.0],
    ["TopMetal1", 855.28, 650.0], ["TopMetal1", 930.88, 650.0], ["TopMetal1", 1006.48, 650.0], ["TopMetal1", 1082.08, 650.0], ["TopMetal1", 1157.68, 650.0],
    ["TopMetal1", 1233.28, 650.0], ["TopMetal1", 1308.88, 650.0], ["TopMetal1", 1384.48, 650.0], ["TopMetal1", 1460.08, 650.0], ["TopMetal1", 1535.68, 650.0],
    ["TopMetal1", 1611.28, 650.0], ["TopMetal1", 1686.88, 650.0], ["TopMetal1", 1762.48, 650.0], ["TopMetal1", 1838.08, 650.0], ["TopMetal1", 1913.68, 650.0],
    ["TopMetal1", 1989.28, 650.0], ["TopMetal1", 2064.88, 650.0], ["TopMetal1", 2140.48, 650.0], ["TopMetal1", 2216.08, 650.0], ["TopMetal1", 2291.68, 650.0],
    ["TopMetal1", 2367.28, 650.0], ["TopMetal1", 2442.88, 650.0], ["TopMetal1", 2518.48, 650.0], ["TopMetal1", 2594.08, 650.0], ["TopMetal1", 2669.68, 650.0],
    ["TopMetal1", 2745.28, 650.0], ["TopMetal1", 2820.88, 650.0], ["TopMetal1", 2896.48, 650.0], ["TopMetal1", 2972.08, 650.0], ["TopMetal1", 3047.68, 650.0],
    ["TopMetal1", 3123.28, 650.0], ["TopMetal1", 3198.88, 650.0], ["TopMetal1", 3274.48, 650.0], ["TopMetal1", 23.68, 750.0], ["TopMetal1", 99.28, 750.0],
    ["TopMetal1", 174.88, 750.0], ["TopMetal1", 250.48, 750.0], ["TopMetal1", 326.08, 750.0], ["TopMetal1", 401.68, 750.0], ["TopMetal1", 477.28, 750.0],
    ["TopMetal1", 552.88, 750.0], ["TopMetal1", 628.48, 750.0], ["TopMetal1", 704.08, 750.0], ["TopMetal1", 779.68, 750.0], ["TopMetal1", 855.28, 750.0],
    ["TopMetal1", 930.88, 750.0], ["TopMetal1", 1006.48, 750.0], ["TopMetal1", 1082.08, 750.0], ["TopMetal1", 1157.68, 750.0], ["TopMetal1", 1233.28, 750.0],
    ["TopMetal1", 1308.88, 750.0], ["TopMetal1", 1384.48, 750.0], ["TopMetal1", 1460.08, 750.0], ["TopMetal1", 1535.68, 750.0], ["TopMetal1", 1611.28, 750.0],
    ["TopMetal1", 1686.88, 750.0], ["TopMetal1", 1762.48, 750.0], ["TopMetal1", 1838.08, 750.0], ["TopMetal1", 1913.68, 750.0], ["TopMetal1", 1989.28, 750.0],
    ["TopMetal1", 2064.88, 750.0], ["TopMetal1", 2140.48, 750.0], ["TopMetal1", 2216.08, 750.0], ["TopMetal1", 2291.68, 750.0], ["TopMetal1", 2367.28, 750.0],
    ["TopMetal1", 2442.88, 750.0], ["TopMetal1", 2518.48, 750.0], ["TopMetal1", 2594.08, 750.0], ["TopMetal1", 2669.68, 750.0], ["TopMetal1", 2745.28, 750.0],
    ["TopMetal1", 2820.88, 750.0], ["TopMetal1", 2896.48, 750.0], ["TopMetal1", 2972.08, 750.0], ["TopMetal1", 3047.68, 750.0], ["TopMetal1", 3123.28, 750.0],
    ["TopMetal1", 3198.88, 750.0], ["TopMetal1", 3274.48, 750.0], ["TopMetal1", 23.68, 850.0], ["TopMetal1", 99.28, 850.0], ["TopMetal1", 174.88, 850.0],
    ["TopMetal1", 250.48, 850.0], ["TopMetal1", 326.08, 850.0], ["TopMetal1", 401.68, 850.0], ["TopMetal1", 477.28, 850.0], ["TopMetal1", 552.88, 850.0],
    ["TopMetal1", 628.48, 850.0], ["TopMetal1", 704.08, 850.0], ["TopMetal1", 779.68, 850.0], ["TopMetal1", 855.28, 850.0], ["TopMetal1", 930.88, 850.0],
    ["TopMetal1", 1006.48, 850.0], ["TopMetal1", 1082.08, 850.0], ["TopMetal1", 1157.68, 850.0], ["TopMetal1", 1233.28, 850.0], ["TopMetal1", 1308.88, 850.0],
    ["TopMetal1", 1384.48, 850.0], ["TopMetal1", 1460.08, 850.0], ["TopMetal1", 1535.68, 850.0], ["TopMetal1", 1611.28, 850.0], ["TopMetal1", 1686.88, 850.0],
    ["TopMetal1", 1762.48, 850.0], ["TopMetal1", 1838.08, 850.0], ["TopMetal1", 1913.68, 850.0], ["TopMetal1", 1989.28, 850.0], ["TopMetal1", 2064.88, 850.0],
    ["TopMetal1", 2140.48, 850.0], ["TopMetal1", 2216.08, 850.0], ["TopMetal1", 2291.68, 850.0], ["TopMetal1", 2367.28, 850.0], ["TopMetal1", 2442.88, 850.0],
    ["TopMetal1", 2518.48, 850.0], ["TopMetal1", 2594.08, 850.0], ["TopMetal1", 2669.68, 850.0], ["TopMetal1", 2745.28, 850.0], ["TopMetal1", 2820.88, 850.0],
    ["TopMetal1", 2896.48, 850.0], ["TopMetal1", 2972.08, 850.0], ["TopMetal1", 3047.68, 850.0], ["TopMetal1", 3123.28, 850.0], ["TopMetal1", 3198.88, 850.0],
    ["TopMetal1", 3274.48, 850.0], ["TopMetal1", 23.68, 950.0], ["TopMetal1", 99.28, 950.0], ["TopMetal1", 174.88, 950.0], ["TopMetal1", 250.48, 950.0],
    ["TopMetal1", 326.08, 950.0], ["TopMetal1", 401.68, 950.0], ["TopMetal1", 477.28, 950.0], ["TopMetal1", 552.88, 950.0], ["TopMetal1", 628.48, 950.0],
    ["TopMetal1", 704.08, 950.0], ["TopMetal1", 779.68, 950.0], ["TopMetal1", 855.28, 950.0], ["TopMetal1", 930.88, 950.0], ["TopMetal1", 1006.48, 950.0],
    ["TopMetal1", 1082.08, 950.0], ["TopMetal1", 1157.68, 950.0], ["TopMetal1", 1233.28, 950.0], ["TopMetal1", 1308.88, 950.0], ["TopMetal1", 1384.48, 950.0],
    ["TopMetal1", 1460.08, 950.0], ["TopMetal1", 1535.68, 950.0], ["TopMetal1", 1611.28, 950.0], ["TopMetal1", 1686.88, 950.0], ["TopMetal1", 1762.48, 950.0],
    ["TopMetal1", 1838.08, 950.0], ["TopMetal1", 1913.68, 950.0], ["TopMetal1", 1989.28, 950.0], ["TopMetal1", 2064.88, 950.0], ["TopMetal1", 2140.48, 950.0],
    ["TopMetal1", 2216.08, 950.0], ["TopMetal1", 2291.68, 950.0], ["TopMetal1", 2367.28, 950.0], ["TopMetal1", 2442.88, 950.0], ["TopMetal1", 2518.48, 950.0],
    ["TopMetal1", 2594.08, 950.0], ["TopMetal1", 2669.68, 950.0], ["TopMetal1", 2745.28, 950.0], ["TopMetal1", 2820.88, 950.0], ["TopMetal1", 2896.48, 950.0],
    ["TopMetal1", 2972.08, 950.0], ["TopMetal1", 3047.68, 950.0], ["TopMetal1", 3123.28, 950.0], ["TopMetal1", 3198.88, 950.0], ["TopMetal1", 3274.48, 950.0],
    ["TopMetal1", 23.68, 1050.0], ["TopMetal1", 99.28, 1050.0], ["TopMetal1", 174.88, 1050.0], ["TopMetal1", 250.48, 1050.0], ["TopMetal1", 326.08, 1050.0],
    ["TopMetal1", 401.68, 1050.0], ["TopMetal1", 477.28, 1050.0], ["TopMetal1", 552.88, 1050.0], ["TopMetal1", 628.48, 1050.0], ["TopMetal1", 704.08, 1050.0],
    ["TopMetal1", 779.68, 1050.0], ["TopMetal1", 855.28, 1050.0], ["TopMetal1", 930.88, 1050.0], ["TopMetal1", 1006.48, 1050.0], ["TopMetal1", 1082.08, 1050.0],
    ["TopMetal1", 1157.68, 1050.0], ["TopMetal1", 1233.28, 1050.0], ["TopMetal1", 1308.88, 1050.0], ["TopMetal1", 1384.48, 1050.0], ["TopMetal1", 1460.08, 1050.0],
    ["TopMetal1", 1535.68, 1050.0], ["TopMetal1", 1611.28, 1050.0], ["TopMetal1", 1686.88, 1050.0], ["TopMetal1", 1762.48, 1050.0], ["TopMetal1", 1838.08, 1050.0],
    ["TopMetal1", 1913.68, 1050.0], ["TopMetal1", 1989.28, 1050.0], ["TopMetal1", 2064.88, 1050.0], ["TopMetal1", 2140.48, 1050.0], ["TopMetal1", 2216.08, 1050.0],
    ["TopMetal1", 2291.68, 1050.0], ["TopMetal1", 2367.28, 1050.0], ["TopMetal1", 2442.88, 1050.0], ["TopMetal1", 2518.48, 1050.0], ["TopMetal1", 2594.08, 1050.0],
    ["TopMetal1", 2669.68, 1050.0], ["TopMetal1", 2745.28, 1050.0], ["TopMetal1", 2820.88, 1050.0], ["TopMetal1", 2896.48, 1050.0], ["TopMetal1", 2972.08, 1050.0],
    ["TopMetal1", 3047.68, 1050.0], ["TopMetal1", 3123.28, 1050.0], ["TopMetal1", 3198.88, 1050.0], ["TopMetal1", 3274.48, 1050.0],
]
# End of the part generated by scripts/power_sources.py.
