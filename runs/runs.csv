run,level,stage reached,settings,cells,flops,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,result
synth-1,subcarrier_eq,synth,MAIN_TAPS=3,73666,5577,9303.0,,,,,,first synthesis of the partition; SLVT 23.0%
sweep-1,subcarrier_eq,synth,MAIN_TAPS=2,62223,4893,7848.1,,,,,,SLVT 20.9%
sweep-1,subcarrier_eq,synth,MAIN_TAPS=3,73666,5577,9303.0,,,,,,SLVT 23.0%
sweep-1,subcarrier_eq,synth,MAIN_TAPS=4,86879,6324,10899.2,,,,,,SLVT 21.4%
pdn-1,subcarrier_eq,pdn,MAIN_TAPS=3; M5 and M6 at 2.7 um; 3 W/mm2,73666,,,,,,,,drop VDD 0.39% VSS 0.46% (an earlier solve without clocks read 68% and was discarded)
place-0,subcarrier_eq,global place (stopped),MAIN_TAPS=3; timing-driven placement,73666,5577,,,,,,,stopped after 15 min in the placer's timing-driven repair
place-1,subcarrier_eq,detail place,MAIN_TAPS=2; density 0.62; repair_timing,62227,4892,8757,-3.16,-5.69,-7.45,0.10,,before repair -148.8 ps over 467 endpoints; 254 new buffers left off the supply (found by floorplan_check)
place-2,subcarrier_eq,detail place,as place-1 with global_connect after repair,62227,4892,8757,-3.16,-5.69,-7.45,0.10,,floorplan_check 36 of 36; early sign-off PARTIAL
synth-top-1,aarhus_eq,synth,subcarrier_eq as a black box,28611,3659,3688.8,,,,,,SLVT 18.8%; netlist kept the partition's parameters and OpenSTA could not read it
drop-1,subcarrier_eq,pdn,MAIN_TAPS=2; 3 W/mm2; rough placement,62227,,,,,,,,drop VDD 0.27% VSS 0.25% (limit 0.6%)
place-top-1,aarhus_eq,detail place (stopped),partition model with its clock insertion,28611,3657,,-5348.96,-2472066,,,,model's clock tree delay of 5.4 ns from the partition's unbuffered clock; stopped
place-top-2,aarhus_eq,detail place,partition model with ideal clock; density 0.62; repair_timing,28611,3657,,-93.14,-1289.38,-12.01,0.10,,before repair -199.1 ps over 147 endpoints; 45 left
drop-top-1,aarhus_eq,pdn,M7 0.544 at 5.4; M8 and M9 1.6 at 25 um pairs; 3 W/mm2; 18 bumps a rail,,,,,,,,,drop VDD 7.00% VSS 6.19% (limit 1.8%); not met
drop-top-2,aarhus_eq,place,as drop-top-1 on the placed database,,,,,,,,,drop VDD 25.9% (24.6% fed at every M9 node); rails beside the partitions fed only along their length
ci-1,subcarrier_eq,detail place,flow-ci from an empty build folder; 8 threads,62227,4892,8757,-3.16,-5.69,-7.45,0.10,,531 s; floorplan_check 36 of 36; both bad cases rejected; early sign-off PARTIAL at both levels
place-top-3,aarhus_eq,detail place,rows 1.2 um from blocks; clock mux fixed at the spine; newer top RTL,,,,-43.74,-394.05,-12.05,0.10,,before repair -161.8 ps over 195 endpoints; 21 left; floorplan_check 78 of 78
drop-top-3,aarhus_eq,pdn,as drop-top-1 with rows 1.2 um from blocks,,,,,,,,,drop VDD 4.20% VSS 4.71% (limit 1.8%); not met
drop-top-3b,aarhus_eq,place,as drop-top-3 on the placed database,,,,,,,,,bumps VDD 6.22% VSS 7.94%; every M9 node a source VDD 3.87% (rows under the tap banks' halo) and 1.5% at the partitions
drop-top-4,aarhus_eq,pdn,M8 and M9 2.0 um pairs at 12.5 um; tap banks' straps 0.5 um off,,,,,,,,,drop VDD 2.93% VSS 2.95% (limit 1.8%); not met
drop-top-5,aarhus_eq,pdn,as drop-top-4 with M7 0.8 um,,,,,,,,,drop VDD 2.82% VSS 2.75%; M7 kept at 0.544 um for routing
ci-2,subcarrier_eq,detail place,CI from a clean clone at 845c45f; 8 threads,61666,4865,7791.1,-2.44,-6.03,-7.35,,,whole .ci/run 19 min 50 s; flow-ci 496 s; early sign-off PARTIAL at both levels with no failure
cts-1,subcarrier_eq,clock tree (failed),SS and FF; clock RC on M5; BUFx12 LVT; delay lines off the gated clock,61763,4865,,,,,,,CTS-0118: no layout for the dummy-load cell CKINVDCx10; the clock gate went on a macro tree of its own; 18 s
cts-2,subcarrier_eq,clock tree (stopped),as cts-1 with -dont_use_dummy_load; clock gate on the nearest leaf,62318,4865,,-461.72,-20368.19,-715.82,,,before repair; ICGx1 drove the delay lines' 100 fF of clock pins with a 1.7 ns slew (latency 1087 ps); stopped in setup repair
cts-3,subcarrier_eq,clock tree (failed),as cts-2 with a BUFx12 at each delay line,,4865,,,,,,,EST-0104 in insert_buffer ahead of any parasitics estimate
cts-4,subcarrier_eq,repair (database lost),as cts-3 with the buffers after the estimate; hold margin 10 ps,63577,4865,8920,1.29,0.00,9.29,,,delay lines 160 ps after the registers; 1263 hold buffers; script file changed during the run and it stopped before write_db; 154 s
cts-5,subcarrier_eq,clock tree,as cts-4 with the clock gate moved to the root net,62972,4865,8876,0.34,0.00,9.32,,,insertion SS 245 to 305 ps (mean 274) FF 130 to 172 ps; 657 hold buffers; hold SS 16.9 FF 9.3; 162 s
groute-1,subcarrier_eq,global route (failed),cts-5; M2 to M6 at the kit's flat 0.25,62972,4865,8876,,,,0,,usage M2 52.6% M3 52.3% M4 28.1% M5 19.9% M6 3.6%; stopped at the congestion map dump (GUI-0072) before timing
groute-2,subcarrier_eq,global route,cts-5; adjustments M2 0.45 M3 0.35 M4 0.25 M5 0.15 M6 0.15,62972,4865,8876,-36.97,-3560.86,-0.53,0,,usage M2 56.9% M3 54.9% M4 34.9% M5 25.5% M6 11.1%; 288 setup endpoints fail at SS; hold -0.53 at FF; 88 s
groute-3,subcarrier_eq,global route,as groute-2 with clock latency reports,62972,4865,8876,-36.97,-3560.86,-0.53,0,,same routes and slack as groute-2; clock arrival SS 259 to 328 ps FF 143 to 196 ps; 74 s
place-3,subcarrier_eq,detail place,as ci-2 with a port buffer on scan_en and repair_design run with the mode constants lifted,61854,4865,8732,-2.44,-5.92,-7.35,,,scan_en worst slew 148.3 ps at 4866 pins (54.9 ns before); 91 enable buffers; no slew or cap violations; test_mode 220 ps; floorplan_check 38 of 38; 108 s
cts-6,subcarrier_eq,clock tree,as cts-5 on place-3 with the clock estimated on M3,63077,4865,8907,-1.18,-1.18,8.59,,,before repair -34.2 ps; insertion SS 251 to 311 ps FF 140 to 190 ps; 700 hold buffers; hold SS 17.9 FF 8.6; 165 s
groute-4,subcarrier_eq,global route,cts-6; setup then hold repair on the global-route parasitics (hold margin 5 ps); incremental reroute,63080,4865,8908,0.06,0.00,7.58,0,,before repair -34.6 ps TNS -2302 over 212 endpoints (worst path skew 37 ps against 51 in groute-2); 74 resized; 3 buffers added and 4 removed; 4 hold buffers; 12 nets rerouted; hold SS 17.6 FF 7.6; no slew or cap violations; 113 s
ci-3,subcarrier_eq,detail place,flow-ci from an empty build folder (BUILD=build/flow/ci3) after place-3; 8 threads,61854,4865,8732,-2.44,-5.92,-7.35,,,569 s (a one-minute trial of the top's enable repair ran beside it on 4 threads); scan_en worst slew 148.3 ps; floorplan_check 38 of 38; both bad cases rejected; early sign-off PARTIAL at both levels
route-1,subcarrier_eq,detail route (stopped),groute-4 routed on M2 to M6; 8 threads,63080,4865,8908,,,,0,,stopped in the first pass on DRT-0255: no path to four pins of u_regressor_line.u_macro whose turned M4 pins stood 6 nm off the M5 tracks; the delay lines now sit on a 0.432 um grid
place-top-5,aarhus_eq,detail place,placed partition views (estimates); estimator sums on carry-save trees; chains threaded through the partitions with lockup latches and ending at a latch before scan_out; 4 threads,31151,3990,,-112.50,-699.15,-11.92,,,scan_out paths from the last latch (open while the clock is low) missed the 470 ps output budget in func; estimator worst -2.0 ps (-43.7 in place-top-3)
place-top-6,aarhus_eq,detail place,as place-top-5 with the chains passing the partitions first and ending on the top's own flops; 4 threads,31147,3990,,-6.33,-10.28,-11.92,,,worst u_channel2.u_sym to sym_data[111] -6.3 ps then the estimator -2.0 and -0.8 ps; 6 failing paths; 272 s
route-2,subcarrier_eq,detail route (stopped),place-4 to groute-5 with the delay lines on a 0.432 um grid; 8 threads,,4865,,,,,0,1980,stopped after six passes at 19057 5194 4324 2053 2000 1992 1980 markers: all on M4 at the turned delay lines' pin rows (end-of-line keep-out and spacing between pins 72 nm apart); the lines now stand upright
drop-top-6,aarhus_eq,floorplan drop,bump feeds on each rail's own M9 strap; M8 and M9 pairs 12.5 um apart; 3 W/mm2,,,,,,,,,VDD 3.13%; rings of drop around each bump; worst in the hub
drop-top-7,aarhus_eq,floorplan drop,as drop-top-6 with M8 and M9 pairs 8.333 um apart (six a bump pitch),,,,,,,,,VDD 2.20% VSS 2.24% against 1.8%
place-4,subcarrier_eq,detail place,delay lines upright at the south (R0 pins west and MY pins east) on M4 tracks; 8 threads,61864,4865,8740,-5.90,-17.47,-7.45,,,ideal clocks; 150 s
cts-7,subcarrier_eq,clock tree,as cts-6 on place-4,63209,4865,,0.97,0.00,9.21,,,before repair -52.6 ps; 813 hold buffers; mean arrival SS 285.8 ps FF 170.7 ps; hold SS 21.1 FF 9.2
groute-5,subcarrier_eq,global route,as groute-4 on cts-7,63217,4865,8926,-1.06,-3.74,5.08,0,,before repair -49.1 ps; 10 hold buffers; hold SS 18.8 FF 5.1
route-3,subcarrier_eq,detail route,groute-5 on M2 to M6; 8 threads,63217,4865,8926,,,,0,0,markers by pass 17029 3188 2425 100 11 7 7 0; 38 min (46 min with the tree and global route); peak 20.0 GB; no antenna rules in the kit
signoff-part-1,subcarrier_eq,sign-off,route-3 with fill; signoff run -j 6; 16 min,63217,4865,8388,-25.33,-444,-18.16,0,0,SIGNOFF FAIL on stale pending rows alone besides slack (67 setup endpoints; hold at scan_in[0]) and slew (14 pins to 334 ps against 320); DRC 0; routing 0; LVS and equivalence pass; power 47.15 mW at virus (macros 6.07 mW estimated); IR 0.353% (2.47 mV) against 0.6%; utilization 55.9%
eco-1,subcarrier_eq,ECO (stopped),repair on the extracted route-3 (setup 25 and hold 5 ps margins); incremental global route; 176 nets destroyed and routed again; 6 threads,,,,5.23,,5.19,,,repair met on the extraction but the detailed router rerouted every net: 98914 then 165277 markers in its first pass; stopped after 13 min; the margins moved to global route instead
cts-top-4,aarhus_eq,clock tree (stopped),final partition views; partitions as macro sinks of the tree builder; 8 threads,,,,-610.66,,-982.84,,,partition pins balanced instead of their registers: u_sc3 registers at 1302 ps against a register mean of 653 ps; hold repair ran out of buffers (RSZ-0060)
cts-top-5,aarhus_eq,clock tree,partitions hung on the register tree at the mean less their 209 ps insertion; 8 threads,,,,-22.34,-546.93,-263.74,,,register latency 541 to 900 ps: clock port 113 ps behind a BUFx2 over 140 um and the AO22x1 mux 103 ps; leaf wires of 150 um where branch points fell over partitions
cts-top-7,aarhus_eq,clock tree,port buffer and AO22x2 root mux; obstruction-aware tree; partitions on chains of their own from the mux; 8 threads,,,,,,,,,register mean 647 ps at the hang and 673 ps after repair; partition pins 476 to 550 ps against 438 ps
ci-4,subcarrier_eq,detail place,clean clone of 3994c92 with the lock folder beside it and an empty HOME; .ci/run on 6 threads; coverage added to the sign-off steps,,,,,,,,,7 passed and 0 failed in 22 min 26 s (docs 1 s; units 16 8 174 s; sign-off partition 128 s and top 467 s; flow 552 s); four other runs shared the machine
cts-top-11,aarhus_eq,clock tree,as cts-top-7 with each chain starting beside the mux and a BUFx16f as the mux's one load; 8 threads,,,,-16.04,-161.65,9.31,,,register mean 551 ps SS 348 ps FF (673 before); partition pins 395 to 419 ps against 438 ps; before repair -57.3 ps
groute-6,subcarrier_eq,global route,cts-7; slew repair first; setup and hold margins 25 ps,67396,4865,9234,21.08,0.00,23.86,0,,before repair -49.1 ps; 4135 hold buffers; 58% utilization
route-4,subcarrier_eq,detail route,groute-6 on M2 to M6; 7 threads beside the top's runs,67396,4865,9234,,,,0,0,markers by pass 17334 3130 2231 55 1 1 0; 41 min 47 s; peak 20.0 GB
signoff-part-2,subcarrier_eq,sign-off,route-4 with fill; signoff run -j 6 --record; 17 min,67396,4865,8696,-3.51,-3.51,-3.28,0,0,SIGNOFF OPEN: 25 checks pass; setup -3.5 ps at one SS endpoint; hold -3.3 ps at FF in shift on 8 scan_en pins; one pin 0.9 ps over the slew limit; 6 scan_out ports without a buffer; power 48.26 mW (delay lines 6.07 mW estimated); IR 0.354% (2.48 mV); utilization 57.9%
cts-top-12,aarhus_eq,clock tree,as cts-top-11 on the routed partition's views (route-4); hold margin 10 ps; 8 threads,36000,,71822,-16.04,,,,,register mean 551 ps SS 348 ps FF; partition pins 345 to 420 ps against 437 ps; setup -16.0 ps TNS -161.5 ps; hold +9.4 ps
groute-top-12,aarhus_eq,global route,cts-top-12; slew repair; setup margin 25 ps; no hold repair at the top,36124,,71862,-138.88,-642.72,-159.58,0,,before repair -209.7 ps; worst u_channel2.u_sym to sym_data (long leg along the spine) and the slice-3 samples to u_channel3; M7 carries 0.5% of its tracks
route-top-12,aarhus_eq,detail route,groute-top-12 on M2 to M7; 8 threads beside the partition's sign-off and CI,36124,,71862,,,,0,0,markers by pass 8736 1048 592 21 5 5 0; 27 min 21 s; peak 16.5 GB; 280893 um of wire and 344944 vias
cts-top-1,aarhus_eq,clock tree (failed),placed partition views (estimates); tap banks and the AXI clock gate taken off the clock; 4 threads,,,,,,,,,the gate was hung on a leaf behind itself (a loop) and the script stopped on a domain error; leaves behind a gate are now skipped
cts-top-2,aarhus_eq,clock tree (failed),as cts-top-1 with the loop fixed,,,,-9614.94,,,,,with the gate off the clock the tree builder balanced the gated tree against a missing latency and inserted 556 delay buffers (13 ns); hold repair ran out of buffers (RSZ-0060); the gate now stays connected
cts-top-3,aarhus_eq,clock tree (failed),as cts-top-2 with the AXI gate connected,,,,,,,,,partition pins at 10.6 ns: the placed partition's clock pin carries its whole unbuffered clock net; trial only ahead of the routed views
cts-top-6,aarhus_eq,clock tree (stopped),as cts-top-5 with the port buffer and the AO22x2 mux and an obstruction-aware tree,,,,,,,,,register mean 647 ps (841 ps before); partitions hung on a level-1 tree net reached their pins at 484 to 623 ps against 437 ps through long wires
cts-top-8,aarhus_eq,global route (stopped),as cts-top-7 with the placement fixed for the wider mux; chains start one stage from the mux,,,,,,,,,on global-route wires the mux carried 45 fF (216 ps and 365 ps of slew) and the register tree's latency grew by that; hold -263 ps after the tree
cts-top-9,aarhus_eq,global route (stopped),as cts-top-8 with each chain starting beside the mux,,,,-292.08,,,,,the mux still carried 41 fF (208 ps): the tree's root buffer stands at the centre of the registers; a BUFx16f is now the mux's one load
groute-top-11,aarhus_eq,global route (stopped),cts-top-11; slew repair; setup and hold margins 25 ps,,,,-190.63,-11659.8,-159.47,0,,before repair -292.1 ps (u_channel2.u_sym to sym_data[118]) and -132.7 ps (smp_word[238] to u_channel3.u_smp); hold repair of 4236 endpoints at -159 ps had not ended after 25 min and was stopped
signoff-top-1,aarhus_eq,sign-off,route-top-12 with fill; partition views of route-4; signoff run -j 8 --record; 35 min,36124,,,-28.07,-746.1,-92.01,0,0,stale pending rows aside: open slack (hold -40.9 SS -92.0 FF; shift -90.9) electrical (31 slew pins to 903 ps; 17 AXI inputs unbuffered) clocks (port skew 187 ps; one clock pin 120 ps at TT) ir (2.24% VDD 2.30% VSS) equiv (threaded scan_in) rtl (83 registers; merged in synthesis) structure (response bit 0 and ignored AXI inputs); fail sdc (scan ports' func budgets unlisted); DRC 0 judged markers; power 218.0 mW (macros 197.1 mW)
flat-sta-1,aarhus_eq,flat timing,route-4 four times and route-top-12 with their SPEFs; 2 sessions at a time; 5 min 34 s,,,,-29.3,-806.6,-109.2,,,func SS hold -72.8 ps; shift hold -85.6 ps SS -109.2 ps FF; every loaded net annotated
gates-part-1,subcarrier_eq,gate checks,final netlist of route-4; Icarus,,4865,,,,,,,scan shift passes all 8 chains (190 s); four-state reset run passes (84 s)
ci-5,subcarrier_eq,detail place,clean clone of aadc97e with the lock folder beside it and an empty HOME; .ci/run as committed (8 threads),,,,,,,,,7 passed and 0 failed in 19 min 54 s (units 15 8 180 s; sign-off partition 98 s and top 402 s; flow 490 s)
drop-top-8,aarhus_eq,floorplan drop,as drop-top-7 with pairs 3 um wide,,,,,,,,,stopped: M8 and M9 are at most 2 um wide (PDN-0107)
drop-top-9,aarhus_eq,floorplan drop,eight M8 and M9 pairs a bump pitch (6.25 um) with 1 um inside a pair; pairs from the core's edge; M7 at 5.4 um,,,,,,,,,VDD 1.66% VSS 1.83% against 1.8%; the same pairs from the first bump row gave VDD 1.83% VSS 1.90%; six pairs from the core's edge VDD 1.97% VSS 2.22%
drop-top-10,aarhus_eq,floorplan drop,as drop-top-9 with M7 pairs every 2.7 um,,,,,,,,,VDD 1.32% VSS 1.61% against 1.8%; worst VSS in the hub
cts-top-13,aarhus_eq,cts,chains shortened while over 20 ps late; scan_en free with the ports' maximum delay,,,,-2414.9,,,,,stopped: the partitions' views asked for their enable tree within one cycle (-2.4 ns at u_sc2/scan_en); shortening u_sc3's chain gained nothing (wire-bound)
groute-top-14,aarhus_eq,groute,partition chains trimmed to the registers' mean less the insertion; scan_en free for hold; clock routed on M4 to M7; hold repair at global route; previous grid,,,,-119.6,-309.8,20.8,0,,three symbol outputs -119.6 to -34.5 ps and the estimator's accumulators to -23.4 ps on global-route wires; 3794 hold buffers; one output net at 511 ps of slew after setup repair; pins 344 to 403 ps against 339 ps
cts-top-15,aarhus_eq,cts,as groute-top-14 with the 441 port registers behind a buffer of their own,,,,-416.3,,-784.2,,,stopped: the tree builder's latency balancing put 40 delay buffers ahead of the AXI clock gate (its pin at 1082 ps) and spread core_clk over 335 ps; legalization failed after 5596 hold buffers; not kept
synth-top-17,aarhus_eq,synth,flow/yosys/synth_top.tcl: registers kept apart after the unpacked arrays are mapped,31816,4648,,,,,,,656 more flops than synth-top with merging (3992); signoff rtl on this synthesized netlist passes all items (a probe configuration in build/; not a sign-off run)
groute-top-18,aarhus_eq,groute (stopped),clean clone; synth-top-17's netlist with every register kept (4648 flops); views of the clean partition; 8 threads,,4648,,,,,,,stopped: legalization after 645 hold buffers failed on two sample registers of u_channel0 in a full channel (DPL-0036); the top goes back to the merged netlist (3992 flops)
route-top-16,aarhus_eq,gds,trial of the top's new flow on route-4's views (TOP_ONLY=1): scan_en free for hold; partition chains trimmed; clock on M4 to M7; hold repair at global route; eight M8/M9 pairs a bump pitch and M7 every 2.7 um; 6 threads,,,,-63.3,-336.4,13.6,0,0,global route: three symbol outputs -63.3 to -54.4 ps and the estimator's accumulators to -28.8 ps; 3794 hold buffers at the tree and 89 at global route; detailed route clean in 32 min 37 s
route-5,subcarrier_eq,gds,clean clone of c482cdc (make signoff); scan_en free for hold repair; scan_out port buffers; tie cells by load; slew 20 and setup 35 ps margins at global route; 8 threads; 64 min to GDS and views,67599,4865,8710.6,35.1,0,23.9,0,0,global route +35.1 ps setup and +23.9 ps hold (808 hold buffers at the tree, 4162 at global route); detailed route clean in 34 min; finish later given one SLVT swap (slew_swap.tcl) at a0c31f9
signoff-part-3,subcarrier_eq,sign-off,route-5 with its SLVT swap; clean clone at a0c31f9; signoff run -j 4 --record; 20 min,67599,4865,8710.6,2.65,0,2.47,0,0,SIGNOFF PASS: 27 checks pass; setup +2.7 ps SS func (+2,996 ps shift); hold +2.5 ps FF; IR 0.360% (2.52 mV); power 48.27 mW (delay lines 6.07 mW estimated); utilization 57.9%; clock latency 263 ps and skew 35 ps
ci-6,subcarrier_eq,detail place,clean clone of 9084c4f with the lock folder beside it and an empty HOME; .ci/run as committed (8 threads),,,,,,,,,7 passed and 0 failed in 20 min 26 s
route-top-19,aarhus_eq,gds,make signoff in the clean clone at af22eb9 (merged netlist; route-5's views); partition chains trimmed (pins 342 to 399 ps against 333 ps); scan_en free for hold; clock on M4 to M7; eight M8/M9 pairs a bump pitch and M7 every 2.7 um; 8 threads; 68 min to GDS,,,72211,-75.3,-199.3,21.8,0,0,global route -75.3 ps (symbol outputs) and +21.8 ps hold; 3786 hold buffers at the tree and 938 at global route; detailed route clean in 26 min 17 s; 91 drivers swapped to SLVT at finish (two of them tree buffers)
gates-top-1,aarhus_eq,gate checks,final netlist of route-top-19 with route-5 inside; Icarus; beside signoff-top-2,,23450,,,,,,,scan shift passes all 8 chains through the four partitions and 32 lockup latches (2436 s); four-state reset run passes, 9 control outputs known (302 s)
flat-sta-2,aarhus_eq,flat timing,route-5 four times and route-top-19 with their SPEFs; make signoff in the clean clone; 13 min 19 s,,,,-35.0,-164.1,-28.7,,,func FF hold -28.7 ps; shift hold -101.1 ps SS -85.0 ps FF; every loaded net annotated
targets-2,aarhus_eq,targets,make signoff in the clean clone (route-5 and route-top-19; signoff-part-3 and signoff-top-2 reports),,,,,,,,,28 passed and 0 failed: SLVT 20.0% partition 17.4% top 19.7% chip; utilization 54.35% placed 57.51% final; channels 4.0 to 11.97 um; bumps on the 50 um grid; IR at 1.25 times 2.07% VDD 2.31% VSS; loop 10 cycles
signoff-top-2,aarhus_eq,sign-off,route-top-19 with fill and 91 SLVT swaps; route-5 views; make signoff in the clean clone (af22eb9 flow; pending of a0c31f9); -j 8; 40 min,40839,3992,5201.7,-15.36,,-81.06,0,0,SIGNOFF FAIL on stale pending rows (ir sdc structure) and the cell area record; open slack (setup -15.4 SS; hold -24.9 FF; output hold -81.1 shift) electrical (8 pins to 383 ps) clocks (port skew 137 ps; clock slew 98.9 ps TT) equiv (32 threaded scan_in pins) rtl (merged registers and threaded scan_in); DRC LVS routing grid IR (1.35% VDD 1.49% VSS) power (218.8 mW; macros 197.1 mW) gatesim bench coverage mutants pass
make-signoff-1,both,make signoff,clean clone of c482cdc with the lock folder beside it; pulled to 57c95b5 before its top stages; 8 threads,,,,,,,,,flow_partition pass (3830 s); flow_top failed at global route (groute-top-18); the partition's finish stage then gained the SLVT swap (a0c31f9) and was rebuilt in the same clone
make-signoff-2,both,make signoff,the same clone at af22eb9 (pending list of a0c31f9); 8 threads,,,,,,,,,flow_partition up to date; flow_top pass (4052 s); checks of both levels pass; flat timing and targets pass; signoff steps failed on stale pending rows (the partition's run was stopped and repeated as signoff-part-3); 6 of 8 steps pass
signoff-top-3,aarhus_eq,sign-off,route-top-19 as signoff-top-2; pending list of 691fa11; signoff run -j 6 --record; 55 min,40839,3992,5201.7,-15.36,,-81.06,0,0,SIGNOFF OPEN: 24 checks pass (DRC LVS routing grid IR power gatesim crossings sdc structure bench coverage mutants); open slack clocks electrical equiv rtl as in signoff-top-2; figures recorded in runs/signoff.csv
try-rtl-1,aarhus_eq,sign-off (rtl only),route-top-12 as in signoff-top-1 with the merged registers listed under [[retimed]] (configuration not kept); -j 2,,,,,,,,,rtl still open: 74 registers' next states differ in the random runs and 231 macro inputs; the [[retimed]] entry was taken out again
flat-sta-3,both,flat timing,final netlists and SPEFs of route-5 and route-top-19 (clean clone); flat-sta now fails on negative slack; 14 min,,,,-35.0,-164.1,-101.1,,,FAIL as it should: func SS setup -35.0 ps; func FF hold -28.7 ps; shift hold -101.1 ps SS and -85.0 ps FF; 0 unannotated drivers; 4 of 4 sessions failed
flat-sta-case-1,aarhus_eq,own check case,top SPEF without one net and three damaged session folders (tests/cases/flat_sta_bad.py); 3.5 min,,,,,,,,,each bad input failed as expected: 1 unannotated driver; missing summary; missing reports; unparsed summary
gate-cases-1,subcarrier_eq,own check cases,four-state-case scan-shift-case scan-shift-enable-case on the clean partition netlist,,,,,,,,,all three failed as expected: X on 4 outputs; chain 0 broken with 235 flops on no chain; scan_out[0] X at cycle 608
four-state-part-1,subcarrier_eq,own check,four_state.py with the handshake outputs judged; clean partition netlist; 88 s,,,,,,,,,PASS: pbus_rvalid high in 221 cycles and sym_out_valid in 200
four-state-quiet-1,subcarrier_eq,own check case,sym_out_valid tied low (tests/cases/four_state_quiet.py),,,,,,,,,FAIL as it should (never high); the earlier script passed it
four-state-axi-1,aarhus_eq,own check case,s_axi_awready tied low at the top,,,,,,,,,FAIL as it should (write of CTRL not accepted); 315 s
targets-bad-1,both,own check case,a loop-length log with MISMATCH and an IR report whose database is missing,,,,,,,,,both FAIL as they should; the earlier targets.py passed both
floorplan-missing-1,subcarrier_eq,own check case,a delay line removed and one plain flop (tests/cases/floorplan_missing.py),,,,,,,,,FAIL as it should: 5 items (missing macro; non-scan flop; scan_en misses u_line_clock_gate); the earlier check failed 2
handoff-1,both,hand-off views,views of the clean clone's final databases (route-5 and route-top-19); 2 + 2.5 min,,,,,,,,,views build and read back: LEF and Liberty in OpenROAD; netlist SPEF and SDC in OpenSTA (every net annotated); GDS in KLayout; handoff-check-case failed all seven bad inputs
cts-top-20,aarhus_eq,cts,place.odb of route-top-19; port registers in 22 groups on a 50 um grid with chains of their own; chains to the gate and the partitions; trees only on the tap nets,,,,-18.70,,-265.02,,,groups within 15 ps of the mean at SS after four rounds; u_sc3's chain wire-bound (62.5 ps late with one stage; 34 ps with two); hold at FF read -265 ps on paths into axi_clk because the generated clock's latency mixes the corners; not kept
cts-top-21,aarhus_eq,cts,as cts-top-20 with a second buffer ahead of the hub's tree,,,,-17.27,,-266.27,,,every chain within 17 ps of the mean at SS (u_sc3 +4.6 ps); mean 579 ps SS and 364 ps FF; port registers within 16.8 ps (SS) and 18.0 ps (FF) of the mean on placement estimates; the gate's registers 98 ps late in a single-corner session (measured through the mixed axi_clk latency)
bist-final-1,aarhus_eq,gate BIST simulation,final netlists of route-top-19 with route-5 in u_sc0..u_sc3; Verilator 5.046 two-state zero-delay from a random start (seed 1); 2 build jobs; 12 min 32 s,,,,,,,,,bist: BIST_RESULT 0x000 then 0x3fe as the bench expects and BENCH PASS (878 symbol words); bist_fault: 0x2a8 naming the four planted regressor lines and BENCH PASS; build 635 s; runs 85 s and 18 s
bist-final-case-1,aarhus_eq,gate BIST simulation (bad input),route-top-19 with u_mbist.result[3] D tied to 0 (tests/cases/bist_bad.py); bist case only; 11 min 55 s,,,,,,,,,check failed as it should (exit 1): read 2 gave 0x3f6 against 0x3fe at bit 3 u_sc0.u_regressor_line.u_macro; build 654 s; run 51 s
eco-part-1,subcarrier_eq,eco (stopped),route-5 (clean clone); repair on extracted wires with both corners loaded; incremental global route and detailed route of the 9 changed nets among the old wires,,,,2.7,,10.3,,,1 slew 1 setup and 1 hold endpoint below margin; 4 cells changed; the detailed router took up every net and broke the connectivity of 10571 nets among the old wires and crashed; not kept
cts-top-22,aarhus_eq,global route (stopped),as cts-top-21 with the gate's registers compared on late latencies; groups of under four registers merged; synchronizer stages kept together,,,,-423.12,,-250.49,,,port registers within 17.4 ps (SS) and 16.9 ps (FF) of the mean and the gate's registers at the mean on placement estimates; but the tree over the rest reached the lanes' registers beside u_sc2 at 768 ps against a 574 ps mean; stopped in hold repair
cts-top-23,aarhus_eq,cts (stopped),every register outside the hub grouped on the 50 um grid (34 groups); the hub's own tree,,,,-41.02,,,,,registers' mean fell to 452 ps at SS; u_sc3's chain 126 ps and the south edge's far end 45 to 50 ps late at their fewest stages
cts-top-24,aarhus_eq,cts (stopped),as cts-top-23 with buffers added ahead of the hub's tree while a chain is late,,,,0.00,,7.42,,,ten buffers ahead of the hub moved the mean only from 452 to 480 ps because the chains follow the mean; u_sc3 still 104.6 ps and u_sc2 76.3 ps late; the target is now raised explicitly
synth-top-20,aarhus_eq,synth,the kit's latch instantiated for the lockups; every lane register kept,30907,4370,3999.3,,,,,,378 more flops than the merged netlist (3992); 1 min 35 s
place-top-20,aarhus_eq,place,synth-top-20 with the old channel widths; 4 threads,,,,-52.6,,,,,passed; WNS on the lockup latch to smp_word[0]'s scan input, so the top's first latch moves beside the first flop; every lane's registers sit at its own partition (spread 142 to 306 um)
place-top-21,aarhus_eq,place,as place-top-20 with channels sized from their cells at 60%,,,,-37.2,,,,,passed
synth-top-22,aarhus_eq,synth,final RTL (1af8432): behavioural lockup latches mapped to DLLx1_ASAP7_75t_R; eq_pipeline registers kept,31475,4370,4049.7,,,,,,32 lockup latches; 1 min 29 s; byte-identical on a rerun
place-top-22,aarhus_eq,place,synth-top-22; south channel 4.44 um and north 8.44 um (die 417.488 x 282.032 um),,,,-35.8,-110,12.9,,,passed; check_log clean; WNS on u_channel2.u_sym to sym_data[89]; 6 min
try-equiv-1,aarhus_eq,sign-off (equiv rtl structure),place-top-22 with synth-top-22 as files.synth (trial configuration outside the repository); -j 3; 2.5 min,,,,,,,,,equiv 6/6 and rtl 6/6 pass with nothing unproved; structure passes with the 32 latches listed; on the placed database only
scan-shift-top-22,aarhus_eq,own check,checks/scan_shift.py on a netlist written from place-top-22 with the clean partition netlist; 47 min,,,,,,,,,PASS: 8 chains of 2982 flops (chain 7: 2954) with 4 latches each through u_sc3 u_sc0 u_sc1 u_sc2
cts-top-25,aarhus_eq,cts (stopped),as cts-top-24 with an explicit target latency raised by the latest chain and the hub delayed to it; old netlist,,,,-117.09,,-157.32,,,target 574.6 ps at SS and every chain within 15.3 ps of it; but each added hub buffer replaced the one before, so the hub stayed 93 ps early (482.9 ps); fixed and not kept
cts-top-26,aarhus_eq,cts,place-top-22 (final RTL); chains trimmed to an explicit target with the hub's tree delayed to it; 7 threads,,,,-3.70,,7.48,,,target 576.4 ps at SS after two passes; registers' mean 568.5 ps; hub 566.0 ps behind 5 delay buffers; every chain within 13.1 ps; port registers within 21.4 ps (SS) and 13.5 ps (FF) of the mean on placement estimates; before repair setup -65.9 ps and hold -84.5 ps
eco-part-2,subcarrier_eq,eco,route-5 (clean clone); slow-corner session (design setup and hold repair on extracted wires) then fast-corner session (hold); every signal wire routed again after the fast session added cells; 4 threads; reroute 65 min,,,,,,17.9,,,slow session changed 2 cells; fast session added 6 hold buffers; flow figures after the reroute: FF setup 176.1 ps and FF hold 17.9 ps; the database was lost with the machine before its sign-off
groute-top-26,aarhus_eq,global route,cts-top-26; 7 threads,,,,-4.39,,,0,,setup -4.39 ps at SS after repair; detailed route was running when the machine stopped and the database was lost
cases-bist-fault-1,aarhus_eq,case generation,python3 tests/gen_cases.py --only bist_fault; 3.7 s,,,,,,,,,bist_fault regenerated with BIST_RESULT 0x081 (bank P and u_sc2's regressor line); only the four bist_fault files changed
function-top-1,aarhus_eq,sign-off (lock design bench),RTL with the two-fault bist_fault case on 1d06897; signoff run -j 2; 52 s,,,,,,,,,SIGNOFF PARTIAL: lock 2/2 design 14/14 bench 16/16 pass; bist_fault plants bank P and u_sc2's regressor line and reads 0x081; bench_cycles 4985
function-part-1,subcarrier_eq,sign-off (lock design bench),RTL with the two-fault bist_fault case on 1d06897; signoff run -j 2; 54 s,,,,,,,,,SIGNOFF PARTIAL: lock 2/2 design 14/14 bench 15/15 pass; tested through the top as u_sc0 to u_sc3
bist-fault-case-1,aarhus_eq,RTL BIST simulation (bad inputs),bench under bist_final's monitor from RTL in Verilator 5.046 with the control unit test's kit-cell stand-ins; logs through bist_final.judge; build 42 s; runs 0.2 to 0.4 s,,,,,,,,,case's list 0x081 passes; u_sc2 line only 0x080; bank P only 0x001; third fault 0x085; all four regressor lines 0x2a8; bank P with u_sc1's line 0x021: bench and judge fail each as they should
bist-final-plan-1,aarhus_eq,own check (planning step),checks/bist_final.py with no netlist; 0.3 s,,,,,,,,,printed bist 0x000 0x3fe and bist_fault 0x081 with the two-entry list; stopped with exit 2 on the missing netlist
control-unit-1,aarhus_eq,unit test,tests/unit/control/run.sh in a copy of the working tree with the list-matching models; 5 min 17 s,,,,,,,,,CONTROL UNIT PASS: single-suffix fault cases 0x001 0x002 0x004 0x020 0x080 0x100 as before; unexpected fault fails as it should
ci-7,subcarrier_eq,detail place,clean clone of 7c71fad with the lock folder beside it and an empty HOME; .ci/run as committed (8 threads) at low priority beside the release run's partition flow,,,,,,,,,7 passed and 0 failed in 41 min (flow step 19.5 min)
estimator-unit-1,aarhus_eq,unit test,python3 tests/unit/estimator/run.py --jobs 2 (seed 1; Verilator 5.046); 16 s,,,,,,,,,PASS: 54600 cycles (49254 valid tau; 12082 saturated) equal to model/estimator.py in every cycle; ends with 20000 samples of the study's sweep tone across 180 degrees
estimator-unit-bad-1,aarhus_eq,unit test (bad input),as estimator-unit-1 with --perturb (arctangent constant 9 plus 1); 5 s,,,,,,,,,FAIL as it should (exit 1): 1422 cycles differ
estimator-unit-mutant-1,aarhus_eq,unit test,as estimator-unit-1 with --rtl holding eq_est_lowpass.sv with bit 18 of accumulator_re's reset value set; 17 s,,,,,,,,,PASS: 54600 cycles equal; the surviving mutant changes no output of the test
partition-unit-1,subcarrier_eq,unit test,python3 tests/unit/partition/run_partition_test.py --threads 2 (MAIN_TAPS 3); 28 s,,,,,,,,,PARTITION UNIT TEST PASS: 8 scenarios; loop 10 cycles
partition-unit-2,subcarrier_eq,unit test,as partition-unit-1 with --main-taps 2; 27 s,,,,,,,,,PASS: 8 scenarios incl. line_clock_stops (1486 cycles; 785 symbols)
partition-unit-mutant-1,subcarrier_eq,unit test,as partition-unit-2 with --rtl holding subcarrier_eq.sv with line_clock_enable = 1'b1 || bist_enable; 27 s,,,,,,,,,PASS: 8 scenarios
partition-unit-mutant-2,subcarrier_eq,unit test,as partition-unit-2 with --rtl holding sc_bist_collar.sv with the regressor collar's macro_read at 1 in BIST; 27 s,,,,,,,,,PASS: 8 scenarios
partition-unit-bad-1,subcarrier_eq,unit test (bad input),as partition-unit-2 with --rtl holding subcarrier_eq.sv with IDLE_LIMIT 40; 28 s,,,,,,,,,FAIL as it should (exit 1): 18 mismatches in dd_qam16_align63_gaps and line_clock_stops
unit-tool-check-1,aarhus_eq,unit test (bad inputs),estimator and partition unit tests with no verilator on PATH and with an --rtl folder holding none of their files; tests/unit/mutants/run.py with no sby/yosys/yices on PATH,,,,,,,,,each FAIL as it should (exit 1) with the cause named
estimator-study-1,aarhus_eq,model study,python3 model/estimator_study.py --jobs 2 (K1 7 K2 10); 37 s,,,,,,,,,FAIL (exit 1) on the sweep only: 2.30 LSB max (rms 0.63) against 2 LSB; static cases 1.69 to 1.94 LSB; none saturated
estimator-causes-1,aarhus_eq,model study,python3 model/estimator_study.py --jobs 2 --causes (37 replays); 133 s,,,,,,,,,sweep max 0.60 float unquantized; 1.11 10-bit tone; 1.17 phasor table; 1.68 mixer floor; 1.85 low-pass floor; 2.30 model; 1.91 mixer rounded (static 2.15); no limit (exit 0)
estimator-settings-1,aarhus_eq,model study,model/estimator_study.py --jobs 2 with --k1/--k2 7/9 7/11 6/10 6/9; 41+35+38+40 s,,,,,,,,,all FAIL: sweep 2.26 2.96 2.74 2.52 LSB with 1 2 4 3 static cases over 2 LSB
blind-study-1,subcarrier_eq,model study,python3 model/blind_study.py --workers 2 (MAIN_TAPS 2; 16 settings); 180 s,,,,,,,,,128 partition runs; stimulus equals both runs' case rows; first row symbols equal the cases 8 of 8; at 4096 QPSK subcarrier 1 (-33.2 dB) and 16-QAM subcarrier 2 (-4.9 dB) missed; all separate from ACQ_LEN 6144
blind-study-bad-1,subcarrier_eq,model study (bad input),model/blind_study.py --workers 2 --rows 1 --model-constant LEVEL_TARGET=127; 13 s,,,,,,,,,FAIL as it should (exit 1): symbols of 5 of 8 subcarriers equal the cases
blind-study-bad-2,subcarrier_eq,model study (bad input),copy of model/ gen_cases and cases with bit 0 of blind_qpsk.row.hex data row 100 flipped; --rows 1; 3 s,,,,,,,,,FAIL as it should (exit 1): stimulus differs at row 100
mutants-part-1,subcarrier_eq,sign-off (mutants),signoff run signoff/subcarrier_eq.toml --only mutants -j 2; 342 s,,,,,,,,,PASS: all 30 of 30 (2 proved equivalent); control 19 of 20; survivor 96 line clock enable (subcarrier_eq.sv:137)
mutants-top-1,aarhus_eq,sign-off (mutants),signoff run signoff/aarhus_eq.toml --only mutants -j 2; 1014 s,,,,,,,,,PASS: all 29 of 30 (3 equivalent); control 18 of 20 (1 equivalent); survivors 12 (eq_est_lowpass.sv:46) 92 (sc_bist_collar.sv:37) 102 (eq_transfer_engine.sv:333); 12 runs pass without a mutant
mutants-proof-1,aarhus_eq,formal,python3 tests/unit/mutants/run.py --jobs 2; 488 s,,,,,,,,,PASS: line_clock and estimator_start by k-induction and transfer_returns by PDR; covers reached at steps 14/133 31 35/68
mutants-proof-wrong-1,aarhus_eq,formal (bad inputs),tests/unit/mutants/run.py --jobs 2 --wrong; 374 s,,,,,,,,,4 counterexamples as required: IDLE_LIMIT 40 step 46; BIST clear removed step 15; filter never seeded step 7; tap window not held step 40
floorplan-check-1,subcarrier_eq,own check,make check on a copy of the release run's placed partition (a88bdb9); 2 threads; 8 s,,,,,,,,,passed: 40 of 40; 8 chains (609 flops; chain 7: 602) hold all 4865 scan flops; same lines as the committed check
check-case-2,subcarrier_eq,own check case,make check-case on the same copy; 2 threads; 11 s,,,,,,,,,FAIL as it should: 5 items; the three expected lines found; same lines as the committed check
place-top-23,aarhus_eq,place,TOP_VIEWS=placed on the release run's placed partition abstract; 2 threads; 11 min,31475,4370,4049.7,-35.76,-109.22,12.94,,,passed; check_log clean; 8 chains of 546 own flops each after the last lockup latch; trial database for the floorplan check only
floorplan-check-top-1,aarhus_eq,own check,make check-top on place-top-23; 2 threads; 9 s,,,,,,,,,passed: 83 of 83; every chain through u_sc3 u_sc0 u_sc1 u_sc2 with 4 latches and 546 own flops; all 32 lockup latches; the previous check failed all 8 chains and the chain count on it
floorplan-check-top-case-1,aarhus_eq,own check case,make check-top-case on place-top-23 (tests/cases/floorplan_top_bad.py); 2 threads; 14 s,,,,,,,,,FAIL as it should: 7 items; chain 1 stops after its second latch; chain 3 passes u_sc1 before u_sc0; chain 5 with 3 latches; the walk before the order rule passed chains 3 and 5
signoff-part-4,subcarrier_eq,sign-off,release run make-signoff-3: make signoff in a clean clone at a88bdb9 (pulled to b8a6399 for the bench); partition flow 3 h 8 min on 10 threads; signoff run -j 4 beside the top's flow,,,,,,,,,two items fail: routing (one Corner_Spacing marker on M3 between _003498_ and net260 at 24.435 84.411 um that the router's last pass did not report) and gatesim bist_fault on both netlists (BIST_RESULT 0x001: the flattened netlist names the delay line u_u_regressor_line so the fault list missed it); every other check passes
gatesim-fault-1,subcarrier_eq,gate simulation,signoff-part-4's flattened final netlist rebuilt in Verilator with the models that match each path component by its end; bist_fault seed 1; build 3 min 14 s on 4 jobs,,,,,,,,,BENCH PASS: faults planted on u_tap_banks.u_bank_p.u_macro and u_sc2.u_u_regressor_line.u_macro
function-top-2,aarhus_eq,sign-off (lock design bench),RTL with the component-wise fault match; signoff run -j 3; 49 s,,,,,,,,,SIGNOFF PARTIAL: lock 2/2 design 14/14 bench 16/16 pass
route-6,subcarrier_eq,gds,release run make-signoff-3 (clean clone at a88bdb9; 10 threads): place -5.9 ps; cts 0.90 ps; global route 35.06 ps setup and 23.86 ps hold after 58 slew buffers and hold repair of 4189 endpoints; detailed route 1 h 5 min to 0 violations; repair eco-part-3; no SLVT swap at finish; flow 3 h 8 min,61666,4865,9249,,,,0,0,same cells and timing as eco-part-2: the flow repeats exactly at a fixed thread count
eco-part-3,subcarrier_eq,eco,route-6's routed database; slow-corner session then fast-corner session; every signal wire routed again after the fast session added cells; 10 threads; 55 min,,,,2.7,,17.9,,0,slow session: before setup 2.7 ps and hold 35.2 ps; 1 setup swap and 1 slew cell; fast session: before setup 169.2 ps and hold 10.3 ps; 6 hold buffers on 5 endpoints; after: FF setup 176.1 ps and hold 17.9 ps (flow figures)
place-top-24,aarhus_eq,place,release run make-signoff-3 on route-6's views; 10 threads,31475,4370,,-35.76,-109.99,12.94,,,passed; scan swap 4368 flops with 2 synchronizer first stages off the chains
cts-top-27,aarhus_eq,cts,place-top-24; cts_top.tcl as in cts-top-26; 10 threads,,,,0.00,,7.58,,,partition insertion 206.8 ps at SS; 24 groups; target 568.5 ps after three passes; registers' mean 564.8 ps SS and 351.5 ps FF; hub 565.5 ps behind 5 buffers; every chain within 18.0 ps of the target (port_8_0 -18.0 ps; axi_gate -16.1 ps); before repair setup -57.24 ps
groute-top-27,aarhus_eq,global route,cts-top-27; 10 threads; 37 min,,,72245,0.00,0.00,21.68,0,,before repair -35.64 ps; 71 slew buffers; 1684 cells resized (1374 VT); 4091 hold buffers on 4270 endpoints; 16.2% of tracks used; 329455 um
signoff-part-5,subcarrier_eq,sign-off,route-6 (release run make-signoff-3) with the fault models of 8442fbb and the pending list of 5abc406; signoff run -j 4 beside the top's flow; 41 min,67606,4865,8711.1,12.9,,15.5,,0,SIGNOFF OPEN: 28 passed; open routing (one Corner_Spacing marker on M3); setup +12.9 ps SS; hold +15.5 ps FF; drop 0.306% VDD 0.359% VSS; 48.31 mW
route-top-27,aarhus_eq,detail route,groute-top-27; M2 to M7; 10 threads beside the partition's sign-off and a CI rehearsal; 52 min 44 s,,,,,,,0,0,markers by pass 8429 1102 564 ... 19 0; 268128 um of wire and 357365 vias; peak 19.0 GB
eco-top-1,aarhus_eq,eco,route-top-27 (release run make-signoff-3); slow-corner session then fast-corner session; 10 threads; the fast session's new route ran in the next session (make resumed in the same build folder at 72f594f; its inputs unchanged); 1 h 5 min,,,,99.7,,-8.2,,0,slow session: before setup 6.1 ps and hold -15.3 ps at SS on extracted wires; 16 slew buffers in 17 nets; 1 VT swap took setup to 11.4 ps; 16 hold buffers on 14 endpoints; fast session: before setup 98.8 ps and hold -9.4 ps at FF; 109 hold buffers on 93 endpoints (+12.1 ps before the route); after the new route setup 99.7 ps and hold -8.2 ps at FF (20 inputs of u_sc3 from scan_in and channel 3 stages); finish swapped 1 driver to SLVT
make-signoff-3,both,make signoff (running at hand-in),clean clone of a88bdb9 with the lock folder beside it; pulled to b8a6399 and then 5abc406 (bench fault models and pending list) before the partition's sign-off; 10 threads,,,,,,,,,flow_partition pass (11266 s: route-6 and eco-part-3); partition sign-off signoff-part-4 then signoff-part-5 (OPEN on one routing marker); checks_partition pass (scan shift and four-state, 310 s); top through route-top-27 and eco-top-1, routing again after the repair at hand-in
ci-8,subcarrier_eq,detail place,clean clone of 1e2cee9 with the lock folder beside it and an empty HOME; .ci/run as committed (8 threads) at low priority beside the release run's top route; later commits change only documents and run records,,,,,,,,,7 passed and 0 failed in 34 min (flow step 14.4 min)
signoff-top-4,aarhus_eq,sign-off (logic and timing only),route-top-27 with eco-top-1 and its finish (release run); signoff run --only logic,timing -j 4; 10 min 20 s,,,,18.0,,-41.3,,,SIGNOFF FAIL on stale pending rows: equiv rtl and clocks pass (port skew and clock slew met); crossings structure size corners parasitics sdc constrained pass; slack open: hold func FF -15.0 ps (scan_in[6] to u_sc3; 45 endpoints); shift hold -41.3 ps SS (s_axi_awvalid to u_axi_slave.state[2]) -33.2 ps TT -30.4 ps FF (s_axi_wdata[28]); setup met in every mode and corner (+18.0 ps); electrical: 5 pins over 320 ps at SS (u_scan_lockup_sc0.q[3] D 381 ps; _51578_/A 341 ps)
drc-repair-try-1,subcarrier_eq,finish (trial),route-6's eco.odb; drt::check_drc over the partition on the router's own gcell grid in four strips then reroute of every marker's nets; 8 threads,,,,,,,,,stopped: the check found 828 markers on 300 nets (763 on one net each; most on gcell edges) where sign-off keeps one; a check of the whole partition at once took 28.7 GB; replaced by a named list
eco2-top-1,aarhus_eq,eco2 (trial),eco-top-1's database; four single-corner sessions with incremental global routes and a detailed route of the changed nets only; 8 threads,,,,,,,,,stopped at a fifth of the first detailed-route pass with 350330 violations (721 nets without wires after 6 slew cells and resizes and 397 hold buffers)
eco2-top-2,aarhus_eq,eco2 (trial),as eco2-top-1 with a full global route before the detailed route of the changed nets; 8 threads,,,,,,,,,stopped at a fifth of the first pass with 350465 violations; the detailed router does not route only the changed nets of this top among its other wires
reroute-part-1,subcarrier_eq,finish,route-6's eco.odb; finish.tcl with reroute.tcl on the two nets that flow/reroute/subcarrier_eq.txt lists; 6 threads beside eco2-top-1 and eco2-top-2; 56 min,,,,,,,,0,detailed route of the two nets among the others' wires ended with 0 violations (15 after the first pass); views rebuilt: LEF unchanged; Liberty within 2.0 ps of route-6's (scan_out[1] at SS; pbus_addr[3] at FF)
routing-part-1,subcarrier_eq,sign-off (routing only),reroute-part-1's final database; signoff run --only routing -j 4; 10 min,,,,,,,,0,routing passes 6 of 6 items (the seventh failed only on the stale pending row); no marker; wire 408340 um
signoff-part-6,subcarrier_eq,sign-off,reroute-part-1's final database and views (release build folder of make-signoff-3 at 7a61bac); signoff run -j 4 --record beside the top's route and a CI rehearsal; 52 min,67606,4865,8711.1,11.1,,15.1,,0,SIGNOFF PASS: 28 passed; setup +11.1 ps at SS and hold +15.1 ps at FF in both modes; TT setup +142.3 ps and hold +28.0 ps; drop 0.306% VDD and 0.359% VSS; power 48.31 mW (6.07 mW macros; estimate); clock latency 262.9 ps at SS; skew 32.0 ps; port skew 16.3 ps; clock slew 17.0 ps; wire 408344 um; 713054 vias; util 57.95%; gatesim 24 of 24 including bist_fault on the final netlist; figures recorded in runs/signoff.csv
eco2-top-3,aarhus_eq,eco2,eco-top-1's database (release build folder at 659001d); four single-corner sessions (func SS with slew; shift SS; shift FF; func FF) with 25 ps of hold margin and a new route of the level; 8 threads beside the partition's finish and sign-off; 1 h 13 min,,,,94.6,,20.8,,0,func SS before setup 18.0 ps and hold 26.3 ps: 4 slew buffers and 2 resized cells; shift SS before hold -27.6 ps: 108 hold buffers on 53 endpoints; shift FF before hold -20.3 ps: 1439 hold buffers on 1055 endpoints; func FF before setup 99.4 ps and hold 3.8 ps: 109 hold buffers on 100 endpoints; new route to 0 violations; after it setup 94.6 ps and hold 20.8 ps at FF in func
final-top-1,aarhus_eq,gds,eco2-top-3 with reroute-part-1's GDS; the finish and GDS commands of make's recipe run by hand (make would rebuild the top from its clock tree stage: the partition's views changed by up to 2.0 ps after its reroute); 10 threads; 7 min,,,,,,,,,slew_swap: 1 driver to SLVT; final.odb final.v final.spef final.gds written
signoff-top-5,aarhus_eq,sign-off (slack electrical clocks equiv rtl),final-top-1; signoff run --only -j 6; 9 min,,,,-35.0,,15.5,,,equiv rtl clocks and electrical pass (the electrical row stale); slack: only setup func SS fails, -35.0 ps on 4 scan_in paths into u_sc3 (94 ps in all); every hold passes (worst +15.5 ps shift FF; +20.9 ps func SS; +20.9 ps func FF); port skew 30.9 ps SS 22.1 ps TT 17.9 ps FF; clock slew 48.8 ps TT; worst slew 302.8 ps
flat-sta-4,both,flat timing,final netlists and SPEFs of reroute-part-1 (four times) and final-top-1; make -f checks/targets.mk flat-sta; 20 min,,,,-60.3,-358.6,3.7,,,FAIL on func SS setup: -60.3 ps on scan paths (scan_in into u_sc3 and lockup latches of u_sc2 into u_sc2) in func; func FF pass (setup 108.8 hold 7.3); shift SS pass (setup 1349.2 hold 3.7); shift FF pass (setup 2610.8 hold 7.3); 0 unannotated nets
bist-final-2,aarhus_eq,gate BIST simulation,final netlists of final-top-1 with reroute-part-1's in u_sc0..u_sc3; Verilator 5.046; 18 min 23 s,,,,,,,,,PASS: bist and bist_fault (delay line of u_sc2 and tap bank P) on the final netlists
whatif-top-1,aarhus_eq,timing what-if,final-top-1 with signoff-top-5's parasitics and SDC in OpenSTA; replace_cell of the first three hold buffers of each scan_in chain to SLVT; func SS and shift FF; 5 min,,,,,,,,,before: func SS setup -35.0 -21.2 -16.2 -21.9 ps on scan_in[0] [1] [3] [4] with 5 to 8 BUFx2 hold buffers a chain; shift FF hold +64.7 to +82.1 ps on the same pins; after the swaps: setup -2.0 ps on scan_in[0] and at least +11.1 ps elsewhere; shift FF hold +56.2 to +73.5 ps
ci-9,subcarrier_eq,detail place,clean clone of 7a61bac with the lock folder beside it and an empty HOME; .ci/run as committed (8 threads) at low priority beside eco2-top-3 and signoff-part-6,,,,,,,,,7 passed and 0 failed in 44 min (flow step 15.3 min)
