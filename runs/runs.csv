run,date,commit,level,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2),source
mud_lane_place_1,2026-12-22,19ffe1b,mud_lane,place,-2.46,-336.14,-0.65,not run,not run,1309757,
mud_lane_place_2,2026-12-22,19ffe1b,mud_lane,place,-0.44,-5.40,-0.67,not run,not run,1269706,
mud_lane_place_3,2026-12-22,8ba3976,mud_lane,abstract,-0.44,-5.40,-0.67,not run,not run,1269706,
mud_lane_place_4,2026-12-22,04d40ab,mud_lane,abstract,-0.44,-5.40,-0.67,not run,not run,1269706,
mud_place_abstract_1,2026-12-22,434beae,mud,place,0.07,0.00,-0.64,not run,not run,7716587,
ci_clean_clone,2026-12-22,2f7909e,mud_lane,abstract,-0.17,-2.04,-0.68,not run,not run,1320799,
mud_lane_place_5,2026-12-22,f35ca7e,mud_lane,place,-0.59,-21.54,-0.66,not run,not run,1260360,
mud_lane_place_6,2026-12-22,f93b0fe,mud_lane,place,-0.61,-10.79,-0.67,not run,not run,1263541,
mud_lane_cts_1,2026-12-22,4e96b55,mud_lane,cts (endpoint check failed),-0.90,-42.32,0.04,not run,not run,1303684,
mud_lane_grt_1,2026-12-22,4e96b55,mud_lane,grt,-1.78,-170.53,-0.08,0,not run,1304245,
mud_lane_place_7,2026-12-22,ada97aa,mud_lane,place,-0.11,-0.31,-0.66,not run,not run,1298290,
mud_lane_place_8,2026-12-23,586bfcc,mud_lane,place,-0.57,-13.02,-0.64,not run,not run,1305063,
mud_lane_cts_2,2026-12-23,586bfcc,mud_lane,cts (SDC read before the tree),-1.15,-85.62,0.05,not run,not run,not recorded,
mud_lane_cts_3,2026-12-23,b4b27bf,mud_lane,cts,0.00,0.00,0.05,not run,not run,1355102,
mud_lane_grt_2,2026-12-23,b4b27bf,mud_lane,grt,-0.02,-0.03,0.05,0,not run,1360573,
mud_lane_drt_1,2026-12-23,5529fe7,mud_lane,drt,0.75,0.00,-0.141,0,0,1360573,
mud_lane_signoff_1,2026-12-23,5529fe7,mud_lane,signoff (stopped in drc),0.75,0.00,-0.141,0,0,1360573,
mud_lane_eco_1,2026-12-23,d5eba3c,mud_lane,eco,0.169,0.00,0.023,0,0,1363040,
mud_lane_signoff_2,2026-12-23,d5eba3c,mud_lane,signoff (FAIL: gatesim; record),0.169,0.00,0.023,0,0,1363040,
mud_place_2,2026-12-23,fc45c42,mud,place,0.05,0.00,-0.65,not run,not run,not recorded,
mud_top_cts_1,2026-12-23,e817d21,mud,cts,-0.10,-0.28,0.05,not run,not run,not recorded,
mud_top_grt_1,2026-12-23,afb340d,mud,grt (stopped: overflow in the spine),not run,not run,not run,61 (3 iterations),not run,not recorded,
own_checks_2,2026-12-23,036c126,mud_lane,own checks on the final lane (scan shift PASS; rc-fit FAIL),0.19,0.00,0.02,0,0,1363040,
ci_clean_clone_2,2026-12-23,e144ba4,mud_lane,abstract (make ci: 9 passed 0 failed in 1891 s),not recorded,not recorded,not recorded,not run,not run,not recorded,
mud_lane_signoff_3,2026-12-23,b634524,mud_lane,signoff (FAIL: stale pending row only; gatesim runs pass),0.169,0.00,0.023,0,0,1363040,
mud_lane_signoff_4,2026-12-23,bbcbc2b,mud_lane,signoff (OPEN: size only; 27 checks pass),0.169,0.00,0.023,0,0,1363040,
mud_place_3,2026-12-23,0d107b6,mud,place,-1.30,-6.75,-0.47,5 (trial route),not run,11718444,
mud_top_cts_2,2026-12-23,b337022,mud,cts,-0.07,-0.07,-1.22 (0.00 fast alone),not run,not run,11752467,
mud_top_grt_2,2026-12-23,b337022,mud,grt (5 fanout violations),0.04,0.00,-0.05,0,not run,not recorded,
mud_top_grt_3,2026-12-23,16998fd,mud,grt,0.04,0.00,-0.05,0,not run,11759964,
ci_clean_clone_3,2026-12-23,0d107b6,mud_lane,abstract (make ci: 9 passed 0 failed),not recorded,not recorded,not recorded,not run,not run,not recorded,
mud_top_drt_1,2026-12-23,16998fd,mud,drt (0 markers; 4 antenna nets),not run,not run,not run,0,0,not recorded,
mud_top_final_1,2026-12-23,b643f52,mud,final on the detailed route (132 electrical violators),-1.02,-1.02,-0.26,0,0,not recorded,
mud_top_eco_1,2026-12-23,9a26d44,mud,eco (406 nets routed again; 0 markers; 0 antenna nets),0.02,0.00,0.02,0,0,not recorded,
mud_top_eco2_1,2026-12-23,9a26d44 without margins,mud,eco2 (7 capacitance pins over after extraction),0.09,0.00,-0.05,0,0,not recorded,
mud_top_eco2_2,2026-12-23,9a26d44,mud,eco2 (stopped: 2 antenna nets after 2 rounds),not run,not run,not run,0,0,not recorded,
mud_top_eco2_3,2026-12-23,af36cae,mud,eco2 (401 nets routed again; 0 markers; 0 antenna nets),not run,not run,not run,0,0,not recorded,
mud_top_eco3_1,2026-12-23,6e729e1,mud,final after eco3 (three-corner hold -0.44 on axil_clk scan links),0.04,0.00,-0.44,0,0,11763096,
mud_top_signoff_1,2026-12-23,6e729e1,mud,signoff (FAIL: gatesim synth seed2 and hold -0.002 ns at one port; drc and lvs pass),0.250,0.00,-0.002,0,0,11763096,
mud_top_signoff_2,2026-12-23,dbf53b9,mud,signoff (OPEN: mutants gatesim slack levels; 26 checks pass),0.250,0.00,-0.002,0,0,11763096,
mud_lane_place_9,2026-12-23,1c86067,mud_lane,place (fitted layer RC),-0.23,-0.47,-0.66,not run,not run,1301307,
mud_lane_cts_4,2026-12-23,1c86067 with the engine gates on the clk net and the ungated tree delayed,mud_lane,cts (register spread 0.555 ns; 0.85 ns more insertion),not run,not run,not run,not run,not run,not recorded,
mud_lane_cts_5,2026-12-23,1c86067,mud_lane,cts (engine gates on taps at the aim; 60 leaf delay buffers; register spread 0.314 ns),0.05,0.00,0.05,not run,not run,not recorded,
mud_lane_grt_3,2026-12-23,1c86067,mud_lane,grt,-0.05,-0.18,0.05,0,not run,not recorded,
mud_lane_eco_2,2026-12-23,1c86067,mud_lane,eco (stopped: GRT-0232 in the incremental route after the port buffers),0.04,not run,-0.05,not run,not run,not recorded,
mud_lane_eco_3,2026-12-23,1c86067 with -allow_congestion,mud_lane,eco (stopped: DRT-0352 congested guides),0.04,not run,-0.05,not run,not run,not recorded,
mud_lane_grt_4,2026-12-23,1a00a92,mud_lane,grt (port buffers placed here),-0.06,-0.22,0.05,0,not run,not recorded,
mud_lane_eco_4,2026-12-23,1a00a92,mud_lane,eco (321 nets routed again; 0 markers; 0 antenna nets; extracted before it: setup +0.07 and hold -0.03),0.07,not run,-0.03,0,0,not recorded,
mud_lane_signoff_5,2026-12-23,1a00a92,mud_lane,signoff (FAIL: electrical only; 28 checks pass; record),0.068,0.00,0.049,0,0,2600850,
mud_place_4,2026-12-23,f702afb,mud,place (lane views after the lane's clock tree; banks 3.84 um apart),-3.93,-245.22,-0.69,not run,not run,not recorded,
mud_top_cts_3,2026-12-23,f702afb,mud,cts (stopped: EST-0104 in the leaf balance),not run,not run,not run,not run,not run,not recorded,
mud_top_cts_4,2026-12-23,bddc2ee,mud,cts (137 leaf delay buffers; ungated clk flops 4.124 to 4.678 ns at placement estimate),-0.07,-0.10,-1.08,not run,not run,11753728,
mud_top_grt_4,2026-12-23,bddc2ee,mud,grt,-0.31,-1.73,-0.17,0,not run,11761264,
mud_top_drt_2,2026-12-23,bddc2ee,mud,drt (0 markers; 1 antenna net; extracted: setup -2.32 and hold -0.77),-2.32,-30.47,-0.77,0,0,not recorded,
mud_top_eco_2,2026-12-23,1a00a92,mud,eco (stopped: an antenna report name with bus brackets),not run,not run,not run,not run,not run,not recorded,
mud_top_eco_3,2026-12-23,5a1bde0,mud,eco (783 nets routed again; 0 markers; 0 antenna nets),not run,not run,not run,0,0,not recorded,
mud_top_eco2_4,2026-12-23,5a1bde0,mud,eco2 (stopped: 1 antenna net after 4 rounds),not run,not run,not run,0,0,not recorded,
mud_top_eco2_5,2026-12-23,5a1bde0 with buffer rounds,mud,eco2 (stopped: 2 antenna nets after 5 rounds),not run,not run,not run,0,0,not recorded,
mud_top_eco2_6,2026-12-23,4a09c55,mud,eco2 (2 antenna nets left to the next round; 0 markers; extracted after the first round: setup -3.91 and hold +0.03),-3.91,-17.19,0.03,0,0,not recorded,
mud_top_eco3_2,2026-12-23,4a09c55,mud,eco3 and final (11 drivers sized up; 28 delay cells; 0 markers; 0 antenna nets; extracted after eco2: setup +0.02 and hold -0.13),0.05,0.00,-0.14 (three corners in one session),0,0,11766178,
mud_top_signoff_3,2026-12-23,4a09c55,mud,signoff (FAIL: a net named as an instance stops the netlist readers and parasitics; electrical 3 pins; levels on the lane's FAIL; slack drc lvs pass; record),0.032,0.00,0.049,0,0,11766178,
mud_lane_place_10,2026-12-24,da4af03,mud_lane,place (empty build; refitted layer RC),-0.39,-0.84,-0.65,not run,not run,not recorded,
mud_lane_cts_6,2026-12-24,da4af03,mud_lane,cts (register spread 0.403 ns against 0.40),-0.12,-0.77,0.05,not run,not run,not recorded,
mud_lane_grt_5,2026-12-24,da4af03,mud_lane,grt (41 rebuffer cells in one chain on the worst path; repair log figures),-0.14,-0.2,0.06,0,not run,not recorded,
mud_lane_eco_5,2026-12-24,da4af03,mud_lane,eco and final (final -0.07 ns on the chained path),-0.07,not run,0.00,0,0,not recorded,
mud_lane_grt_6,2026-12-24,b7ea0f5,mud_lane,grt (one chain of 41 removed; repaired again without buffering),0.04,0.00,0.05,0,not run,not recorded,
mud_lane_eco_6,2026-12-24,b7ea0f5,mud_lane,eco and final (final -0.01 ns from addback_i[19]_reg),-0.01,not run,0.00,0,0,not recorded,
mud_lane_eco_7,2026-12-24,f0fc6b3,mud_lane,eco and final (2 cells sized on setup paths; 26 hold buffers),0.07,not run,0.01,0,0,not recorded,
mud_lane_signoff_6,2026-12-24,f0fc6b3,mud_lane,signoff (stopped after slack: slack passes; electrical A_DOUT[15] 64.14 fF; clocks 159.31 ps at typical),pass,pass,pass,0,not run,not recorded,
mud_lane_eco_8,2026-12-24,c6ea8ae,mud_lane,eco and final (9 SRAM output buffers; 1 clock pin buffer; final -0.00 ns on rst_n into a gate's SCE),-0.00,not run,0.01,0,0,not recorded,
mud_lane_signoff_7,2026-12-24,c6ea8ae,mud_lane,signoff (stopped after slack: setup -0.0197 ns rst_n to g_engine[0].u_clock_gate.u_gate/SCE; electrical passes),-0.020,-0.020,pass,0,not run,not recorded,
mud_lane_eco_9,2026-12-24,5104dca,mud_lane,eco and final (3 buffers in the gates' SCE fan-in sized; database written under build/5 and moved by hand),0.07,not run,0.01,0,0,not recorded,
mud_place_5,2026-12-24,da4af03,mud,place (plan views of closure run 2; refitted layer RC),-3.72,-101.43,-0.74,not run,not run,not recorded,
mud_top_cts_5,2026-12-24,9580cc2,mud,cts (SRAM gates beside their banks; no far tap needed),0.04,0.00,-1.12,not run,not run,not recorded,
mud_top_grt_5,2026-12-24,9580cc2,mud,grt,-0.21,-0.80,-0.28,0,not run,not recorded,
mud_top_drt_3,2026-12-24,9580cc2,mud,drt (extracted before the ECO rounds on the lane views of mud_lane_eco_9),-2.52,-39.13,-0.21,0,0,not recorded,
mud_top_eco_4,2026-12-24,1d9f997,mud,eco (447 nets routed again; 0 markers; 0 antenna nets; extracted after it: setup -0.03 and hold -0.15),-0.03,-0.03,-0.15,0,0,not recorded,
mud_top_eco3_3,2026-12-24,1d9f997,mud,eco2 eco3 and final (12 drivers sized up; 2 register nets buffered; 31 delay cells; 0 markers),-0.01,-0.01,-0.12 (three corners in one session),0,0,11764820,
mud_lane_signoff_8,2026-12-24,1d9f997,mud_lane,signoff (SIGNOFF PASS: 29 passed; record),0.071,0.00,0.015,0,0,1354075,
mud_top_signoff_4,2026-12-24,1d9f997,mud,signoff (SIGNOFF OPEN: 29 passed; open: mutants 24 of 30; record; a first start was stopped when lvs found no passing lane run yet),0.024,0.00,0.063,0,0,11764820,
mud_lane_eco_10,2026-12-24,4d8c791,mud_lane,eco and final (closure run 3; clean make signoff from an empty build; final DEF equal to mud_lane_eco_9's),0.07,not run,0.01,0,0,not recorded,
mud_top_eco3_4,2026-12-24,4d8c791,mud,eco to final (closure run 3; final DEF equal to mud_top_eco3_3's),-0.01,-0.01,-0.12 (three corners in one session),0,0,11764820,
mud_lane_signoff_9,2026-12-24,4d8c791,mud_lane,signoff (closure run 3; SIGNOFF PASS: 29 passed; record),0.071,0.00,0.015,0,0,1354075,
mud_top_signoff_5,2026-12-24,4d8c791,mud,signoff (closure run 3; SIGNOFF OPEN: 29 passed; open: mutants 24 of 30; record),0.024,0.00,0.063,0,0,11764820,
mud_lane_release_1,2026-12-24,4d8c791,mud_lane,signoff --release (closure run 3; SIGNOFF PASS: 30 passed),0.071,0.00,0.015,0,0,1354075,
mud_top_release_1,2026-12-24,4d8c791,mud,signoff --release (closure run 3; SIGNOFF FAIL: 30 passed; failed: mutants 24 of 30),0.024,0.00,0.063,0,0,11764820,
mud_lane_eco_11,2026-12-24,eee822a,mud_lane,eco and final (closure run 4; clean make signoff from an empty build; final DEF equal to mud_lane_eco_10's),0.07,not run,0.01,0,0,not recorded,
mud_top_eco3_5,2026-12-24,eee822a,mud,eco to final (closure run 4; clk balanced on the extraction in ECO rounds 1 and 2; round 1 took 76 min),-0.14,-0.17,-0.06 (three corners in one session),0,0,11765536,
mud_lane_signoff_10,2026-12-24,eee822a,mud_lane,signoff (closure run 4; SIGNOFF PASS: 28 passed; lock not applicable in a work tree without the locked limits beside it; record),0.071,0.00,0.015,0,0,1354075,
mud_top_signoff_6,2026-12-24,eee822a,mud,signoff (closure run 4; SIGNOFF FAIL: 27 passed; failed: gatesim from seed2 on an unguarded RTL check; open: mutants 24 of 30; record),0.250,0.00,0.042,0,0,11765536,
mud_lane_eco_12,2026-12-24,c0506be,mud_lane,"eco and final (closure run 5; clean start from an empty build; new lane netlist of 56,498 cells)",see signoff,not run,see signoff,0,0,not recorded,
mud_top_eco_6,2026-12-24,c0506be,mud,eco (closure run 5; FAIL: round 1 left 2 antenna nets after its two antenna rounds and stopped the run),not run,not run,not run,0,0,not recorded,
mud_lane_signoff_11,2026-12-24,c0506be,mud_lane,signoff (closure run 5; SIGNOFF PASS: 29 passed; record),0.055,0.00,0.055,0,0,1359386,
mud_top_eco3_7,2026-12-24,c0506be+14e860c,mud,eco to final (closure run 5 resumed from the top's ECO round 1 with round 1 leaving antenna nets to round 2),see signoff,see signoff,see signoff,0,0,not recorded,
mud_top_signoff_7,2026-12-24,c0506be+14e860c,mud,signoff (closure run 5 resumed; SIGNOFF FAIL: 28 passed; failed: slack -0.017 ns at one endpoint; open: mutants 24 of 30; record),-0.017,-0.02,0.050,0,0,not recorded,
mud_lane_eco_13,2026-12-24,0d83b3e,mud_lane,eco and final (closure run 6; clean make signoff from an empty build; first run with the layer RC table per level),see signoff,not run,see signoff,0,0,not recorded,
mud_top_eco3_8,2026-12-24,0d83b3e→f982a7a,mud,eco to final (closure run 6; work tree moved to f982a7a after the top's detailed route; round 3's setup step sized 8 drivers on one endpoint),see signoff,see signoff,see signoff,0,0,not recorded,
mud_lane_signoff_12,2026-12-24,0d83b3e→f982a7a,mud_lane,signoff (closure run 6; SIGNOFF PASS: 29 passed; record),0.119,0.00,0.052,0,0,not recorded,
mud_top_signoff_8,2026-12-24,0d83b3e→f982a7a,mud,signoff (closure run 6; SIGNOFF FAIL: 28 passed; failed: macros on six lane LEF obstruction differences; open: mutants 24 of 30; record),0.183,0.00,0.016,0,0,not recorded,
mud_lane_eco_14,2026-12-24,7f563d3,mud_lane,eco and final (closure run 7; clean make signoff from an empty build; planning and final LEF equal),see signoff,not run,see signoff,0,0,not recorded,
mud_top_eco3_9,2026-12-24,7f563d3,mud,eco to final (closure run 7; round 3 sized 8 drivers on its setup step and left no endpoint under 0.05 ns),see signoff,see signoff,see signoff,0,0,not recorded,
mud_lane_signoff_13,2026-12-24,7f563d3,mud_lane,signoff (closure run 7; SIGNOFF PASS: 29 passed; figures equal to mud_lane_signoff_12; record),0.119,0.00,0.052,0,0,not recorded,
mud_top_signoff_9,2026-12-24,7f563d3,mud,signoff (closure run 7; SIGNOFF OPEN: 29 passed; open: mutants 24 of 30; macros and levels pass; record),0.181,0.00,0.033,0,0,not recorded,
mud_top_eco3_10,2026-12-25,704914f,mud,eco to final (closure run 7b; the top's ECO rounds again on closure run 7's build; three unit gates moved up the tree),see signoff,see signoff,see signoff,0,0,not recorded,
mud_top_signoff_10,2026-12-25,704914f,mud,signoff (closure run 7b; not a clean run; SIGNOFF OPEN: 29 passed; open: mutants 24 of 30; record),0.286,0.00,0.046,0,0,not recorded,
mud_top_eco3_11,2026-12-25,24a6895,mud,eco to final (closure run 7c; the top's ECO rounds again on closure run 7b's build with a third clock balance in round 3),see signoff,see signoff,see signoff,0,0,not recorded,
mud_top_signoff_11,2026-12-25,24a6895,mud,signoff (closure run 7c; not a clean run; SIGNOFF OPEN: 29 passed; open: mutants 24 of 30; record),0.280,0.00,0.046,0,0,not recorded,
mud_lane_eco_15,2026-12-25,14bdcbf,mud_lane,eco and final (closure run 8; clean make signoff from an empty build; lane RC lines unchanged but for TopMetal1),see signoff,not run,see signoff,0,0,not recorded,
mud_top_eco3_12,2026-12-25,14bdcbf,mud,eco to final (closure run 8; lanes balanced by the middle of their flat-timed registers with a repeater trim; round 3 sized 13 drivers on its setup step and placed 44 hold delay cells),see signoff,see signoff,see signoff,0,0,not recorded,
mud_lane_signoff_14,2026-12-25,14bdcbf,mud_lane,signoff (closure run 8; SIGNOFF PASS: 29 passed; figures equal to mud_lane_signoff_13; record),0.119,0.00,0.052,0,0,not recorded,
mud_top_signoff_12,2026-12-25,14bdcbf,mud,signoff (closure run 8; SIGNOFF OPEN: 29 passed; open: mutants 24 of 30; macros and levels pass; record),0.081,0.00,0.055,0,0,not recorded,
mud_lane_eco_16,2026-12-25,6fd61bc,mud_lane,eco and final (closure run 9; empty build; lane inputs unchanged since closure run 8),see signoff,not run,see signoff,0,0,not recorded,
mud_top_eco3_13,2026-12-25,319ff0a,mud,eco to final (closure run 9; empty build at 6fd61bc with the ECO scripts of 319ff0a from round 2 on; lane gate trims sized with the tap; round 3 cut 2 detours on its setup step and delayed 25 leaves),see signoff,see signoff,see signoff,0,0,not recorded,
mud_lane_signoff_15,2026-12-25,6fd61bc,mud_lane,signoff (closure run 9; SIGNOFF PASS: 29 passed; figures equal to mud_lane_signoff_14; record),0.119,0.00,0.052,0,0,not recorded,
mud_top_signoff_13,2026-12-25,319ff0a,mud,signoff (closure run 9; SIGNOFF OPEN: 29 passed; open: mutants 24 of 30; macros and levels pass; record),0.122,0.00,0.049,0,0,not recorded,
mud_lane_eco_17,2026-12-25,4d9650e,mud_lane,eco and final (closure run 10; empty build; layer resistance fitted per layer),see signoff,not run,see signoff,0,0,not recorded,
mud_top_eco3_14,2026-12-25,4d9650e,mud,eco to final (closure run 10; empty build; fitted layer resistance; repeaters on top wires over 600 um; planned lane latency at placement; round 3 sized 6 drivers and cut no detour),see signoff,see signoff,see signoff,0,0,not recorded,
mud_lane_signoff_16,2026-12-25,4d9650e,mud_lane,signoff (closure run 10; SIGNOFF PASS: 29 passed; record),0.098,0.00,0.038,0,0,not recorded,
mud_top_signoff_14,2026-12-25,4d9650e,mud,signoff (closure run 10; SIGNOFF OPEN: 29 passed; open: mutants 24 of 30; macros and levels pass; record),0.143,0.00,0.087,0,0,not recorded,
mud_top_grt_6,2026-12-25,213ea0f,mud,grt (closure run 11; empty build; drive rule; stopped: GRT-0232 after 30 rounds with one Metal5 gcell over at bank 3's pin edge),not run,not run,not run,1,not run,not recorded,
mud_lane_eco_18,2026-12-25,213ea0f,mud_lane,eco and final (closure run 11; empty build; drive rule sized 2949 gates at placement and 63 at global route),see signoff,not run,see signoff,0,0,not recorded,
mud_top_eco3_15,2026-12-25,213ea0f+01cc7f9 grt.tcl,mud,eco to final (closure run 11 resumed at the top's global route with 50 rounds; round 1 moved 3 tree buffers and 1 unit gate up; round 3 sized 6 drivers and cut no detour),see signoff,see signoff,see signoff,0,0,not recorded,
mud_lane_signoff_17,2026-12-25,213ea0f,mud_lane,signoff (closure run 11; SIGNOFF PASS: 29 passed; record),0.059,0.00,0.019,0,0,not recorded,
mud_top_signoff_15,2026-12-25,213ea0f+01cc7f9 grt.tcl,mud,signoff (closure run 11; SIGNOFF OPEN: 29 passed; open: mutants 24 of 30; macros and levels pass; record),0.124,0.00,0.061,0,0,not recorded,
mud_lane_eco_19,2026-12-25,6ddbdee,mud_lane,eco and final (closure run 12; empty build; the lane's databases and figures equal to closure run 11's),see signoff,not run,see signoff,0,0,not recorded,
mud_top_eco3_16,2026-12-25,6ddbdee,mud,eco to final (closure run 12; empty build; planned gate latency at placement; drive rule after the tree hangs its gates; 50 global-route rounds; rounds moved 2 3 and 1 tree buffers; round 3 sized 7 drivers and cut no detour),see signoff,see signoff,see signoff,0,0,not recorded,
mud_lane_signoff_18,2026-12-25,6ddbdee,mud_lane,signoff (closure run 12; SIGNOFF PASS: 29 passed; figures equal to mud_lane_signoff_17; record),0.059,0.00,0.019,0,0,not recorded,
mud_top_signoff_16,2026-12-25,6ddbdee,mud,signoff (closure run 12; SIGNOFF OPEN: 29 passed; open: mutants 24 of 30; macros and levels pass; record),0.427,0.00,0.068,0,0,not recorded,
mud_lane_eco_20,2026-12-25,cec9e0e,mud_lane,eco and final (closure run 13; empty build; engine gates' planned latency at placement; drive rule sized 3033 gates and put an sg13g2_buf_2 beside 634 at placement; the ECO gave 9 register clock pins over the slew aim a buffer each),see signoff,not run,see signoff,0,0,not recorded,
mud_lane_signoff_19,2026-12-25,cec9e0e,mud_lane,signoff (closure run 13; SIGNOFF PASS: 29 passed; record),0.096,0.00,0.024,0,0,not recorded,
mud_top_eco2_7,2026-12-26,cec9e0e,mud,eco2 (closure run 13; FAIL: the setup repair stopped with RSZ-0074 on net _03897_ in its first iteration),not run,not run,not run,0,0,not recorded,
mud_top_eco2_8,2026-12-26,cf73371,mud,eco2 (closure run 13 resumed; FAIL: the repair run again with -skip_buffering stopped with RSZ-0074 on the same net),not run,not run,not run,0,0,not recorded,
mud_top_eco3_17,2026-12-26,f58b99e,mud,eco2 to final (closure run 13 resumed at the second ECO round; setup left to round 3 after RSZ-0074 twice; round 3 found no endpoint under the setup margin; rounds made 24 0 and 7 leaf moves),see signoff,see signoff,see signoff,0,0,not recorded,
mud_top_signoff_17,2026-12-26,f58b99e,mud,signoff (closure run 13; SIGNOFF OPEN: 29 passed; open: mutants 24 of 30; record),0.383,0.00,0.046,0,0,not recorded,
mud_lane_eco_21,2026-12-26,85ab555,mud_lane,eco and final (closure run 13b; closure run 13's build continued from the lane's ECO; two leaf delay buffers sized to sg13g2_buf_16 for clock pin slew and no pin buffered),see signoff,not run,see signoff,0,0,not recorded,
mud_lane_signoff_20,2026-12-26,85ab555,mud_lane,signoff (closure run 13b; SIGNOFF PASS: 29 passed; record),0.264,0.00,0.054,0,0,not recorded,
mud_top_eco3_18,2026-12-26,85ab555,mud,eco to final (closure run 13b on the lane's new final views; round 2 left setup to round 3 after RSZ-0074 twice; round 3 found no endpoint under the setup margin; rounds made 24 0 and 15 leaf moves),see signoff,see signoff,see signoff,0,0,not recorded,
mud_top_signoff_18,2026-12-26,85ab555,mud,signoff (closure run 13b; SIGNOFF OPEN: 29 passed; open: mutants 24 of 30; macros gatesim and levels pass; record),0.373,0.00,0.033,0,0,not recorded,
closure_run_11_mud_lane_place,2026-12-25,213ea0f,mud_lane,place,0.06,0.00,-0.67,not run,not run,1311219,scripts/run_table.py
closure_run_11_mud_lane_cts,2026-12-25,213ea0f,mud_lane,cts,0.07,0.00,0.05,not run,not run,1356672,scripts/run_table.py
closure_run_11_mud_lane_grt,2026-12-25,213ea0f,mud_lane,grt,-0.11,-0.39,0.03,0,not run,1363298,scripts/run_table.py
closure_run_11_mud_lane_drt,2026-12-25,213ea0f,mud_lane,drt,-0.11,not reported,-0.02,not reported,0,1363374,scripts/run_table.py
closure_run_11_mud_lane_eco,2026-12-25,213ea0f,mud_lane,eco,0.06,0.00,0.04,0,0,1363980,scripts/run_table.py
closure_run_11_mud_lane_final,2026-12-25,213ea0f,mud_lane,final,0.06,0.00,0.04,not reported,not reported,not reported,scripts/run_table.py
closure_run_11_mud_place,2026-12-25,213ea0f,mud,place,-0.37,-0.55,-0.41,not run,not run,11761895,scripts/run_table.py
closure_run_11_mud_cts,2026-12-25,213ea0f,mud,cts,0.04,0.00,-1.19,not run,not run,11798022,scripts/run_table.py
closure_run_11_mud_grt,2026-12-25,213ea0f+01cc7f9 grt.tcl,mud,grt,-0.04,-0.10,-0.18,0,not run,11811371,scripts/run_table.py
closure_run_11_mud_drt,2026-12-25,213ea0f+01cc7f9 grt.tcl,mud,drt (1 antenna violation),-0.06,-0.13,-0.17,not reported,0,not reported,scripts/run_table.py
closure_run_11_mud_eco,2026-12-25,213ea0f+01cc7f9 grt.tcl,mud,eco,-0.20,-0.22,-0.18,0,0,not reported,scripts/run_table.py
closure_run_11_mud_eco2,2026-12-25,213ea0f+01cc7f9 grt.tcl,mud,eco2,-0.01,-0.01,-0.18,0,0,not reported,scripts/run_table.py
closure_run_11_mud_eco3,2026-12-25,213ea0f+01cc7f9 grt.tcl,mud,eco3,0.05,0.00,-0.18,0,0,not reported,scripts/run_table.py
closure_run_11_mud_final,2026-12-25,213ea0f+01cc7f9 grt.tcl,mud,final,0.05,0.00,-0.18,not reported,not reported,11813818,scripts/run_table.py
closure_run_12_mud_lane_place,2026-12-25,6ddbdee,mud_lane,place,0.06,0.00,-0.67,not run,not run,1311219,scripts/run_table.py
closure_run_12_mud_lane_cts,2026-12-25,6ddbdee,mud_lane,cts,0.07,0.00,0.05,not run,not run,1356672,scripts/run_table.py
closure_run_12_mud_lane_grt,2026-12-25,6ddbdee,mud_lane,grt,-0.11,-0.39,0.03,0,not run,1363298,scripts/run_table.py
closure_run_12_mud_lane_drt,2026-12-25,6ddbdee,mud_lane,drt,-0.11,not reported,-0.02,not reported,0,1363374,scripts/run_table.py
closure_run_12_mud_lane_eco,2026-12-25,6ddbdee,mud_lane,eco,0.06,0.00,0.04,0,0,1363980,scripts/run_table.py
closure_run_12_mud_lane_final,2026-12-25,6ddbdee,mud_lane,final,0.06,0.00,0.04,not reported,not reported,not reported,scripts/run_table.py
closure_run_12_mud_place,2026-12-25,6ddbdee,mud,place,-0.37,-0.55,-0.41,not run,not run,11761895,scripts/run_table.py
closure_run_12_mud_cts,2026-12-25,6ddbdee,mud,cts,0.04,0.00,-1.19,not run,not run,11798175,scripts/run_table.py
closure_run_12_mud_grt,2026-12-25,6ddbdee,mud,grt,-0.02,-0.03,-0.19,0,not run,11811243,scripts/run_table.py
closure_run_12_mud_drt,2026-12-25,6ddbdee,mud,drt (3 antenna violations),-0.50,-1.58,-0.15,not reported,0,not reported,scripts/run_table.py
closure_run_12_mud_eco,2026-12-25,6ddbdee,mud,eco,-0.07,-0.14,-0.12,0,0,not reported,scripts/run_table.py
closure_run_12_mud_eco2,2026-12-25,6ddbdee,mud,eco2,0.03,0.00,-0.13,0,0,not reported,scripts/run_table.py
closure_run_12_mud_eco3,2026-12-25,6ddbdee,mud,eco3,0.04,0.00,-0.13,0,0,not reported,scripts/run_table.py
closure_run_12_mud_final,2026-12-25,6ddbdee,mud,final,0.04,0.00,-0.13,not reported,not reported,11813674,scripts/run_table.py
closure_run_13_mud_lane_place,2026-12-25,cec9e0e,mud_lane,place,0.02,0.00,-0.66,not run,not run,1316742,scripts/run_table.py
closure_run_13_mud_lane_cts,2026-12-25,cec9e0e,mud_lane,cts,0.03,0.00,0.05,not run,not run,1362171,scripts/run_table.py
closure_run_13_mud_lane_grt,2026-12-25,cec9e0e,mud_lane,grt,0.01,0.00,0.03,0,not run,1367437,scripts/run_table.py
closure_run_13_mud_lane_drt,2026-12-25,cec9e0e,mud_lane,drt,0.25,not reported,-0.04,not reported,0,1367464,scripts/run_table.py
closure_run_13_mud_lane_eco,2026-12-25,cec9e0e,mud_lane,eco,0.10,0.00,0.02,0,0,1368632,scripts/run_table.py
closure_run_13_mud_lane_final,2026-12-25,cec9e0e,mud_lane,final,0.10,0.00,0.02,not reported,not reported,not reported,scripts/run_table.py
closure_run_13_mud_place,2026-12-25,cec9e0e,mud,place,-0.34,-0.47,-0.41,not run,not run,11765092,scripts/run_table.py
closure_run_13_mud_cts,2026-12-25,cec9e0e,mud,cts,0.06,0.00,-1.19,not run,not run,11801378,scripts/run_table.py
closure_run_13_mud_grt,2026-12-25,cec9e0e,mud,grt,-0.03,-0.03,-0.18,0,not run,11814184,scripts/run_table.py
closure_run_13_mud_drt,2026-12-25,cec9e0e,mud,drt (1 antenna violation),0.00,0.00,-0.17,not reported,0,not reported,scripts/run_table.py
closure_run_13_mud_eco,2026-12-25,cec9e0e,mud,eco,-0.03,-0.03,-0.16,0,0,not reported,scripts/run_table.py
closure_run_13_mud_eco2,2026-12-26,f58b99e,mud,eco2,-0.01,-0.01,-0.11,0,0,not reported,scripts/run_table.py
closure_run_13_mud_eco3,2026-12-26,f58b99e,mud,eco3,-0.01,-0.01,-0.16,0,0,not reported,scripts/run_table.py
closure_run_13_mud_final,2026-12-26,f58b99e,mud,final,-0.01,-0.01,-0.16,not reported,not reported,11817465,scripts/run_table.py
closure_run_13b_mud_lane_eco,2026-12-26,85ab555,mud_lane,eco,0.26,0.00,0.05,0,0,1368487,scripts/run_table.py
closure_run_13b_mud_lane_final,2026-12-26,85ab555,mud_lane,final,0.26,0.00,0.05,not reported,not reported,not reported,scripts/run_table.py
closure_run_13b_mud_eco,2026-12-26,85ab555,mud,eco,-0.04,-0.04,-0.16,0,0,not reported,scripts/run_table.py
closure_run_13b_mud_eco2,2026-12-26,85ab555,mud,eco2,-0.00,-0.00,-0.11,0,0,not reported,scripts/run_table.py
closure_run_13b_mud_eco3,2026-12-26,85ab555,mud,eco3,-0.01,-0.01,-0.15,0,0,not reported,scripts/run_table.py
closure_run_13b_mud_final,2026-12-26,85ab555,mud,final,-0.01,-0.01,-0.15,not reported,not reported,11817345,scripts/run_table.py
closure_run_14_mud_lane_place,2026-12-26,61428ed,mud_lane,place,0.28,0.00,-0.66,not run,not run,1316911,scripts/run_table.py
closure_run_14_mud_lane_cts,2026-12-26,61428ed,mud_lane,cts,0.32,0.00,0.05,not run,not run,1362850,scripts/run_table.py
closure_run_14_mud_lane_grt,2026-12-26,61428ed,mud_lane,grt,0.12,0.00,0.03,0,not run,1369472,scripts/run_table.py
closure_run_14_mud_lane_drt,2026-12-26,61428ed,mud_lane,drt,0.29,not reported,-0.01,not reported,0,1369538,scripts/run_table.py
closure_run_14_mud_lane_eco,2026-12-26,61428ed,mud_lane,eco,0.28,0.00,0.04,0,0,1370456,scripts/run_table.py
closure_run_14_mud_lane_final,2026-12-26,61428ed,mud_lane,final,0.28,0.00,0.04,not reported,not reported,1370456,scripts/run_table.py
closure_run_14_mud_place,2026-12-26,61428ed,mud,place,0.38,0.00,-0.40,not run,not run,11767294,scripts/run_table.py
closure_run_14_mud_cts,2026-12-26,61428ed,mud,cts,-0.00,-0.00,-1.19,not run,not run,11803793,scripts/run_table.py
closure_run_14_mud_grt,2026-12-26,61428ed,mud,grt,-0.02,-0.02,-0.17,0,not run,11817755,scripts/run_table.py
closure_run_14_mud_drt,2026-12-26,61428ed,mud,drt (1 antenna violation),-0.01,-0.01,-0.16,not reported,0,11817945,scripts/run_table.py
closure_run_14_mud_eco,2026-12-26,61428ed,mud,eco,-0.21,-0.21,-0.14,0,0,11818765,scripts/run_table.py
closure_run_14_mud_eco2,2026-12-26,61428ed,mud,eco2,0.04,0.00,-0.13,0,0,11819950,scripts/run_table.py
closure_run_14_mud_eco3,2026-12-26,61428ed,mud,eco3,-0.17,-0.48,-0.12,0,0,11820538,scripts/run_table.py
closure_run_14_mud_final,2026-12-26,61428ed,mud,final,-0.17,-0.48,-0.12,not reported,not reported,11820538,scripts/run_table.py
mud_lane_signoff_21,2026-12-26,61428ed,mud_lane,signoff (closure run 14; SIGNOFF PASS: 29 passed; record),0.284,0.00,0.040,0,0,1370456,
mud_top_signoff_19,2026-12-26,61428ed,mud,signoff (closure run 14; SIGNOFF FAIL: 28 passed; failed: clocks (clock pin slew 152.14 ps at u_axil_regs.request_first_reg/CLK against 150 ps at the typical corner); open: mutants 24 of 30; record),0.475,0.00,0.031,0,0,11820538,
mud_lane_release_2,2026-12-26,61428ed,mud_lane,signoff --release (closure run 14; SIGNOFF PASS: 30 passed),0.284,0.00,0.040,0,0,1370456,
mud_top_release_2,2026-12-26,61428ed,mud,signoff --release (closure run 14; SIGNOFF FAIL: 29 passed; failed: mutants 24 of 30 and clocks),0.475,0.00,0.031,0,0,11820538,
closure_run_14b_mud_eco3,2026-12-26,deb4e1b,mud,eco3,0.03,0.00,-0.14,0,0,11821057,scripts/run_table.py
closure_run_14b_mud_final,2026-12-26,deb4e1b,mud,final,0.03,0.00,-0.14,not reported,not reported,11821057,scripts/run_table.py
mud_top_signoff_20,2026-12-26,deb4e1b,mud,signoff (closure run 14b: closure run 14's build continued from the top's third ECO round; SIGNOFF FAIL: 29 passed; failed: record (excepted_endpoints 1170 against the clone's recorded 1168 of closure run 13b; closure run 14 recorded 1170); open: mutants 24 of 30; clocks passes),0.476,0.00,0.068,0,0,11821057,
closure_run_15_mud_lane_place,2026-12-26,8524be7,mud_lane,place,0.28,0.00,-0.66,not run,not run,1316911,scripts/run_table.py
closure_run_15_mud_lane_cts,2026-12-26,8524be7,mud_lane,cts,0.32,0.00,0.05,not run,not run,1362850,scripts/run_table.py
closure_run_15_mud_lane_grt,2026-12-26,8524be7,mud_lane,grt,0.12,0.00,0.03,0,not run,1369472,scripts/run_table.py
closure_run_15_mud_lane_drt,2026-12-26,8524be7,mud_lane,drt,0.29,not reported,-0.01,not reported,0,1369538,scripts/run_table.py
closure_run_15_mud_lane_eco,2026-12-26,8524be7,mud_lane,eco,0.28,0.00,0.04,0,0,1370456,scripts/run_table.py
closure_run_15_mud_lane_final,2026-12-26,8524be7,mud_lane,final,0.28,0.00,0.04,not reported,not reported,1370456,scripts/run_table.py
closure_run_15_mud_place,2026-12-26,8524be7,mud,place,0.38,0.00,-0.40,not run,not run,11767294,scripts/run_table.py
closure_run_15_mud_cts,2026-12-26,8524be7,mud,cts,-0.00,-0.00,-1.19,not run,not run,11803793,scripts/run_table.py
closure_run_15_mud_grt,2026-12-26,8524be7,mud,grt,-0.02,-0.02,-0.17,0,not run,11817755,scripts/run_table.py
closure_run_15_mud_drt,2026-12-26,8524be7,mud,drt (1 antenna violation),-0.01,-0.01,-0.16,not reported,0,11817945,scripts/run_table.py
closure_run_15_mud_eco,2026-12-26,8524be7,mud,eco,-0.21,-0.21,-0.14,0,0,11818765,scripts/run_table.py
closure_run_15_mud_eco2,2026-12-26,8524be7,mud,eco2,0.04,0.00,-0.13,0,0,11819950,scripts/run_table.py
closure_run_15_mud_eco3,2026-12-26,8524be7,mud,eco3,0.03,0.00,-0.14,0,0,11821057,scripts/run_table.py
closure_run_15_mud_final,2026-12-26,8524be7,mud,final,0.03,0.00,-0.14,not reported,not reported,11821057,scripts/run_table.py
mud_lane_signoff_22,2026-12-26,8524be7,mud_lane,signoff (closure run 15; SIGNOFF PASS: 29 passed; record),0.284,0.00,0.040,0,0,1370456,
mud_top_signoff_21,2026-12-26,8524be7,mud,signoff (closure run 15; SIGNOFF OPEN: 29 passed; open: mutants 24 of 30; record),0.476,0.00,0.068,0,0,11821057,
mud_lane_release_3,2026-12-26,8524be7,mud_lane,signoff --release (closure run 15; SIGNOFF PASS: 30 passed),0.284,0.00,0.040,0,0,1370456,
mud_top_release_3,2026-12-26,8524be7,mud,signoff --release (closure run 15; SIGNOFF FAIL: 30 passed; failed: mutants 24 of 30),0.476,0.00,0.068,0,0,11821057,
closure_run_15_mud_eco_logic,2026-12-26,3fffbbd,mud_eco,logic,-0.50,-1.19,-1.55,0,0,11816365,scripts/run_table.py
closure_run_15_mud_eco_timing,2026-12-26,c8c6577,mud_eco,timing,-1.07,-11.81,-0.13,0,0,11821718,scripts/run_table.py
closure_run_15_mud_eco_timing2,2026-12-26,cccd3b5,mud_eco,timing2,-0.14,-0.18,-0.20,0,0,11823357,scripts/run_table.py
closure_run_15_mud_eco_final,2026-12-26,971bbbf,mud_eco,final,-0.14,-0.18,-0.20,not reported,not reported,11823357,scripts/run_table.py
mud_eco_signoff_1,2026-12-26,5f40456,mud_eco,signoff (closure run 15's reset-crossing ECO on its build; SIGNOFF FAIL: 28 passed; failed: equiv (8 registers) rtl (188 registers) electrical (3 pins of slew); open: mutants 22 of 30; record),0.212,0.00,0.049,0,0,11823357,
closure_run_15_eco2_mud_eco_logic,2026-12-27,716fa0a,mud_eco,logic,-1.01,-14.44,0.08,0,0,11815244,scripts/run_table.py
closure_run_15_eco2_mud_eco_timing,2026-12-27,a97f902,mud_eco,timing,0.00,0.00,0.08,0,0,11815313,scripts/run_table.py
closure_run_15_eco2_mud_eco_timing2,2026-12-27,a97f902,mud_eco,timing2,0.03,0.00,0.08,0,0,11815316,scripts/run_table.py
closure_run_15_eco2_mud_eco_final,2026-12-27,a97f902,mud_eco,final,0.03,0.00,0.08,not reported,not reported,11815316,scripts/run_table.py
mud_eco_signoff_2,2026-12-27,716fa0a,mud_eco,signoff (closure run 15's reset-crossing ECO: second run on its build; SIGNOFF FAIL: 28 passed; failed: equiv rtl electrical on their pending rows alone (nothing under them fails any more); open: mutants 22 of 30; record),0.025,0.00,0.051,0,0,11815316,
mud_eco_signoff_3,2026-12-27,675476a,mud_eco,signoff (closure run 15's reset-crossing ECO: second run on its build; SIGNOFF OPEN: 31 passed; open: mutants 22 of 30; record),0.025,0.00,0.051,0,0,11815316,
