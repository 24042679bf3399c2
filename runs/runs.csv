run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,cells,slvt_pct,note
S1,2026-12-20,pre-aeb6087,impairment_slice,synthesis,,,,,,,,25653,,first synthesis of the full RTL at STAGE_DEPTH 8
S1,2026-12-20,pre-aeb6087,release_scheduler,synthesis,,,,,,,,25818,,first synthesis
S1,2026-12-20,pre-aeb6087,impairment_engine,synthesis,,,,,,,,23713,,own logic; partitions as black boxes
P1,2026-12-20,944026d,impairment_slice,detailed placement,-151.5,-6209,not timed,not routed,not run,,53.5,,5.13,slew and load repair only
P1,2026-12-20,944026d,release_scheduler,detailed placement,0.2,0,not timed,not routed,not run,,52.3,,5.98,slew and load repair only
P1,2026-12-20,944026d,impairment_engine,detailed placement,-147.1,-17691,not timed,not routed,not run,,60.7,,3.79,slice paths seen through the slice view
P2,2026-12-20,7bbf8d5,impairment_slice,detailed placement,10.67,0,not timed,not routed,not run,18411,52,33537,3.92,setup repair; STAGE_DEPTH 4; counters split
P2,2026-12-20,7bbf8d5,release_scheduler,detailed placement,42.36,0,not timed,not routed,not run,12385,52,28220,5.63,setup repair
P2,2026-12-20,7bbf8d5,impairment_engine,detailed placement,-1.06,-4.99,not timed,not routed,not run,173661,61,38259,6.47,setup repair
P3,2026-12-20,d08f12f,impairment_slice,detailed placement,24.03,0,not timed,not routed,not run,18417,52,33622,4.06,cell registers as plain vectors
P3,2026-12-20,d08f12f,release_scheduler,detailed placement,42.36,0,not timed,not routed,not run,12385,52,28220,5.63,unchanged netlist
P3,2026-12-20,d08f12f,impairment_engine,detailed placement,4.06,0,not timed,not routed,not run,173653,61,38116,9.77,new slice view
S2,2026-12-20,73787fa,impairment_slice,synthesis,,,,,,,,16744,,clock gating; STAGE_DEPTH 4 (17554 at 8; 19723 at 16)
P4,2026-12-20,90f7f84,impairment_slice,detailed placement,10.93,0,not timed,not routed,not run,18471,53,27981,5.85,STAGE_DEPTH 16; 279 clock gates; 62 spare cells
P4,2026-12-20,90f7f84,release_scheduler,detailed placement,57.13,0,not timed,not routed,not run,11943,50,22859,5.27,109 clock gates
P4,2026-12-20,90f7f84,impairment_engine,detailed placement,0.31,0,not timed,not routed,not run,172900,60,28409,5.01,163 inferred clock gates and the cfg_clk gate
R1,2026-12-20,4356f22,impairment_slice,routed and signed off (whole run before the ECO),10.9,0,7.9,none,0,36144,55,31616,,sign-off slack; skew 72.7 ps; IR 0.32%; power 62.9 mW; ECO then passes clocks and electrical
R1,2026-12-20,4356f22,release_scheduler,routed and signed off (whole run),56.5,0,9.8,none,0,24336,59,20384,,sign-off slack; skew 35.0 ps; IR 0.34%; power 57.9 mW
R2,2026-12-20,74ff415,impairment_slice,whole sign-off of the final layout after the ECO,11.0,0,7.9,none,0,36144,55,31670,,26 checks pass; mutants 25 of 30 over its own modules open; skew 47.3 ps; port skew 29.6 ps; IR 0.40%; power 63.0 mW
R3,2026-12-20,aebe96c,impairment_slice,routed and signed off (whole run),22.6,0,8.2,none,0,36144,55,32145,20.4,ingress register (RTL 359a8e6) and 15 ps of hold room on the ingress ports; sign-off slack; IR 0.37%; mutants 25 of 30 open
T1,2026-12-20,178e8cd,impairment_engine,routed (flow extraction),47.96,0,-1.04,none,0,290400,61,,,trunk with slices 8 ps ahead of the top's registers; hold short at u_slice_3/rx_tdata[17] at FF
T2,2026-12-20,aebe96c,impairment_engine,routed to GDS (flow extraction),42.26,0,4.07,none,0,290400,61,23060,16.2,slices 20 ps ahead; 3124 hold buffers at global route and ECO; 629 port buffers taken off nets to partition pins
R4,2026-12-20,aebe96c,release_scheduler,routed and signed off (whole run),56.5,0,9.8,none,0,24336,51,20384,7.3,layout equal to R1's; figures recorded; mutants 22 of 30 in the run and 25 of 30 with the later bench
C2,2026-12-20,aebe96c,all levels,scan shift and reset checks on the routed levels,,,,,,,,,,12 chains pass; no control output unknown after reset; SLVT share and floorplan check pass at every level
F1,2026-12-20,aebe96c,impairment_engine,flat timing across both levels,36.4,0,10.1,,,,,,,every mode and corner passes; +14.5 ps hold across partition edges at FF
R5,2026-12-20,b5977d3,impairment_slice,routed and signed off (whole run),22.6,0,8.2,none,0,36144,55,32145,20.4,SIGNOFF PASS; mutants 27 of 30 and 17 of 20 with the bench's new checks; layout of R3
E1,2026-12-20,aebe96c,impairment_engine,sign-off in three parts (layout of T2),44.2,0,-2.6,none,fail,290400,61,23060,16.2,hold short at rx3_tdata[17] into u_slice_3 (FF); DRC M6/M7 width at grid via stacks and M4 spacing at slice bank pins; IR VDD 9.27% and VSS 8.31%; 624 ports without a top buffer; mutants 27 of 30
R6,2026-12-21,f4167b5,impairment_slice,routed and signed off (whole run),22.6,0,8.2,none,0,36144,55,32145,20.4,SIGNOFF PASS; 109 M4-M5 grid vias dropped at bank 5's pin edge; figures equal to R3's
R7,2026-12-21,f4167b5,release_scheduler,routed and signed off (whole run),56.5,0,9.8,none,0,24336,51,20384,7.3,SIGNOFF OPEN on its own mutant draw (25 of 30); layout and figures equal to R4's
T3,2026-12-21,1c29f12,impairment_engine,routed to GDS (flow extraction),36.3,0,15.3,none,0,298374,59,24131,14.7,die 669 x 446 um with a port-buffer column; 620 port buffers; grid straps on M5 to M9; 4020 hold buffers
E2,2026-12-21,1c29f12,impairment_engine,whole sign-off run with --record (layout of T3),31.8,0,15.0,none,0,298374,59,24131,14.7,24 checks pass; ir open (the check lumps each partition's power at its centre line; spread analysis 1.79%); levels open on the scheduler's draw; drc slack electrical record failed only on stale pending rows
C3,2026-12-21,1c29f12,all levels,own checks on the routed levels of T3,,,,,,,,,,12 chains pass; SLVT share and floorplan check pass at every level
F2,2026-12-21,1c29f12,impairment_engine,flat timing across both levels,22.3,0,10.1,,,,,,,every mode and corner passes; +37.6 ps setup and +39.9 ps hold across partition edges
I1,2026-12-21,1c29f12,impairment_engine,static IR with spread partitions,,,,,,,,,,top 1.79% VDD and 1.77% VSS; whole engine 2.14% at worst
E3,2026-12-21,2bb5485,all levels,make signoff from a clean checkout; stopped during the slice's whole run,,,,,,,,,,every level rebuilt bit for bit as R6 R7 and T3; stopped to take in the top's hold repair
T4,2026-12-21,7eb12b2,impairment_engine,routed to GDS (flow extraction),20.2,0,10.1,none,0,298374,59,20670,12.0,hold repair pads only ends below the margin; 560 hold buffers (was 4020)
E4,2026-12-21,d376931,impairment_slice,make signoff from a clean checkout: whole sign-off run,22.6,0,8.2,none,0,36144,55,32145,20.4,SIGNOFF PASS; mutants 27 of 30 and 17 of 20; IR 0.37%; 63.4 mW; layout equal to R6
E4,2026-12-21,d376931,release_scheduler,make signoff from a clean checkout: whole sign-off run,56.5,0,9.8,none,0,24336,59,20384,7.3,SIGNOFF PASS; own bench lifts the draw to 26 of 30 and 19 of 20; IR 0.34%; 57.9 mW; layout equal to R7
E4,2026-12-21,d376931,impairment_engine,make signoff from a clean checkout: whole sign-off run (layout of T4),27.7,0,9.4,none,0,298374,59,20670,12.0,SIGNOFF OPEN on ir alone (tool: VDD 8.10% and VSS 7.28% at the slices' centre line); 27 checks pass; 320.2 mW; DRC on 603 of 3015 windows
F3,2026-12-21,d376931,impairment_engine,flat timing across both levels (in E4),21.1,0,10.1,,,,,,,every mode and corner passes; +37.3 ps setup and +30.6 ps hold across partition edges
I2,2026-12-21,d376931,impairment_engine,static IR with spread partitions (in E4),,,,,,,,,,top 1.79% VDD and 1.77% VSS; whole engine 2.14% at worst; the IR sum with the command's top figure fails at 8.44%
C4,2026-12-21,d376931,all levels,own checks in E4,,,,,,,,,,flat timing spread IR scan shift (12 chains) reset SLVT and floorplan checks pass; the IR sum fails with the command's top figure; every bad case fails
M1,2026-12-21,97f94fd,impairment_slice and impairment_engine,mutant draws with the seed-write phase,,,,,,,,,,slice 27 of 30 and 18 of 20; top 27 of 30 and 20 of 20
L1,2026-12-21,f2fe489,impairment_slice,late change on the signed-off database (flow extraction),30.2,0,10.1,none,0,36144,55,32326,20.3,181 cells added; 2 resized; 0 moved; equivalence scan shift floorplan and reset checks pass; flat timing +21.1 ps and +10.1 ps
L2,2026-12-21,f2fe489,impairment_slice,whole sign-off run of the changed slice,23.7,0,8.2,none,0,36144,55,32326,20.3,SIGNOFF PASS on its own configuration; frozen and goal pass; mutants 27 of 30 and 18 of 20
L3,2026-12-21,0699506,release_scheduler,whole sign-off run (input to the top's levels check),56.5,0,9.8,none,0,24336,59,20384,7.3,SIGNOFF PASS in 10 min 51 s; figures equal to E4
L3,2026-12-21,0699506,impairment_slice,whole sign-off run of the changed slice (rebuilt),23.7,0,8.2,none,0,36144,55,32326,20.3,SIGNOFF PASS in 20 min 49 s; figures equal to L2
L3,2026-12-21,0699506,impairment_engine,whole sign-off run of the top on the changed slice,27.7,0,9.4,none,0,298374,59,20670,12.0,SIGNOFF FAIL: frozen stops on a start equal to the final layout (tool); ir open (tool: 8.10% and 7.28% as in E4); 28 checks pass; 320.2 mW; mutants 27 of 30 and 20 of 20 on the patched copy
L3,2026-12-21,0699506,impairment_engine,flat timing and spread IR with the changed slice,21.1,0,10.1,,,,,,,every mode and corner passes; +38.0 ps and +29.8 ps across partition edges; spread IR top 1.79% and 1.77%; whole engine 2.14%
E5,2026-12-21,623df24,impairment_slice,whole sign-off run in make signoff,22.6,0,8.2,none,0,36144,55,32145,20.4,SIGNOFF PASS in 37 min 31 s at 6 cores; figures equal to E4; mutants 27 of 30 and 18 of 20
E5,2026-12-21,623df24,release_scheduler,whole sign-off run in make signoff,56.5,0,9.8,none,0,24336,59,20384,7.3,SIGNOFF PASS in 36 min 8 s at 4 cores; figures equal to E4
E5,2026-12-21,623df24,impairment_slice,whole sign-off run of the changed slice in make signoff,23.7,0,8.2,none,0,36144,55,32326,20.3,SIGNOFF PASS in 43 min 48 s at 5 cores; figures equal to L2 and L3
E5,2026-12-21,623df24,impairment_engine,whole sign-off run in make signoff,27.7,0,9.4,none,0,298374,59,20670,12.0,SIGNOFF OPEN on ir alone (tool: 8.10% and 7.28%) in 2 h 39 min 29 s at 13 cores; figures equal to E4; the run on the changed slice that follows was stopped
C5,2026-12-21,623df24,all levels,own checks in E5,21.1,0,10.1,,,,,,,flat timing before and after the late change spread IR scan shift reset SLVT and floorplan checks pass; the IR sum fails with the command's top figure; every bad case fails
M2,2026-12-22,6713f46,all levels,mutant draws coverage and gate-level runs with the bench's inputs at the falling edge,,,,,,,,,,slice 27 of 30 and 18 of 20 with the sweep phase (17 of 20 on 1edf1e5); scheduler 26 of 30 and 19 of 20; top 27 of 30 and 20 of 20; changed slice 27 of 30 and 18 of 20 with the sweep phase (17 of 20 on 1edf1e5); top on the changed slice 27 of 30 and 20 of 20; coverage and 24 of 24 gate-level runs pass at every level; the first-access check fails with its expected edge one late
E6,2026-12-22,68051e9,impairment_engine,whole sign-off run with its memory sampled,27.7,0,9.4,none,0,298374,59,20670,12.0,SIGNOFF OPEN on ir alone in 160.8 min at 13 cores; peak 29.5 GB; figures equal to E5
E6,2026-12-22,68051e9,impairment_slice,whole sign-off run at the release bars,22.6,0,8.2,none,0,36144,55,32145,20.4,SIGNOFF PASS with --release in 34.4 min at 6 cores; peak 14.5 GB
E6,2026-12-22,68051e9,release_scheduler,whole sign-off run at the release bars,56.5,0,9.8,none,0,24336,59,20384,7.3,SIGNOFF FAIL with --release on mutants alone (25 of 30 without its own port bench; 26 needed) in 34.1 min at 4 cores; peak 10.8 GB
E7,2026-12-22,279c9a3,impairment_slice,whole sign-off run at the release bars in make signoff,,,,,,,,,,SIGNOFF PASS with --release in 37 min 29 s at 6 cores; figures held to runs/signoff.csv
E7,2026-12-22,279c9a3,release_scheduler,whole sign-off run in make signoff,,,,,,,,,,SIGNOFF PASS in 37 min 41 s at 4 cores
E7,2026-12-22,279c9a3,impairment_slice,whole sign-off run of the changed slice at the release bars in make signoff,,,,,,,,,,SIGNOFF PASS with --release in 46 min 2 s at 5 cores; the top's run started after it and was stopped
E8,2026-12-22,6065b85,impairment_slice,whole sign-off run at the release bars in make signoff,22.6,0,8.2,none,0,36144,55,32145,20.4,SIGNOFF PASS with --release in 16 min 36 s at 6 cores; 63.2 mW
E8,2026-12-22,6065b85,release_scheduler,whole sign-off run in make signoff,56.5,0,9.8,none,0,24336,59,20384,7.3,SIGNOFF PASS in 17 min 41 s at 4 cores; at the release bars SIGNOFF FAIL on mutants alone (25 of 30) in 17 min 27 s
E8,2026-12-22,6065b85,impairment_slice,whole sign-off run of the changed slice at the release bars in make signoff,23.7,0,8.2,none,0,36144,55,32326,20.3,SIGNOFF PASS with --release in 20 min 3 s at 5 cores
E8,2026-12-22,6065b85,impairment_engine,whole sign-off run in make signoff,27.7,0,9.4,none,0,298374,59,20670,12.0,SIGNOFF OPEN on ir alone (tool: 8.07% and 7.25%) in 73 min 30 s at 13 cores; 319.2 mW
E8,2026-12-22,6065b85,impairment_engine,whole sign-off run on the changed slice in make signoff,27.7,0,9.4,none,0,298374,59,20670,12.0,SIGNOFF FAIL on levels (read the scheduler's run at the release bars) and OPEN on ir in 72 min 51 s; make signoff ended after 2 h 49 min 54 s
E9,2026-12-22,e8f1bb3,impairment_slice,release 1.0: whole sign-off run at the release bars in make signoff,22.6,0,8.2,none,0,36144,55,32145,20.4,SIGNOFF PASS with --release in 18 min 0 s at 6 cores; 63.2 mW; IR 0.37%
E9,2026-12-22,e8f1bb3,release_scheduler,release 1.0: whole sign-off run in make signoff,56.5,0,9.8,none,0,24336,59,20384,7.3,SIGNOFF PASS in 18 min 6 s at 4 cores; 57.9 mW; IR 0.33%
E9,2026-12-22,e8f1bb3,impairment_slice,release 1.0: whole sign-off run of the changed slice at the release bars in make signoff,23.7,0,8.2,none,0,36144,55,32326,20.3,SIGNOFF PASS with --release in 21 min 15 s at 5 cores; 181 added; 2 resized; none moved
E9,2026-12-22,e8f1bb3,impairment_engine,release 1.0: whole sign-off run in make signoff,27.7,0,9.4,none,0,298374,59,20670,12.0,SIGNOFF OPEN on ir alone (tool: 8.07% and 7.25%) in 76 min 7 s at 13 cores; 319.2 mW
E9,2026-12-22,e8f1bb3,impairment_engine,release 1.0: whole sign-off run on the changed slice in make signoff,27.7,0,9.4,none,0,298374,59,20670,12.0,SIGNOFF OPEN on ir alone (tool: 8.07% and 7.25%) in 76 min 47 s at 13 cores; 319.2 mW
E9,2026-12-22,e8f1bb3,release_scheduler,release 1.0: whole sign-off run at the release bars in make signoff,56.5,0,9.8,none,0,24336,59,20384,7.3,SIGNOFF FAIL with --release on mutants alone (25 of 30 without its own port bench; 26 needed) in 16 min 42 s; make signoff ended after 3 h 12 min 43 s
E10,2026-12-23,89c38e1,impairment_slice,release 1.1: whole sign-off run at the release bars in make signoff,29.1,0,2.3,none,0,36144,55,31636,17.0,SIGNOFF PASS with --release in 17 min 29 s at 6 cores; 63.2 mW; IR 0.42%; 6239 hold buffers
E10,2026-12-23,89c38e1,release_scheduler,release 1.1: whole sign-off run in make signoff,56.5,0,9.8,none,0,24336,59,20384,7.3,SIGNOFF PASS in 18 min 21 s at 4 cores; 57.9 mW; IR 0.34%
E10,2026-12-23,89c38e1,impairment_slice,release 1.1: whole sign-off run of the changed slice at the release bars in make signoff,29.7,0,2.3,none,0,36144,55,31816,16.9,SIGNOFF PASS with --release in 22 min 11 s at 5 cores; 180 added; none resized or moved
E10,2026-12-23,89c38e1,impairment_engine,release 1.1: whole sign-off run in make signoff,29.0,0,8.7,none,0,298374,59,20905,15.5,SIGNOFF OPEN on ir alone (tool: 8.08% and 7.26%) in 74 min 25 s at 13 cores; 319.3 mW
E10,2026-12-23,89c38e1,impairment_engine,release 1.1: whole sign-off run on the changed slice in make signoff,29.0,0,8.7,none,0,298374,59,20905,15.5,SIGNOFF OPEN on ir alone (tool: 8.08% and 7.26%) in 68 min 35 s at 13 cores; 319.3 mW
E10,2026-12-23,89c38e1,release_scheduler,release 1.1: whole sign-off run at the release bars in make signoff,56.5,0,9.8,none,0,24336,59,20384,7.3,SIGNOFF FAIL with --release on mutants alone (25 of 30 without its own port bench; 26 needed) in 16 min 40 s; make signoff ended after 3 h 3 min 50 s
M3,2026-12-23,f017cff,impairment_engine,lock design bench coverage and mutants on the bench with the ordered-write sweep on every slice,,,,not routed,,,,,,PASS: mutants 27 of 30 and 20 of 20; lines 99.6% and branches 99.4%
