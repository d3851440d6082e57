run,commit,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,area um2,cells,note
first_routed,0f22278,final,0.026,0.000,0.100,,0,,,slow setup and fast hold from the final report; the layout of runs/01_first_routed.rst
placed,7247094,detailed_place,0.209,0.000,-0.705,,,2976818,140199,slow corner with ideal clocks before the tree; hold is repaired after it
routed,7247094,final,0.208,0.000,0.103,61,0,3059399,146576,slow setup and fast hold on extracted wires; area and cells without fill; overflow is the global router's congestion total
signoff_01,76aa40b,signoff,0.171,0.000,0.043,,0,2059951,144610,FAIL in 7 checks on a layout routed before the input stage change; see runs/02_first_signoff.rst
signoff_02,7247094,signoff,0.415,0.000,0.066,,0,2087309,146564,FAIL in electrical with crossings and record open; equiv rtl power and ir pass on a layout of the current RTL; IR drop 0.18% and power 86.8 mW
routed_03,work tree before 6ac4a4e,final,0.124,0.000,0.112,151,0,,,trial with repair on the global routes and a second full route; overflow in gcell edges after the repair
routed_04,6ac4a4e,final,0.067,0.000,0.100,0,0,,,no repair on the global routes; kernel stacks 80.64 um from the core edges
signoff_04,6ac4a4e,signoff,0.115,0.000,-0.012,,0,2053478,143406,FAIL in slack (scan_in[10] hold at fast) and in design and gatesim (bench probes); crossings and electrical pass
routed_05,ab0d757,final,0.196,0.000,0.103,0,0,,,input hold repaired against 0.2 ns less input delay
signoff_05,ab0d757,signoff,-0.177,,0.047,,0,2045772,142890,FAIL in slack only: kernel_index[0] to kernel bank 1 through 13 buffers
routed_06,59bdb59,final,0.352,0.000,0.101,1,0,,,cloned kernel write registers; LEF via resistances; pin edges on gcell edges
signoff_06,59bdb59,signoff,0.221,0.000,0.103,,0,2067512,144830,SIGNOFF PASS; run record 03
routed_07,35f2f93,final,0.312,0.000,0.075,0,0,,,ties in their band groups; final timing on sign-off's extraction at three corners and both modes; ECO at the slow corner's capacitance with 0.05 ns margins
signoff_07,35f2f93,signoff,0.312,0.000,0.075,,0,2064807,144933,SIGNOFF PASS with scan_en free in shift mode; flow final timing equal to sign-off in all twelve figures; run record 04
routed_08,88f7646,final,0.330,0.000,0.115,0,0,,,scan_en timed against ring_clk in the layout; ECO hold read again on the fast corner's capacitance
signoff_08,88f7646,signoff,0.330,,0.115,,0,2061700,,FAIL in constrained and exceptions only: shift-mode false paths on scan_en across the clocks matched no path and left the crossings unbounded; taken back
routed_09,e0f39f3,final,0.330,0.000,0.115,0,0,,,final timing equal to sign-off in all twelve figures; ECO ended at 0.289 ns on its own extraction
signoff_09,e0f39f3,signoff,0.330,0.000,0.115,,0,2061723,144657,SIGNOFF PASS with die-area and window-rate goals; stage spread 0.321 ns on sign-off timing; run record 04
power_base,e0f39f3,signoff,,,,,,,,power and IR drop of release 1.0 in the sustained window: 259.342 mW; idle 52.219 mW; kernel load 51.279 mW; IR 0.178%; run record 06
routed_12,5bc52ba,final,0.307,0.000,0.114,0,0,,,all gates and the I3 writes left out with release 1.0's clock tree; sign-off power 231.93 mW and flow power 208.0 mW in the sustained window
signoff_10,4faa690,signoff,0.314,0.000,0.085,0,0,2057513,143667,SIGNOFF PASS from a clean checkout with both goals; power 231.327 mW (-10.8%); idle 18.835 mW; kernel load 19.043 mW; IR 0.147%; stage spread 0.566 ns; release run nothing open; run record 07
ties_11,aeddfde,final,,,,0,,1979862,,shared flip-flop ties on release 1.1's netlist: 4434 ties against 15735; run record 08
buffers_11,8811b00,final,0.352,0.000,0.104,0,,1973458,,and the synthesized buffers removed before the floorplan counts the area: core 3667.20 x 1220.94 um; run record 08
routed_13,e8c6146,final,0.084,0.000,0.111,0,0,1911033,127525,and the post-chirp units of lanes 4 to 7 removed: 7.1% less standard-cell area; one reset tie net of 368.8 um; sign-off of that folder with the configuration of c3558f2 failed in mutants (control 12 of 20) and record alone; run record 08
routed_14,6ec27e9,final,0.264,0.000,0.080,0,0,1909202,127458,and a far tie moved back after legalization: 7.2% less standard-cell area than release 1.1; longest tie net 118.8 um; run record 08
signoff_11,b331956,signoff,0.264,0.000,0.080,0,0,1909202,127458,SIGNOFF OPEN from a clean checkout with both goals: mutants in control logic 12 of 20 (tool row); power 225.12 mW; idle 19.786 mW; kernel load 19.996 mW; IR 0.148%; stage spread 0.474 ns; release run failed on that item alone; run record 08
routed_15a,5aab583 working tree,final,0.182,0.000,0.085,0,0,1950456,131271,first layout with 208 spare clusters: spare-distance check failed with 1652 cells over 100 um (worst 176 um); sign-off failed in record alone with mutants open; run record 09
routed_15,8e5e30f,final,0.160,0.000,0.105,0,0,1968482,131990,261 spare clusters with band members and added clusters (worst distance 96.0 um) and leaf buffers at 8 clock gates (gate pin slew 45 ps typical); run record 09
signoff_12,2c8fee5,signoff,0.160,0.000,0.105,0,0,1968482,131990,base: SIGNOFF OPEN from a clean checkout: mutants in control logic 12 of 20 (tool row); power 225.44 mW; idle 19.257 mW; kernel load 19.468 mW; IR 0.159%; stage spread 0.606 ns; same DEF as routed_15; run record 09
eco_01,b691d85,metal_eco,0.159,0.000,0.105,0,0,1968482,131990,R7 metal-only ECO on routed_15: 32 spares (22 gates and 10 buf4 drivers); 99 nets rerouted; frozen check 0 cells changed; only metal and via masks differ; run record 09
signoff_13,57fc076,signoff,0.159,0.000,0.105,0,0,1968482,131990,ECO'd layout: SIGNOFF OPEN from a clean checkout with the frozen check passed: mutants in control logic 12 of 20 (tool row); power 225.46 mW; idle 19.261 mW; kernel load 19.236 mW; IR 0.159%; stage spread 0.609 ns; proof against the patched RTL EQUIVALENT; run record 09
l4_placed_01,d081dd9,detailed_place,-0.558,-6.496,-0.699,,,,,czt_engine_l4 first placement: lane 1's coefficient lookup spread into a 94 um pocket beside an outer bank; run record 10
l4_placed_02,d081dd9 with pocket rule,detailed_place,0.052,0.000,-0.698,,,,,czt_engine_l4 with narrow pockets kept free: stage balance failed at placement by 18 ps (bf_s3 0.052 against mul_s3 1.070); run record 10
l4_routed_01,d081dd9 with pocket rule,final,0.107,0.000,0.051,0,0,1359466,88186,czt_engine_l4 first full pass (DEF f845370b): whole sign-off FAIL on mutants (control 11 of 20) and record alone; power 121.2 mW; stage spread 0.792 ns; run record 10
l4_placed_03,31d9873,detailed_place,0.141,0.000,-0.699,,,,,czt_engine_l4 RTL freeze: odd outputs' add in bf_s3_odd_total; stage spread 0.845 ns at placement; run record 10
l4_routed_02,31d9873,final,0.241,0.000,0.095,0,0,1366036,88259,czt_engine_l4 frozen RTL's full pass (DEF d44b5bdf): die 3289.92 x 1111.32 um; 62.00% starting and 65.7% final utilization; run record 10
l4_signoff_01,58b9d33,signoff,0.241,0.000,0.095,0,0,1366036,88259,czt_engine_l4 frozen RTL from a clean checkout: SIGNOFF OPEN with mutants in control 12 of 20 (listed); power 123.14 mW; IR 0.146%; stage spread 0.855 ns; same DEF as l4_routed_02; run record 10
l4_x1,a93cdc2,final,0.016,0.000,0.088,0,0,,,czt_engine_l4 closure trial in a worktree: kernel bands an interface band deep so that the multipliers may use the kernel channel; mul_s1 0.670 but mul_s2 0.374 ns; dropped; run record 11
l4_x3,a93cdc2,final,0.181,0.000,0.096,0,0,,,czt_engine_l4 closure trial: l4_x1 with scan columns and the repair slew margin; bf_s2 0.253 ns and spread 1.090 ns; dropped; run record 11
l4_x4,a93cdc2,final,0.224,0.000,0.070,0,0,,,czt_engine_l4 closure trial: scan columns of 120 um and 60% slew margin at the electrical repairs; mul_s1 0.589 ns; spread 0.658 ns; run record 11
l4_x5,a93cdc2,final,0.182,0.000,0.101,0,0,,,czt_engine_l4 closure trial: l4_x4 with the synchronizer pair rule and the leaf buffer move at 50 um (101 moved); mul_s1 0.352 ns; run record 11
l4_x6,a93cdc2,final,0.495,0.000,0.101,0,0,,,czt_engine_l4 closure trial: leaf move at 150 um and ECO setup margin 0.45 ns; stage spread 0.569 ns; run record 11
l4_x7,a93cdc2,detailed_place,,,,,,,,czt_engine_l4 closure trial: two-opt pass over the scan chains; longest hop 769 um and 198.2 mm; under 5% gained; dropped; run record 11
l4_x8,a93cdc2,final,0.600,0.000,0.097,0,0,,,czt_engine_l4 closure trial: l4_x6 with scan hop buffers over 150 um (50); stage spread 0.565 ns; run record 11
l4_routed_03,f282e67,final,0.556,0.000,0.061,0,0,,,czt_engine_l4 closure with the spares of specification section 7.4 (242 clusters); stage spread 0.502 ns; flow's own extraction; run record 11
l4_spans_02,f282e67,signoff power,,,,,,,,czt_engine_l4 closure layout: make power_spans LEVEL=czt_engine_l4 gave idle 16.193 mW and kernel load 16.146 mW; run record 11
signoff_14,b37f489,signoff,0.160,0.000,0.105,0,0,1968482,131990,czt_engine base of release 1.3 rebuilt byte for byte (DEF 86ca5519) and judged again: SIGNOFF OPEN with mutants in control 12 of 20 (listed); power 225.44 mW; spare distance 172.0 um under the corrected measure (listed); run record 11
signoff_15,b37f489,signoff,0.159,0.000,0.105,0,0,1968482,131990,czt_engine ECO'd layout of release 1.3 rebuilt byte for byte (DEF 10c0d843): SIGNOFF OPEN with mutants in control 12 of 20 (listed); power 225.46 mW; run record 11
l4_signoff_02,b37f489,signoff,0.556,0.000,0.061,0,0,1391186,89396,czt_engine_l4 closure (DEF ccc98ef0): SIGNOFF OPEN with mutants in control 12 of 20 (listed); power 124.03 mW; IR 0.129%; stage spread 0.502 ns; die 3656154 um2 within the goal; run record 11
l4_x9,fc32420,final,0.547,0.000,0.054,0,0,,,czt_engine_l4 trial: three rounds of the far-tie move with moved ties held fixed; two flip-flop tie loads still over 60 um (60.7 um); not kept; run record 11
l4_y1,2b86f5e,final,0.422,0.000,0.062,1,0,,,czt_engine_l4 second freeze trial: 15 gates of specification 9.16 on release 1.4's flow; tree input 532 ps at a kernel interface gate 201 um from its root; run record 12
l4_power_x1,2b86f5e,signoff power,,,,,,,,czt_engine_l4 trial l4_y1: signoff --only power gave 109.46 mW against the aim of 113.3 mW; run record 12
l4_y2,ff3a6ec,final,0.439,0.000,0.042,0,0,,,czt_engine_l4 trial: output gate and the working tree's flow of 0185af7 and 4d140fe in part (gates moved to their loads); bf_s2 0.083 ns and stage spread 1.030 ns at placement; run record 12
l4_y3,7f0661b,final,0.173,0.000,0.055,10,0,,,czt_engine_l4 trial: eight direction copies; tree input 682 ps behind a moved leaf and scan enable branches over kernel bank 1; run record 12
l4_y4,7f0661b,cts,-1.039,-1.755,0.239,,,,,czt_engine_l4 trial: clock tree nets buffered over 300 um; 213 buffers in 94 nets and 2016 hold buffers; dropped; run record 12
l4_y5,7f0661b,final,0.196,0.000,0.054,0,0,,,czt_engine_l4 trial: a moved leaf buffer leaves a buffer in its place; tree input 422 ps on a 2.3 mm level-2 net; run record 12
l4_y6,7f0661b,final,0.213,0.000,0.055,0,0,,,czt_engine_l4 trial: far tree taps buffered over 800 um; tree input 386 ps behind an inverter at a gate's root; run record 12
l4_y7,4d140fe,final,0.111,0.000,0.058,0,0,,,czt_engine_l4 trial: far tree taps buffered over 500 um; every layout check passed; run record 12
l4_signoff_03,4d140fe,signoff,0.111,0.000,0.058,0,0,1389800,,czt_engine_l4 sign-off of l4_y7: rtl ERROR (centre stage read as a memory of two write clocks) and no mutant proof ran; power 110.42 mW; run record 12
l4_y8,6b47b74,final,0.093,0.000,0.098,10,0,,,czt_engine_l4 trial: centre stage as a packed array; scan enable branches over kernel bank 2; run record 12
l4_y9,1f4eb22,final,0.476,0.000,0.078,0,0,,,czt_engine_l4 release 1.5 layout: scan enable buffer in each SRAM band; DEF 3096d6c8; run record 12
l4_signoff_04,1f4eb22,signoff,0.476,0.000,0.078,0,0,1392525,89823,czt_engine_l4 sign-off of l4_y9 without --record: 28 passed; record failed against release 1.4's figures; mutants 28 of 30 and 10 of 20 in control; power 111.49 mW; IR 0.147%; run record 12
l4_spans_03,1f4eb22,signoff power,,,,,,,,czt_engine_l4 layout l4_y9: make power_spans gave idle 11.681 mW and kernel load 11.655 mW; run record 12
signoff_16,1f4eb22,signoff,0.160,0.000,0.105,0,0,1968482,131990,czt_engine base of release 1.3 (DEF 86ca5519) in the release 1.5 run: SIGNOFF OPEN with mutants in control 12 of 20 (listed); power 225.44 mW; run record 12
signoff_17,1f4eb22,signoff,0.159,0.000,0.105,0,0,1968482,131990,czt_engine ECO'd layout of release 1.3 (DEF 10c0d843) in the release 1.5 run: SIGNOFF OPEN with mutants in control 12 of 20 (listed); power 225.46 mW; run record 12
l4_signoff_05,1f4eb22,signoff,0.476,0.000,0.078,0,0,1392525,89823,czt_engine_l4 release 1.5 (DEF 3096d6c8) from a clean checkout with an empty build folder: SIGNOFF OPEN with mutants in control 11 of 20 (listed); power 111.49 mW; IR 0.147%; stage spread 0.254 ns; run record 12
schedule_model_01,7227884,model,,,,,,,,window_figures of both levels from the schedule with the RTL's three delays: budget-rate waits 52 and 122 cycles; allowance 8 and 24 late cycles (12 and 28 with the next first beat offered four cycles ahead); run record 13
budget_rtl_01,4d2cfcc,bench,,,,,,,,RTL of both levels with first beats on the budget grid over 20 and 24 windows (testbench copy outside the repository): waits and latencies equal to the model's window by window; run record 13
crossing_rtl_01,4d2cfcc,bench,,,,,,,,crossing times of both tops at 14 clk phases (testbench outside the repository): write taken by the 3rd clk edge; PENDING 5 ring cycles; RETRY at frame spacing 5 only; resend within 18 ring cycles of rst_n rising; no event lost 80 ns before rst_n falls; run record 13
mutants_retry_13,4d2cfcc,signoff mutants,,,,,,,,control rows tried again on a new machine with signoff 1.6d: czt_engine 12 of 20 with the same eight survivors; czt_engine_l4 10 of 20 with two proved equivalent; run record 13
