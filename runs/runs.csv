run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
synth-1,c9e5eee,synthesis,-194,,,,,34860,32587,estimate; tracker pick path from the sweep position through three arrival compares
place-1,df5767e,placement,-18.8,-24.7,-8.5,0,,41141,58735,core_clk in func; queue free-slot search; core scan chains of 826 registers at 32 entries
place-2,0efcc8e,placement,76.6,0,-8.5,0,,39074,58738,all clocks met in both modes at SS with 5% OCV; hold before the tree
signoff-1,b5b3751,signoff,12.5,0,-3.9,0,0,46532,58714,whole sign-off of the routed layout; fails ir (4.76%), shift hold at FF, one slew each in electrical and clocks, record
signoff-2,381c600,signoff,5.4,0,8.9,0,0,46627,58714,static drop 0.94%; shift hold met; 24 scan enables of one scan_en leaf over the slew limit
signoff-3,2633a71,signoff,-11.0,-11.0,7.9,0,0,48530,58714,scan_en leaves of 16 pass the slew limit; cfg_phase path 11 ps short
signoff-4,e625781,signoff,5.4,0,9.1,0,0,46548,58714,cfg_phase pin beside the AXI4-Lite group; one clock pin 71.3 ps at TT
signoff-5,38e6862,signoff,5.5,0,5.3,0,0,46154,58714,every sign-off check passes; clock trees for 45 ps; plan's cfg_clk balance 142.9 ps open
signoff-6,d6c7930,signoff,5.5,0,5.3,0,0,46154,58714,clean checkout; SIGNOFF PASS; plan's cfg_clk balance 142.9 ps open
signoff-7,6f36cc9,signoff,3.0,0,6.9,0,0,46670,58714,SIGNOFF PASS; divider a fifth of the way; cfg_clk insertion 384.9 ps; plan's balance 96.5 ps at SS open
signoff-8,93732e7,signoff,3.0,0,6.9,0,0,46670,58714,clean checkout; SIGNOFF PASS; plan's cfg_clk balance 96.5 ps at SS open
route-1,6f36cc9,final,-20.7,,11.0,0,0,,58714,trial: divider a tenth of the way; Gray bus misses its bound; cfg_clk against core_clk 110.4 ps; not taken
size-1,07a34a0,synthesis,,,,,,35457,32680,two syntheses at 24 and 48 entries (35457 and 39031 cells); 149 cells an entry; PENDING_ENTRIES 29 by the size rule
signoff-9,6d9b348,final,-36.2,-41.4,,0,0,49242,59180,first layout at 29 entries; scan_in[7] and cfg_phase into the divider miss setup at SS; only slack and electrical run
r10,3c38b6b,final,,,,0,0,50041,59180,cfg_phase registered at its pin; core_clk insertion 351.5 ps over its limit (own clock report)
r12,3c38b6b,final,,,,0,0,49503,59180,copied clock gates and wider trunk wires; core_clk insertion 330.5 ps; plan's balance 90.3 ps
signoff-10,3c38b6b,final,0,0,,0,0,49503,59180,build r12; scan_en leaf inputs over the slew limit; slack passes; only slack clocks electrical run
r14,3c38b6b,final,,,,0,0,49834,59180,divider on SDFHx4; plan's balance 62.9 ps; one lane input 5.0 ps of setup margin
r15,3c38b6b,final,,,,0,0,48161,59180,trial: lane inputs split with the falling-edge branch held; lane hold misses by 23.3 ps; not taken
r16,5980c34,final,,,,0,0,48298,59180,lane inputs split at the pin; worst lane margin 74.1 ps; plan's balance 100.2 ps
signoff-11,5980c34,signoff,6.9,0,8.4,0,0,48298,59180,build r17; every check but the views passes except electrical (test enable slew 324 ps)
r18,5ea22e3,final,6.8,0,7.8,0,0,48310,59180,test enable nets split by load count; slack clocks electrical pass; plan's balance 105.0 ps
signoff-12,54bce24,signoff,6.8,0,7.8,0,0,48310,59180,clean checkout; SIGNOFF PASS; read-back within 0.001 ps; plan's cfg_clk balance 105.0 ps at SS open
release-1,54bce24,release,6.8,0,7.8,0,0,48310,59180,clean checkout; signoff --release: SIGNOFF PASS; project's cfg_clk balance open
r20,f06c9c4,final,11.0,0,9.5,0,0,48649,59180,cfg_clk corner; plan's balance 57.0 ps; electrical fails on one scan_en net (320.6 ps)
r23,f06c9c4,final,2.7,0,9.5,0,0,48061,59180,scan_en trunk nets split; balance 50.3 ps; read pointer Gray bus 2.7 ps after shift hold buffers
r24,f06c9c4,final,0.9,0,-8.7,0,0,48171,59180,trial on f06c9c4: shift aim of fwd_clk at the lanes' core_clk mean; write pointer Gray bus misses shift hold at FF
r25,f06c9c4,final,5.5,0,9.0,0,0,48098,59180,trial on f06c9c4: shift aim 25 ps after the lanes' mean
r26,cfb2a4c,final,7.2,0,9.4,0,0,48108,59180,shift aim 37 ps after the lanes' mean; balance 49.8 ps SS and 38.3 ps FF
signoff-13,ce1c76a,signoff,7.2,0,9.4,0,0,48108,59180,clean checkout; SIGNOFF PASS; make signoff exits 0; read-back within 0.001 ps; plan's cfg_clk balance 49.8 ps at SS
release-2,ce1c76a,release,7.2,0,9.4,0,0,48108,59180,clean checkout; signoff --release: SIGNOFF PASS 29; mutants 30 of 30
eco1-1,f771966,eco,-246.3,,,0,,,,ECO builds e1 to e9; stage report; patch from value and structure with one substitution
signoff-14,d1df1c3,signoff,7.1,0,9.7,0,0,51357,59180,clean checkout; SIGNOFF PASS for release 1.1 (28) and release 1.2 (29); make signoff exits 0; read-back within 1 ps
release-3,d1df1c3,release,7.1,0,9.7,0,0,51357,59180,clean checkout; signoff --release of release 1.2: SIGNOFF PASS 30; every mutant caught
eco2-1,f4a9af6,eco,,,,,,,,enable paths and macro clock pins of release 1.2 with trial gates; read enable +31 ps at an ICGx5; no fallback register
eco2-2,c0b09a3,eco,,,,0,0,,,patch names: eco1_ prefix taken by release 1.2's cells; enables from the macros' own pins
eco2-3,c0b09a3,eco,2.0,,7.9,0,0,,,ICGx5 macro pins 12 to 22 ps late at SS; ICGx8DC at every leaf
eco2-4,f7aca77,eco,,,,0,0,,,ICGx8DC on bank 5's trunk: core_clk insertion 352.2 ps; ICGx5 there: 349.7 ps and bank 5 +29.6 ps
eco2-5,ef278f6,eco,,,,0,0,,,leaf kept on the trunk: insertion 346.8 ps; bank 5 +28.0 ps the one pin over 10 ps
eco2-6,5beaa27,eco,0.9,0,7.9,0,0,51401,,repair: 121 hold buffers dropped; setup with 15 ps in hand; 58 cells added; 433 nets rerouted against 400
signoff-15,19e15e8,signoff,7.2,0,9.0,0,0,51401,59180,clean checkout; SIGNOFF PASS 1.1 (28) and 1.2 (29); eco2 checks fail at bank 5's clock arrival; eco2 sign-off OPEN at 86ef647 (goals nets_rerouted 433 of 400); 55.0 mW
release-4,86ef647,release,7.2,0,9.0,0,0,51401,59180,clean checkout; signoff --release of release 1.3: SIGNOFF FAIL on the open goal nets_rerouted; 29 passed
eco2-7,f1c0a62,eco,7.1,0,6.8,0,0,51372,59180,correlation: router's extraction 19 ps and joint gate inputs 11 ps of the 30 ps gap; bank 5 branch delay to 277.6 ps; repair on the sign-off's parasitics; 12 setup buffers; first build moved 5 cells (repair held firm in the second, 89853a5)
signoff-16,00b5831,signoff,7.1,0,6.8,0,0,51372,59180,clean checkout; SIGNOFF PASS 1.1 (28) 1.2 (29) 1.3.1 (29); every own check passes; core_clk skew over every sink 69.2 ps; 29 cells added 218 nets rerouted; 55.0 mW
release-5,00b5831,release,7.1,0,6.8,0,0,51372,59180,clean checkout; signoff --release of release 1.3.1: SIGNOFF PASS, 30 passed
cts-3,234d141,cts,-6.5,-6.5,10.2,,,50613,59758,macro gates joined to the register tree; clock report on estimated wires fails core_clk insertion 359.7 ps at SS (skew 46.6); global routes read 327.8 ps; catch case passes the report, record
fold-1,fb5c34b,synthesis,-161.0,,,,,37441,33037,both ECOs folded into rtl/ and tb/; equal file for file to release 1.3.1's build copies; function checks pass (bench 17/17 coverage mutants); release 1.1 pick order fault caught; synthesis equal to release 1.3.1's twice-patched synthesis
place-3,d008869,placement,38.3,0,9.1,,,43216,59758,core_clk in func at SS; was -139.3 (267 failing) with queue enable logic pinned at lane 3's region edge; wide buffer trees passed over and port buffers in their pin's region; 15 macro gates ICGx8DC fixed beside their pins
cts-4,82d33f3,cts,-219.7,,9.3,,,51196,59758,clock report on a global route: core_clk every sink 304.4 to 339.5 ps skew 35.1 (SS) and 175.5 to 206.1 ps skew 30.6 (FF); macro pins 310.9 to 339.5 ps at SS with grid bank 2's 2.2 ps after the latest register; least macro gate enable +93.7 ps; WNS from up_tready behind eight shift hold buffers; builder-branch catch not caught; trunk catch caught
freeze-1,82d33f3,route,45.7,0,10.7,,289,52070,59758,RTL freeze with no change after the fold; outline 277.56 x 223.02 um die by the rule; trial route: 289 detailed route violations left over grid banks 2 and 8
signoff-17,c902f74,signoff,-0.9,-0.9,8.7,0,0,52532,59758,fresh clone before release 2.0's routing step; SIGNOFF FAIL on slack (up_tready to up_tlast -0.88 ps), rebuilt (views of release 1.3.1), goals (locked die area; pending row without its item) and record; every own check passes; core_clk every sink 300.0 to 335.0 ps skew 35.0 (SS); 55.4 mW; 31 minutes
equiv-1,ac74345,synthesis,,,,,,37441,33037,tracker sweep index assertion in every bench run; the fault that visits lanes 29 to 31 fails 12 of 12 runs on it and passes 17 of 17 without it; without the unknowns key the netlist job's one differing point is u_section_tracker.pick_valid; with that read guarded in RTL and netlist the job proves equivalence without the key (39 s)
cts-5,43ef571,cts,1.1,,-25.6,,,,36137,both modes in one repair session; first hold pass stops at a lane FIFO Gray bus and leaves 212 ends; shift hold -25.6 ps at FF
cts-6,43ef571,cts,0.5,,3.5,,,,36170,second hold pass on the placed buffers; shift hold +3.5 ps at FF; 5779 + 558 hold buffers; lane rising-edge branches take eight buffers where four mend
route-4,43ef571,route,29.6,,9.2,0,350,,,both modes in the global route repair; one detailed routing call ends after four rounds with 350 violations at the bottom ends of grid banks 2 and 8's pin channels (134% at 82.1 2.3 um; 15.5% of the die over 100%)
route-5,43ef571,route,,,,0,363,,,the one call with a time limit still ends after four rounds with 363 violations
route-6,43ef571,route,32.0,0,5.6,0,0,,,a second detailed routing call goes on to 0 violations in 62 s
signoff-18,d4a2b58,signoff,2.2,0,2.4,0,0,54064,59758,whole make signoff of the one-session repair; SIGNOFF FAIL on electrical (slew 333 ps at hold23745/A before grid bank 3's wd_in[85]) rebuilt and record; slack passes (func SS +2.2 ps on lane 3's write Gray bus; shift FF hold +2.4 ps); up_tready paths +59.2 ps; 8311 hold buffers; 55.6 mW; IR 0.46%; 27 minutes
route-7,d4a2b58,route,,,,0,0,,,scratch build with M6 straps at 10.8 um: global route 128% at 82.1 5.7 um and 11.3% of the die over 100%; first detailed routing call ends at 0 in 38 s; sign-off grid and IR pass at 0.60% VDD and 0.57% VSS
cts-7,2eb5804,cts,4.3,,-4.4,,,,,hold at the slow corner alone first (814 buffers) then both corners (3448 + 69); lane1_data[8]'s rising-edge branch four buffers; fwd_clk setup +113.0 ps at SS after the tree stage
signoff-19,2eb5804,signoff,1.2,0,4.0,0,0,52199,59758,whole make signoff of the hold sessions by corner and the M6 straps at 10.8 um; one detailed routing call clean; SIGNOFF FAIL only on rebuilt and record; 6086 hold buffers; lane setup 40.3 ps at SS (lane1_data[10]); func SS +1.2 ps on a write Gray bus; 55.2 mW; IR 0.61%; 27 minutes
trim-1,db728ba,eco,5.2,0,5.1,0,0,,,routed stage takes 132 hold buffers off 68 lane rising-edge branches (fwd_clk setup +39.9 to +99.0 ps at SS) and puts 21 Gray bus hold buffers on LVT (worst bound +1.0 to +5.2 ps at SS); router's extraction
extract-1,d4a2b58,signoff,,,,,,,,own clock checks on the sign-off extractor's parasitics: on signoff-18's layout core_clk skew over every sink 33.7 ps against 32.0 ps on the router's at SS; register clock-pin slew 40.8 ps against 36.9 ps (sign-off 40.75 ps); four catch cases still fail
signoff-20,30befd9,signoff,5.3,0,4.0,0,0,52067,59758,clean checkout; SIGNOFF FAIL on rebuilt only (doc/scan_chains.rst still release 1.3.1's); func SS +5.3 ps from up_tready with 47.8 ps of shift hold at FF; --record wrote release 2.0's figures; 28 minutes
signoff-21,17aee10,signoff,5.3,0,4.0,0,0,52067,59758,clean checkout; SIGNOFF PASS 30 of 30 with every own check; the fallback while one-register hold chains were taken back; 28 minutes
trim-2,1bd2d6e,eco,31.5,0,5.1,0,0,,,routed stage also takes back hold buffers serving one register where its setup at SS is under 30 ps: 150 off 82 chains; core_clk setup at SS +8.3 to +31.5 ps (router's extraction)
signoff-22,9ea1c5a,signoff,7.3,0,4.0,0,0,52049,59758,clean checkout of release 2.0; SIGNOFF PASS 30 of 30 and every own check; func SS +7.3 ps (Gray bus) and +31.3 ps from up_tready; shift FF hold +4.0 ps; lane capture 99.4 / 115.8 ps at SS; core_clk 333.7 ps skew 56.8 ps at SS; 55.1 mW; drop 0.61%; 28 minutes 32 s
release-6,4ec93b5,signoff,7.3,0,4.0,0,0,52049,59758,release bars on the clean checkout of signoff-22 at commit 4ec93b5: SIGNOFF PASS 31 of 31 with lock rebuilt goals faults and record; 20 minutes 31 s
shift-1,f2ff9ee,signoff,,,4.0,,,52049,,release 2.0's layout (commit 9ea1c5a): router's timer times 29417 shift ends with the kit's sequential Liberty and with the copies (slacks equal to 0.1 ps); open timer on the kit's files 8072; scan_en tree 359.5 to 875.7 ps at SS
shift-2,aba29ae,eco,10.5,0,7.2,0,0,52145,,constraints read before the wires put the shift reference 12 ps late (build 1: axil_wdata[10] -2.0 ps shift hold at FF); read again on the wires and a 10 ps early start of the cfg inputs (build 2: lane window 76.9 ps at SS); lane hold buffers to LVT (build 3: 109.8 ps); sign-off timing
signoff-23,efa06cd,signoff,10.5,0,7.2,0,0,52145,59758,clean checkout of release 2.0.1; SIGNOFF PASS 30 of 30 and every own check; func SS +10.5 ps (Gray bus); shift FF hold +7.2 ps; func FF hold +9.6 ps; lane capture 109.8 / 116.7 ps at SS; core_clk 334.6 ps skew 55.6 ps at SS; 55.1 mW; drop 0.61%; shift ends equal at 29417; 30 minutes 10 s
release-7,91f7496,signoff,10.5,0,7.2,0,0,52145,59758,release bars on the clean checkout of signoff-23 at commit 91f7496: SIGNOFF PASS 31 of 31 with lock rebuilt goals faults and record; 14 minutes 59 s
hold-1,f5b5249,signoff,10.5,0,7.2,0,0,52145,,release 2.0.1's layout (build of signoff-23) counted by class: 5900 hold buffers of 484.96 um2 with 2889 in series; 2745 on scan hops between clock leaves; 1435 on input ports; 750 on macro pins; placement estimate global route and router's extraction read hold up to 5.1 4.4 and 3.0 ps above sign-off at the 99th percentile
hold-2,d7716e8,eco,6.1,0,5.5,0,0,48086,,builds 1 to 17 from release 2.0.1's placement: hold cells allowed to hold repair alone (3466 at the tree stage against 4413); chains stitched again by clock leaf (2643); no padding (811 but hold +0.4 ps and slew over at HB1 test enable buffers); other buffers held; Gray buses on buffers with LVT launch registers kept; lanes centred; build 17 1883 hold cells of 134.27 um2
signoff-24,dc75342,signoff,8.5,0,6.0,0,0,,59758,clean checkout of build 15: equivalence failed on 34 registers and the gate-level bench on 12 of 24 runs; the restitching had moved a repair inverter that also fed logic; stopped before the read-back; nothing recorded
signoff-25,a1086dd,signoff,6.0,0,5.2,0,0,48046,59758,clean checkout of build 16: SIGNOFF PASS 30 of 30 and read-back within 1 ps; own clock report failed with the core_clk port registers 30.9 ps from their mean at SS (core reset synchronizer's first stage); 29 minutes 19 s
signoff-26,f9b437a,signoff,6.1,0,5.5,0,0,48086,59758,clean checkout of release 2.1; SIGNOFF PASS 30 of 30 and every own check; 1883 hold cells of 134.27 um2 (5900 of 484.96); cell area 8533.0 um2 (8874.8); func SS setup +6.1 ps; shift FF hold +5.5 ps; func FF hold +11.7 ps; lane capture 103.3 / 104.7 ps at SS; core_clk 328.6 ps skew 50.5 ps at SS; port registers 19.7 ps; 54.9 mW; drop 0.60%; 27 minutes 52 s
release-8,bb804ee,signoff,6.1,0,5.5,0,0,48086,59758,release bars on the clean checkout of signoff-26 at commit bb804ee: SIGNOFF PASS 31 of 31 with lock rebuilt goals faults and record; 17 minutes 54 s
model-1,d2ae537,views,,,,,,,,"timing models at the AXI4-Lite pins and sym_strobe: release 2.1 models (router parasitics) fail 124 of 214 figures by up to 14.8 ps against the hand-off; release 2.2 models on the hand-off parasitics within 1.7 ps except axil_awaddr[11] 9.2 ps pessimistic at FF hold (AO32x1 with two inputs on one net); check allows 3 ps above and 10 ps below"
faults-1,5ff32e8,bench,,,,,,,,"bench cases of the three faults of release 2.1 and of the review of their mends: queue_reuse with arrival_window, cfg_reset with strobe_timing, fwd_stop and registers fail on the release 2.1 RTL and pass on release 2.2; the arrival hold is unreached (2^28 arrivals)"
signoff-27,5ff32e8,signoff,9.0,0,8.0,0,0,51604,59758,"clean checkout of release 2.2; SIGNOFF PASS 30 of 30, every own check, read-back within 1 ps and model check; func SS setup +9.0 ps; func FF hold +8.8 ps; shift SS hold +22.4 ps; 1528 hold cells of 110.09 um2; cell area 9122.8 um2 (8533.0); 51604 routed cells; lane capture 97.9 / 101.3 ps at SS; core_clk 307.6 ps skew 41.7 ps at SS; 55.2 mW; drop 0.57%; mutant survivor 26 in the arrival marks; 64 minutes 23 s"
release-9,33f0a24,signoff,9.0,0,8.0,0,0,51604,59758,"release bars on the clean checkout of signoff-27 at commit 33f0a24: SIGNOFF PASS 31 of 31 with lock rebuilt goals faults and record; 40 minutes 26 s; CI 15 of 15 from a fresh clone of 8498338 in 19 minutes 11 s"
uncertainty-1,2799502,views,,,,,,,,"hold uncertainty 10 ps on the 72 late capture registers, which had a pin setup uncertainty alone and so no hold uncertainty; make signoff stopped after the hand-off; every view but the three functional constraint files byte-equal to release 2.2; late registers hold -10.0 ps, worst 313.3 ps at FF (late_marker), setup unchanged"
signoff-28,e6372d3,signoff,9.0,0,8.0,0,0,51604,59758,"clean checkout of release 2.2.1; SIGNOFF PASS 30 of 30, every own check, read-back within 1 ps and model check; the 16 recorded figures equal signoff-27; 41 minutes 37 s"
release-10,a0d6427,signoff,9.0,0,8.0,0,0,51604,59758,"release bars on the clean checkout of signoff-28 at commit a0d6427: SIGNOFF PASS 31 of 31 with lock rebuilt goals faults and record; 24 minutes 4 s; CI 15 of 15 from a fresh clone of a0d6427 in 11 minutes 47 s"
