run,commit,stage,sync_offsets,cells,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,threads,minutes,record
synth-1,687e656,synthesis,32,198337,28266,,,,,,4,,first_synthesis.rst
synth-2,687e656,synthesis,16,188433,26621,,,,,,4,,first_synthesis.rst
synth-3,687e656,synthesis,16,161040,24208,,,,,,4,,first_synthesis.rst
trial-1,97708b7,floorplan (stopped),16,161040,24208,-199,-203207,,,,8,40,first_flow_runs.rst
trial-2,831907a,global placement (stopped),16,,,,,,,,4,60,first_flow_runs.rst
place-1,74b32a3,detailed placement,16,171447,,-809.2,-2301181,-1.6,,,6,85,first_placement.rst
synth-4,work tree,synthesis,16,165644,24902,-464.9,-231576,,,,4,14,arbitration_timing.rst
synth-5,work tree,synthesis,16,169864,25266,-358.0,-189956,,,,4,14,arbitration_timing.rst
synth-6,work tree,synthesis,16,169969,25290,-366.4,-184338,,,,4,14,arbitration_timing.rst
synth-7,work tree,synthesis,16,168966,25152,-312.3,-221942,,,,4,14,arbitration_timing.rst
synth-8,work tree,synthesis,16,170068,25253,-456.9,-277207,,,,4,14,arbitration_timing.rst
synth-9,work tree,synthesis,16,165471,24851,-455.1,-222243,,,,4,14,arbitration_timing.rst
synth-10,work tree,synthesis (flat),16,169668,25183,-5.6,-11904,,,,4,16,arbitration_timing.rst
synth-11,work tree,synthesis (flat),16,167833,24909,-50.7,-14379,,,,2,9,arbitration_timing.rst
synth-12,work tree,synthesis (flat),16,168514,25010,-5.6,-11907,,,,2,10,arbitration_timing.rst
synth-13,739320b,synthesis (flat),16,169320,25110,-21.7,-12162,,,,2,10,arbitration_timing.rst
place-2,work tree,detailed placement + setup repair (stopped),16,169864,,-144.4,-882975,,,,6,95,arbitration_timing.rst
place-3,work tree,detailed placement + setup repair (stopped),16,169668,,-211.5,-1388421,,,,6,75,arbitration_timing.rst
cts-r1,74b32a3 (netlist; hooks of fa72c92),clock tree + hold repair,16,195851,,-950.0,-2930000,-42.6,,,6,51,backend_rehearsal.rst
grt-r1,74b32a3 (netlist; hooks of fa72c92),global route,16,201857,,-984.5,-3260000,-48.1,0,,5,49,backend_rehearsal.rst
place-4,fa72c92,detailed placement,16,181503,26049,-439.5,-1674953,,,,6,60,arbitration_timing.rst
place-4r,fa72c92,setup repair after detailed placement (stopped),16,,,-166.1,-1035600,,,,6,20,arbitration_timing.rst
synth-16,work tree (14841b8 with the beat enables unmapped),synthesis (flat),16,147352,23300,-63.9,,,,,4,10,arbitration_timing.rst
synth-17,5b6b4ff,synthesis (flat; clock gates inferred),16,154139,23836,-48.3,-2076,,,,4,9,full_pass.rst
place-5,5b6b4ff,detailed placement,16,166771,,-423.4,-1503126,,,,6,40,full_pass.rst
place-5b,work tree (5b6b4ff with two placer options),detailed placement,16,166771,,-423.4,-1503126,,,,6,40,full_pass.rst
place-5r,5b6b4ff,setup repair after detailed placement (make place-repair),16,166688,,-145.1,-177908,,,,4,49,full_pass.rst
cts-1,5b6b4ff (on place-5),clock tree + hold repair (stalled; stopped),16,,,-453.1,-2218390,-54.6,,,12,38,full_pass.rst
cts-2,"1767bf7 (bound of 5,000 steps)",clock tree + hold repair with delay cells (stalled; stopped),16,,,-265.8,-647582,-17.6,,,12,34,full_pass.rst
cts-3,1767bf7,clock tree + hold repair bounded by buffer count,16,,,-265.8,-648081,-17.7,,,12,25,full_pass.rst
grt-1,1767bf7,global route,16,,,,,,0,,12,28,full_pass.rst
synth-18,work tree (1767bf7 with a second naming pass),synthesis (flat; not kept),16,154330,23868,,,,,,3,10,full_pass.rst
drt-1,1767bf7,detailed route (machine shut down in iteration 4; no database),16,,,,,,,7366,12,75,full_pass.rst
synth-p1,work tree (1767bf7 with the lane read prefetch),synthesis (flat; probe),16,154285,23898,-25.1,-183,,,,2,9,full_pass.rst
place-p1,work tree (1767bf7 with the lane read prefetch),detailed placement (probe),16,163696,,-432.1,-343000,,,,2,43,full_pass.rst
place-p1r,work tree (1767bf7 with the lane read prefetch),setup repair after detailed placement (probe),16,,,-149.9,-71400,,,,2,46,full_pass.rst
synth-19,e6aaded,synthesis (flat; make signoff),16,154139,23836,-48.3,-2076,,,,4,8.5,full_pass.rst
place-6,e6aaded,detailed placement with setup repair (make signoff),16,,,-143.7,-168279,,,,12,76,full_pass.rst
cts-4,e6aaded,clock tree + hold repair bounded by buffer count,16,,,-235.0,-523961,-24.1,,,12,24,full_pass.rst
grt-2,e6aaded,global route,16,,,,,,0,,12,27,full_pass.rst
drt-2,e6aaded,detailed route (5 iterations),16,,,,,,,6,12,111,full_pass.rst
final-1,e6aaded,fill + final database + GDS,16,492840,43048,-358.0,-1005487,-67.2,,6,12,17,full_pass.rst
rtl-synth-17,e6aaded,signoff --only rtl on the synthesized netlist,16,154139,,,,,,,2,39,full_pass.rst
synth-20,work tree (e6aaded with arrays mapped word by word and no FSM extraction),synthesis (flat),16,153210,23722,24.1,0,,,,1,8,full_pass.rst
rtl-synth-20,work tree (synth-20),signoff --only rtl on the synthesized netlist,16,153210,,,,,,,1,29,full_pass.rst
place-7,work tree (synth-20),detailed placement (test command part of the flow),16,,,-509.8,-1408326,-5.1,,,3,59,full_pass.rst
vt-probe-1,0af45b9,SLVT swap on place-7's placed database (figures not valid: parasitics dropped by the swap),16,,,0.0,0,,,,4,1.4,vt_swap.rst
synth-21,0af45b9,synthesis (flat; flow-b),16,153210,23722,,,,,,8,12,vt_swap.rst
place-8a,f3b1f90,detailed placement with the SLVT swap before its parasitics fix (stopped at the clock tree),16,,,-185.1,-82078,,,,8,51,vt_swap.rst
place-8,1fcb848,detailed placement with the SLVT swap (10 rounds) and setup repair (flow-b),16,,,-45.9,-3722,-3.7,,,8,76,vt_swap.rst
early-8,1fcb848,signoff run --early on place-8 (machine shut down before its verdict; placement and lock seen passing in its log),16,,,,,,,,8,,vt_swap.rst
cts-5,e3ac436,clock tree + SLVT swap + scan hold cells + hold repair (flow-b; machine shut down during hold repair; no database),16,,,-79.4,,-17.1,,,8,,vt_swap.rst
eco-1,e3ac436,ECO stage on final-1 (failed: STA-0341 after its script was edited during the run),16,,,,,,,,8,,vt_swap.rst
eco-1b,e3ac436,ECO stage on final-1 (machine shut down during the SLVT swap rounds),16,,,,,,,,8,,vt_swap.rst
signoff-2,fc00d00,full signoff run on final-1 with patience 8 (machine shut down during the timing audit; no verdict; log lost),16,,,,,,,,8,,vt_swap.rst
ci-1,d3588e8,the test command (.ci/run) on a clean work tree with an empty HOME: function group passes; placement as place-8 before its repair (SLVT swap to -128.8 ps); floorplan check and its bad-input test; signoff --early passes; scan shift 16 of 16 and its broken-chain test; rc 0,16,,,-128.8,-27247,,,,6,33,vt_swap.rst
place-8b,d3588e8,synthesis to detailed placement with the SLVT swap and setup repair (flow-b2; repeats place-8),16,,,-45.9,-3722,,,,8,38,second_pass.rst
cts-p1,ade5a72,clock tree probe on ci-1's placed database without setup repair after the tree (stopped in hold repair at -13.4 ps),16,,,-139.9,-36790,-13.4,,,6,24,second_pass.rst
mp-1,ade5a72,hold repair with -max_passes 5 on cts-p1's tree snapshot: 5280 iterations to the 3% buffer bound,16,,,,,3.2,,,4,21,second_pass.rst
mp-2,ade5a72,hold repair with -max_iterations 40 on cts-p1's tree snapshot: stopped by time-out after 3762 buffers,16,,,,,1.8,,,4,15,second_pass.rst
cts-6,ade5a72 (macro guard 40 ps),clock tree + SLVT swap + setup repair + capture deskew + scan and macro delay cells + hold repair to its bound (flow-b2; stopped in detailed route),16,181172,,-60.9,-7548,4.8,,,8,91,second_pass.rst
cts-7,eda280c,clock tree as cts-6 with scan and macro delay cells down to the hold margin (flow-c; goes on to routing),16,187304,,-60.0,-7682,8.9,,,6,72,second_pass.rst
grt-3,eda280c,global route from cts-7,16,,,,,,0,,14,11,second_pass.rst
drt-3,eda280c,detailed route (five passes),16,,,,,,,36,14,42,second_pass.rst
final-2,eda280c,fill + final database with extraction + GDS,16,187304,,-286.6,-112516,-52.3,,36,14,12,second_pass.rst
checks-2,eda280c,own checks on final-2: clock tree fails; capture window fails in fclk1; SLVT share 18.4%; floorplan clean at 67.7%; scan shift 16 of 16,16,,,,,,,,2,14,second_pass.rst
deskew-t1,af42fae,capture deskew with one cell per flop on cts-7's tree snapshot (test),16,,,,,,,,2,10,second_pass.rst
eco-2,1e45c30,ECO stage on final-2 (killed by the out-of-memory killer at 24.4 GB in detailed route pin access; no database),16,,,-273.7,-84005,10.0,,,6,34,second_pass.rst
signoff-3,eda280c,signoff run --only (all but the function group and the timing audit) on final-2,16,,,-286.6,-104200,-52.3,,,8,,second_pass.rst
ci-2,82fc655,the test command (.ci/run) on a clean work tree with an empty HOME beside signoff-3: passes (rc 0),16,,,-128.8,-27247,,,,6,42,second_pass.rst
full-1,5a9d6cd,signoff run (every check; --record) on final-2: SIGNOFF FAIL (routing fails; lvs slack clocks electrical open),16,,,-286.6,-104200,-52.3,,20,8,126,second_pass.rst
place-9,cddf789,synthesis to detailed placement with the SLVT swap and setup repair on an empty build folder (repeats place-8),16,,,-45.9,-3722,,,,8,45,third_pass.rst
cts-probe-root,a7fad4f,tree probe on place-9: BUFx24 beside the core clock mux; core insertion 574.7 ps and skew 67.7 ps at SS (M5 estimate),16,,,-233.3,-102484,-51.8,,,3,12,third_pass.rst
cts-probe-gates,a7fad4f,tree probe on place-9: as root with 482 clock gates driving their flops directly; 563.0 ps and 161.5 ps,16,,,-169.6,-76393,-73.5,,,3,12,third_pass.rst
cts-probe-wide,a7fad4f,tree probe on place-9: as gates with clusters of 30 within 60 um (the same tree); 563.0 ps and 161.5 ps,16,,,-164.1,-76351,-73.5,,,3,12,third_pass.rst
cts-probe-rootnb,a7fad4f,tree probe on place-9: as root without latency balancing; 588.3 ps and 257.1 ps,16,,,-576.2,-137734,-128.7,,,3,12,third_pass.rst
cts-probe-gatesnb,a7fad4f,tree probe on place-9: as gates without latency balancing; 558.5 ps and 227.2 ps,16,,,-560.6,-75975,-149.0,,,3,12,third_pass.rst
cts-probe-gatesnbw,a7fad4f,tree probe on place-9: as gatesnb with clusters of 30 within 60 um and a BUFx24 root; 551.6 ps and 229.6 ps,16,,,-508.0,-68236,-161.4,,,3,12,third_pass.rst
cts-probe-platrc,a7fad4f,tree probe on place-9: tree built on the platform clock wire estimate; 552.5 ps and 89.2 ps (platform estimate),16,,,-670.9,-99806,-73.9,,,4,12,third_pass.rst
cts-8,cddf789 (SDC of a7fad4f read after the tree),clock tree stage of the flow on place-9 (the tree of cts-7); tree read at 471.7 ps and 44.9 ps on the M5 estimate and 541.1 ps and 84.5 ps on the platform estimate,16,,,-60.0,-7573,8.9,,,6,85,third_pass.rst
ci-3,a7fad4f,the test command (make ci) on a clean work tree with an empty HOME beside cts-8 at four flow and four sign-off threads: passes,16,,,,,,,,4,41,third_pass.rst
grt-4,a7fad4f,global route from cts-8,16,,,,,,0,,12,11,third_pass.rst
drt-4,a7fad4f,detailed route (five passes),16,,,,,,,43,12,43,third_pass.rst
final-3,a7fad4f,fill + final database with extraction + GDS,16,,,-149.2,-66251,-24.7,,43,12,10,third_pass.rst
checks-3,e33aea9,own checks on final-3: core insertion 523.7 ps and skew 95.5 ps at SS fail; capture window fails in fclk1 at SS (73.8 ps); SLVT share 18.5%; floorplan clean at 67.7%; scan shift 16 of 16,16,,,,,,,,2,15,third_pass.rst
eco-3,e33aea9 (route retry of ba3f1c4),"ECO stage on final-3: SLVT swap, deskew, delay cells, hold repair, design repair, 9 scan port buffers, reroute of 3551 nets (second attempt after DRT-1231), extraction and GDS",16,,,-142.0,-41267,7.7,,4,10,55,third_pass.rst
checks-4,ba3f1c4,own checks on eco-3: core insertion 522.1 ps and skew 94.7 ps at SS fail; capture window fails in fclk1 at SS (73.8 ps); SLVT share 19.6%; floorplan clean at 68.0%; scan shift 16 of 16,16,,,,,,,,2,15,third_pass.rst
full-2,f1eaeff,signoff run (every check; --record; -D variant=eco) on eco-3: SIGNOFF OPEN (23 pass; routing lvs slack clocks electrical fail on pending items),16,,,-142.0,-37960,-24.4,,4,12,134,third_pass.rst
calib-1,f7eaa35 (work tree),estimate calibration on final-3 with its SPEF at SS: extraction and the platform / M5-clock / global-route estimates,16,,,-149.2,-66251,,,,2,9,estimate_calibration.rst
calib-2,f7eaa35 (work tree),final-3 under flow/wire_rc.tcl: placement estimate (global route -179.7 ps / -74549 ps),16,,,-125.0,-45218,,,,2,3,estimate_calibration.rst
calib-3,f7eaa35 (work tree),place-9 placed database: platform -45.9 ps / -3722 ps and calibrated estimates,16,,,-97.3,-22772,,,,2,2,estimate_calibration.rst
calib-4,f7eaa35 (work tree),cts-8 tree database: platform / M5 / calibrated estimates (calibrated after the M5 setting 5 ps slower on the tree),16,,,-126.3,-47192,,,,2,5,estimate_calibration.rst
calib-s1,f7eaa35 (work tree),wire value sweep on final-3 (three placement candidates and the calibrated global-route estimate),16,,,,,,,,2,4,estimate_calibration.rst
calib-s2,f7eaa35 (work tree),wire value sweep on final-3 (five candidates),16,,,,,,,,2,5,estimate_calibration.rst
calib-s3,f7eaa35 (work tree),wire value sweep on final-3 (four candidates),16,,,,,,,,2,4,estimate_calibration.rst
calib-s4,f7eaa35 (work tree),wire value sweep on final-3 (four signal candidates with slack of every endpoint),16,,,,,,,,2,5,estimate_calibration.rst
calib-s5,f7eaa35 (work tree),wire value sweep on final-3 (two clock candidates; the chosen clock value),16,,,,,,,,2,3,estimate_calibration.rst
place-cut,c4ffbc6 (cut-through branch with main merged),synthesis to detailed placement with the SLVT swap and setup repair; cut-through restructure on the platform estimate (before repair -103.3 ps),16,,,-25.8,-132,,,,4,78,arbitration_timing.rst
synth-22,d72f412 (work tree),synthesis (flat) of the cut-through restructure: closing flags -23.4 ps without wires,16,,,-23.4,,,,,2,,arbitration_timing.rst
synth-23,d72f412 (work tree),synthesis (flat): reload fields without the pop,16,,,32.6,,,,,2,,arbitration_timing.rst
synth-24,d72f412 (work tree),synthesis (flat): drop flag registered,16,,,23.2,,,,,2,,arbitration_timing.rst
synth-25,d72f412 (work tree),synthesis (flat): beat valid without the winner,16,,,4.9,,,,,2,,arbitration_timing.rst
synth-26,d72f412,synthesis (flat) of the cut-through restructure: 147717 logic cells,16,,,40.9,,,,,2,,arbitration_timing.rst
synth-27,7e21d24,synthesis (flat) with the direct header pass: 149569 logic cells,16,,,14.2,,,,,3,,latency_sweep.rst
synth-28,90047dd,synthesis (flat) with the one-word grant fix: 148434 logic cells,16,,,5.5,,,,,4,,latency_sweep.rst
function-s9,e46fc5d,signoff --only lock design bench mutants coverage: all pass; one-word sweep 19.32 cycles; mutants 27 of 30 and 20 of 20; coverage 99.6% lines 99.3% branches,16,,,,,,,,4,13,fourth_pass.rst
ports-1,02aef12 (work tree),port budgets set again after the extraction on eco-3: reg_req hold -19.2 ps at FF and -5.5 ps at SS as sign-off reads it,16,,,-166.6,,-19.2,,,4,8,fourth_pass.rst
reorder-1,90803e3 (work tree),scan chains ordered by leaf driver on cts-8's tree before repair: 13728 to 2398 scan inputs under the hold margin; scan shift 16 of 16,16,,,,,,,,3,10,fourth_pass.rst
place-10,70ec418,synthesis to detailed placement with the SLVT swap and setup repair on the calibrated wire values (new RTL without the one-word fix),16,164107,24807,-67.2,-1364,,,,8,47,fourth_pass.rst
cts-9,70ec418,clock tree stage on place-10 (stock tree on the calibrated clock value; scan reorder: 2075 scan delay cells against 13698 in cts-8); tree 534.6 ps and 108.9 ps at SS on the calibrated estimate,16,,,-94.5,-8867,9.5,,,8,36,fourth_pass.rst
stripes-1,work tree on 91ac59a,placement from place-9's floorplan with the client rows preplaced as stripes of the east third (platform wire values): worst client output -0.2 ps; -125.8 ps worst register on the calibrated estimate,16,,,-81.2,-9392,,,,4,,client_stream.rst
stripes-2,work tree on 91ac59a,as stripes-1 with the stripes in the middle 70% of the height: -138.7 ps worst register and -74.1 ps worst client output on the calibrated estimate,16,,,-138.7,-29327,,,,4,,client_stream.rst
ordered-1,work tree on 70ec418,placement from place-9's floorplan with the client OR trees in row order and port drivers at the pins and the capture columns (calibrated values): worst client output -39.4 ps; capture pin-to-D spread 1.7 to 2.0 ps,16,,,-81.0,-8911,,,,4,,client_stream.rst
place-11,93be338,synthesis to detailed placement of the current RTL with the flow as before (calibrated values): worst client output -38.4 ps,16,,,-70.3,-1133,,,,8,48,client_stream.rst
place-12,93be338 (work tree),placement of place-11's floorplan with CLIENT_OR_ORDER=1 and CAPTURE_COLUMNS=1: worst client output -17.3 ps; 512 OR trees reordered,16,,,-51.2,-2411,,,,8,39,client_stream.rst
cts-10,93be338,clock tree stage on place-11 (stock tree; scan reorder; capture deskew 809 delay cells): tree 518.3 ps and 94.2 ps at SS on the calibrated estimate,16,,,-98.8,-6613,6.2,,,6,36,fifth_pass.rst
cts-11,4400f87,clock tree stage on place-12 (stock tree; scan reorder; capture windows 6.2 to 8.0 ps at SS without deskew cells): tree 513.9 ps and 107.8 ps at SS on the calibrated estimate,16,,,-82.3,-12325,9.7,,,8,41,fifth_pass.rst
final-4,4400f87,global and detailed route of cts-11 with the final report (extracted): hold -63.8 ps at SS and -93.9 ps at FF before the ECO,16,,,-238.1,-92787,-93.9,0,16,14,68,fifth_pass.rst
ci-s10,93be338,test command (.ci/run) on a clean clone with an empty HOME: passed,16,,,,,,,,6,40,fifth_pass.rst
function-e,50019f4,signoff --only lock design bench mutants coverage after the directed runs of D7 and E1 to E7: all pass; one-word sweep 19.32 cycles and 19.320 over 1 ps steps; mutants 28 of 30 and 20 of 20; coverage 99.8% lines 99.5% branches,16,,,,,,,,3,,fifth_pass.rst
equiv-final4,7dacb24,signoff --only equiv on final-4: FAIL; 3 registers of group 0's read pointer differ (the scan reorder had moved a buffer of scan_out[10]'s net); every output proved,16,,,,,,,,4,2,fifth_pass.rst
ci-s10b,bd3e04e,test command (.ci/run) on a clean clone with an empty HOME: passed,16,,,,,,,,6,40,fifth_pass.rst
eco-4,7dacb24,ECO stage on final-4 with ECO_RECONNECT (SLVT swap to 22%; setup sizing -174.5 ps on the extraction; hold; design repair at a measured slew margin of 64%: 6157 buffers; reroute of 19128 nets among fixed wires): extracted setup -1489.0 ps and hold -401.1 ps at FF from router detours (net74097 43 um apart with 92.7 fF and 12.4 kOhm); 47 DRT violations; capture windows 6.5 to 9.5 ps at SS,16,,,-1489.0,-1231786,-401.1,,47,14,106,sixth_pass.rst
eco4-lvs,7dacb24,signoff --only lvs on eco-4: 6 shorts,16,,,,,,,,4,4,sixth_pass.rst
clk-survey-final4,396d644 (work tree),clock buffers of final-4 by level at SS: worst load slew of the register tree's fifth level 210.7 ps on the estimate and 300.0 ps extracted (mean 77.4 and 83.2 ps); other levels under 30 ps at p90,16,,,,,,,,2,6,sixth_pass.rst
cts-12,396d644 (work tree),clock tree stage on place-12 with CORE_CLOCK_TREE=designed and the fixed scan reorder: core tree 433.2 ps and 72.4 ps at SS and 327.2 ps and 62.2 ps at FF on the calibrated estimate (cts-11: 513.9 and 107.8; 356.6 and 94.8); 1635 scan and 134 macro delay cells; capture windows 6.2 to 7.7 ps at SS,16,,,-85.8,-17987,9.9,,,6,38,sixth_pass.rst
full-3,396d644,signoff run on final-4 (base; stopped after 29 minutes with 22 checks judged): crossings equiv rtl gatesim fail and power ir error from the scan reorder fault; lvs clean; drc passes; slack setup -235.3 ps at SS (1218 endpoints) and output setup -89.8 ps; hold -93.3 ps at FF; 391 slew pins at SS,16,,,-235.3,-89860,-93.3,,,7,29,sixth_pass.rst
final-5,233c7c3 (work tree),global and detailed route of cts-12 (designed tree) with the final report (extracted): no overflow; 0 DRT violations after seven iterations; hold +18.2 ps at SS and +1.8 ps at FF; worst path through undersized drivers on long nets,16,,,-296.2,-90926,1.8,0,0,10,111,sixth_pass.rst
checks-5,233c7c3 (work tree),own checks on final-5: core_clk insertion and skew 242.6 and 54.0 ps at SS; 182.0 and 40.7 ps at TT; 150.4 and 34.2 ps at FF (all pass); output offset 52.6 ps; capture windows 7.8 to 10.3 ps at SS and 5.0 to 6.0 ps at FF (pass),16,,,,,,,,1,12,sixth_pass.rst
eco-5,bbeba18 (work tree),ECO stage on final-4 with ECO_REROUTE_ALL=1 and ECO_VT_SWAP_SHARE=26 (setup sizing -158.6 ps on the extraction; 6157 design repair buffers as in eco-4; the whole block routed again to 0 violations): extracted setup -1450.2 ps and hold -340.0 ps at FF; wire length 1687440 um as eco-4's; the cause of the detours not found,16,,,-1450.2,-1050750,-340.0,,0,12,130,sixth_pass.rst
place-13,d95ae39,synthesis to detailed placement on a new machine with the placement repair (PLACE_REPAIR_ITERATIONS=600): same figures as place-12,16,,,-51.2,-2411,,,,12,54,seventh_pass.rst
cts-13,d95ae39,designed tree stage on place-13: core tree 441.5 ps and 73.3 ps at SS on the estimate before legalization; 1622 scan and 134 macro delay cells; capture windows 6.2 to 7.7 ps at SS,16,,,-88.5,-18683,9.6,,,12,49,seventh_pass.rst
grt-13a,d95ae39 (work tree),global route with the first repair hook: design repair (287 buffers; 222 to 21 slew violations) and SLVT swap to 22.5% on the global route's wires took setup from -222.5 to -108.1 ps; the setup repair then stopped with EST-0104 (the swaps' marks in the parasitics estimator),16,,,-108.1,-20527,1.5,,,12,33,seventh_pass.rst
grt-13,d95ae39 (work tree),global route of cts-13 with the repair on its wires (flow/grt_repair.tcl): design repair 287 buffers and SLVT swap to 22.5% (setup -222.5 to -108.1 ps); setup repair 161 buffers 415 resizes (-96.6 ps); 297 hold buffers; 0 slew violations; no overflow,16,,,-96.6,-24322,10.0,0,,12,62,seventh_pass.rst
final-6,a4efc66 (work tree),detailed route of grt-13 with the final report (12 threads): 0 DRT violations after eight iterations; first report void (clock nets named as their drivers; SPEF partly unread: -86.9 ps),16,,,-86.9,-22597,0.1,0,0,12,76,seventh_pass.rst
final-6n,65199b1,final-6 with the nets named apart (make -f flow/flow.mk do-net-names: 3446 clock nets and chain 10's old port net) and its final report and GDS again: extracted setup -103.3 ps at SS (cut-through cycle into row 0's sending flags) and hold +1.4 ps at FF; IR drop 1.03%,16,,,-103.3,-28597,1.4,0,0,12,27,seventh_pass.rst
checks-6,65199b1,own checks on final-6n: core_clk insertion and skew 441.7 and 86.0 ps at SS (fail); 361.9 and 72.6 ps at TT (insertion fails); 321.6 and 66.9 ps at FF (pass); output offset 73.0 ps at SS (pass); capture windows 7.8 to 11.7 ps at SS and 4.9 to 7.1 ps at FF (pass); SLVT 22.4%; utilization 67.9%; scan shift 16 of 16 chains,16,,,,,,,,1,17,seventh_pass.rst
full-4,65199b1,signoff run on final-6n (base; stopped when the session ended after 31 minutes with 23 checks judged): equiv crossings rtl gatesim structure pass; lvs clean (pending row to go); drc 4 markers of M6.W.3 on the H-tree's double-width wires; setup -101.8 ps at SS (491 endpoints) and output setup -70.2 ps; hold only in shift -21.7 ps at FF (rst_lg1_n); 75 slew pins at SS; 2 scan ports unbuffered,16,,,-101.8,-27520,-21.7,,,11,31,seventh_pass.rst
handoff-6,65199b1,make handoff HANDOFF_VARIANT=base on final-6n: every view built; LEF check passes; timing model check passes in shift and fails in func at scan_in[8] (setup 260 to 345 ps apart at SS and FF),16,,,,,,,,2,35,seventh_pass.rst
cts-14,cc2cda1 work tree,tree stage as cts-13 with a fanout bound of 48 in the flow SDC and the shift-mode reset hold: its last design repair split 349 nets (548 buffers) after the setup repair and the stage ended at setup -168.3 ps (TNS -119722 ps) at SS and hold -4.9 ps at FF against cts-13's -88.5 ps and +9.6 ps; not used,16,,,-168.3,-119722,-4.9,,,12,43,eighth_pass.rst
grt-14,17f82bc,global route stage on cts-13's tree database with the trunk rule at triple width and the repair at global route extended (five scan port buffers; fanout bound 56 ahead of its setup repair; reset hold as shift times it): -222.5 ps before and -135.2 ps (TNS -39010 ps) after on the global route's wires against grt-13's -96.6 ps; hold +7.1 ps at FF; no slew violation; the split nets' fresh routes put 5678 pins over the slew limit until the second design repair,16,,,-135.2,-39010,7.1,0,,12,78,eighth_pass.rst
handoff-6b,08b84d5,make handoff HANDOFF_VARIANT=f6 (final-6's files) with the read sides' synchronizer bound from the lane group clocks: LEF check passes; timing model check passes at SS and FF in func (4672 figures) and shift (128 figures),16,,,,,,,,2,,eighth_pass.rst
early-s14,08b84d5,signoff run --early on place-13's database with the changed func SDC: lock placement exceptions constrained sdc pass (SIGNOFF PARTIAL),16,,,,,,,,2,9,eighth_pass.rst
final-7,17f82bc,detailed route (0 violations after eight iterations; 69 minutes; 29.7 GB) final report and GDS of grt-14: extracted setup -112.9 ps at SS (TNS -30363 ps; cut-through cycle into row 4's sending flags) and hold +2.2 ps at FF; IR drop 1.04%; the flow's reset bound into the lane group synchronizers -20.3 ps,16,,,-112.9,-30363,2.2,0,0,12,83,eighth_pass.rst
checks-7,9daef62,own checks on final-7 beside full-5: core_clk 442.2 and 92.4 ps at SS (fail); 362.0 and 77.3 ps at TT (insertion fails); 321.1 and 70.3 ps at FF (pass); output offset 75.4 ps at SS; capture windows 8.0 to 12.3 ps at SS and 5.6 to 7.4 ps at FF; SLVT 24.1%; utilization 68.1%; scan shift 16 of 16 chains,16,,,,,,,,4,,eighth_pass.rst
handoff-7,9daef62,hand-off views of final-7 beside full-5: LEF check passes; timing model check passes at SS and FF in func (4672 figures) and shift (128 figures),16,,,,,,,,2,,eighth_pass.rst
handoff-check-test-7,842ffb0,make handoff-check-test on handoff-7's views: a LEF with an obstruction removed and the FF model against the SS flat block both fail as they must,16,,,,,,,,2,10,eighth_pass.rst
full-5,9daef62,make signoff SIGNOFF_BUILD=0 on final-7 (unfinished when recorded after 2 h 14 min; 25 checks judged): slack OPEN setup -111.3 ps at SS (479 endpoints) and output setup -74.6 ps (49 of 573); hold passes in both modes; electrical OPEN 31 slew pins on one net; drc fails only on its stale pending row (deck clean on 94 windows); lvs equiv rtl gatesim crossings structure power ir pass; clocks routing sdc constrained exceptions goals record unjudged,16,,,-111.3,-29340,,,0,11,134,eighth_pass.rst
trial-15,24cddf8,flow to the tree stage on the RTL of d004bf8 with the Gray pointer bound of 901 ps (placement repair off) for the changed own checks: core tree 422.2 ps and 64.0 ps at SS on the placement's estimate over 24515 flops and the 18 macro clock pins (366.7 to 408.0 ps); scan enable into the lane groups -15 to -33 ps on the new bound,16,,,-115.8,-27437,25.5,,,6,,ninth_pass.rst
synth-29,14227eb,synthesis of the RTL with the six mends of the faults found at the ports; size check fails at 154500 logic cells (bar 150000; 158560 at b0cec0c with the first form of the drop mend; 150550 at a7e6b11),16,154500,,,,,,,12,,ninth_pass.rst
backend-checks-test-15,cdcb9de,make -f flow/flow.mk backend-checks-test on trial-15's tree database: capture window (capture flop found by its current name again) clock tree report vt share and the copy without a grant map all fail as they must,16,,,,,,,,2,3,ninth_pass.rst
function-15,45b6ebf,make function: design and twelve bench runs pass; coverage passes; mutants pass both bars with two survivors (overflow synchronizer second stage inverted; test_mode ignored in a reset synchronizer),16,,,,,,,,4,,ninth_pass.rst
place-15,14227eb,placement with the placement repair (600 iterations) of the mended RTL: setup -86.5 ps at SS before the repair and -36.5 ps (TNS -112 ps) after it on the placement's estimate; utilization 67.6%; floorplan check clean and its broken copy fails,16,154500,,-36.5,-112,,,,12,,ninth_pass.rst
cts-15,14227eb,tree stage of place-15: setup -52.4 ps (TNS -2012 ps) at SS and hold +10.0 ps at FF on the placement's estimate; core tree with the 18 SRAM clock pins 436.0/76.5 ps at SS 358.0/62.0 at TT 319.4/55.7 at FF; capture windows 5.7 to 6.6 ps at SS; not routed,16,,,-52.4,-2012,10.0,,,12,41,ninth_pass.rst
early-15,14227eb,signoff run --early on place-15's database: lock placement exceptions constrained sdc pass (the Gray pointer bound of 901 ps in); scan shift 16 of 16 chains in 2623 cycles and its broken-chain test fails chains 3 and 13 as it must,16,,,,,,,,3,12,ninth_pass.rst
grt-15,4af9490,global route stage on cts-15's tree database (RTL of 14227eb): -157.0 ps before the repair; -262.1 ps after the design repair (fanout bound 56: fresh routes of the split nets); -110.4 ps after the SLVT swap (25.3%); -75.8 ps (TNS -7131 ps) after the setup repair at its 300 iterations on the global route's wires; hold +4.0 ps at FF after 230 hold buffers; no slew violation; no overflow,16,,,-75.8,-7131,4.0,0,,12,56,tenth_pass.rst
final-8,4af9490,detailed route (1 violation after sixteen iterations: M3 spacing between net _027461_ and bank 6's SRAM; 60 minutes; 29.8 GB) final report and GDS of grt-15: extracted setup -86.0 ps at SS (TNS -7367 ps; cl_data[510] and row 0's beat registers) and hold -0.3 ps at FF (one scan input); IR drop 0.95% on VDD and 1.09% on VSS; the flow's reset bound into the lane group synchronizers -10.2 ps,16,,,-86.0,-7367,-0.3,0,1,12,75,tenth_pass.rst
checks-8,b428d9b,own checks on final-8 beside full-6: core_clk 465.9 and 108.4 ps at SS 382.6 and 91.3 at TT 339.5 and 82.7 at FF (fail at every corner); output offset 90.9 ps at SS (fail) 76.3 at TT 69.4 at FF; capture windows 6.1 to 9.7 ps at SS and 3.8 to 5.4 ps at FF; SLVT 25.2%; utilization 70.6% (fail); scan shift 16 of 16 chains in 2623 cycles,16,,,,,,,,4,,tenth_pass.rst
handoff-8,b428d9b,hand-off views of final-8 beside full-6: LEF check passes (1183 pins; M1 to M7 obstructed); timing model check passes at SS and FF in func (4672 figures) and shift (128 figures) within 3 ps,16,,,,,,,,2,,tenth_pass.rst
tree2,f8f9fd1,core tree probe on place-15's placed database with the seven-stage tree of flow/clock_tree.tcl (gates and matching buffers clock their flops; region buffers of five taps): 416.0 and 67.8 ps at SS 345.1 and 58.6 at TT 311.6 and 55.4 at FF on the placement estimate (tree0 443.0 and 76.2 at SS); 394.7 and 62.3 ps at SS on the global route estimate; no clock pin over 60 ps; 757 buffers and 2173 gates and copies,16,,,,,,,,2,,clock_tree_design.rst
handoff-check-test-8,c4ba7f4,make handoff-check-test on handoff-8's views: a LEF with a moved pin and one with an obstruction removed and the FF model against the SS flat block all fail as they must,16,,,,,,,,2,3,tenth_pass.rst
area-1,60c7a4f,synthesis of the RTL of 14227eb with its hierarchy kept (Yosys; typical RVT libraries; the flow's delay script; not the flow): 22989 um2 of which queues 7430 (464 each); output 5501; delineators 4725; grant table 3021; grant engine 820; capture units 768,16,162697,22989,,,,,,1,6,eleventh_pass.rst
synth-area-1,60c7a4f,flow synthesis of the RTL of 14227eb with the kit's area script in place of the project's delay script: more cells and more area than the delay script (169403 and 25541),16,184920,26110,,,,,,2,6,eleventh_pass.rst
synth-area-2,60c7a4f,flow synthesis of the RTL of 14227eb with clock gates from four flops instead of sixteen: 878 gates; 27 um2 less,16,168715,25514,,,,,,2,6,eleventh_pass.rst
ci-probe-a,4f6bb0a,test command's flow through placement on the set-aside grant alone (main 60c7a4f and the patch): synthesis 185504 cells and 27489 um2; placed utilization 73.0% (the floorplan check failed it at 70%); not routed,16,185504,27489,,,,,,6,,eleventh_pass.rst
place-probe-a,4f6bb0a,placement with the placement repair of the set-aside grant alone: setup -474.4 ps after detailed placement; -178.7 ps after the SLVT swap; -87.7 ps (TNS -14112 ps) after the repair (place-15: -36.5 ps); worst path from a read side's pointer through the cut-through cycle into row 1's beat register; its tree stage was stopped,16,185504,27489,-87.7,-14112,-0.4,,,8,,eleventh_pass.rst
function-16,b55e606,make function's items on the merged set-aside grant and read pace: twelve runs pass (23.5 s of simulation); coverage 99.64% of lines and 99.40% of branches; mutants 27 of 30 and 17 of 20 (survivors: entry_words; sync; reset synchronizer test mode; two in the set-aside grant; the dropped term of the read ahead),16,,,,,,,,4,,eleventh_pass.rst
synth-30,b55e606,flow synthesis of the RTL with the set-aside grant and the read pace mend,16,191464,28125,,,,,,12,,eleventh_pass.rst
place-16,b55e606,placement with the placement repair (600 iterations): setup -633.8 ps after detailed placement; -297.6 ps after the SLVT swap (21.3%); -164.5 ps (TNS -16853 ps) after the repair and -163.0 ps on the placed estimate (head_present to row_close_waiting in bank 1's first queue; cl_lanes[3] -117.1 ps); hold -8.1 ps; utilization 74.4% (the floorplan check of b55e606 failed it); its tree stage was stopped,16,191464,28125,-163.0,-5518,-8.1,,,12,58,eleventh_pass.rst
function-17,51ed8f6,"make function's items on the current RTL (the set-aside grant released in place of a finished dropped head): twelve runs pass; coverage 99.645% of lines and 99.395% of branches; mutants 27 of 30 and 17 of 20; make known-misses: leaf_wait fails as its one slot reads 45.53 and 44.22 cycles (2 errors)",16,,,,,,,,4,,eleventh_pass.rst
ci-18,c8c5b0e,"test command (.ci/run with 4 flow and 4 sign-off threads, empty HOME, beside place-16): pass in 53 minutes; placed utilization 74.4% reported as the listed miss; early sign-off 4 items pass; scan shift 16 of 16 chains on the placed netlist in 2847 cycles and its broken-chain test fails as it must; function items pass (mutants 27 of 30 and 17 of 20)",16,,,,,,,,4,53,eleventh_pass.rst
cts-16,b55e606,"tree stage of place-16 (run at six threads after the stage was stopped once): seven-stage core tree 419.7 and 59.7 ps before legalization; 413.6 and 61.0 ps at SS with the 18 SRAM clock pins on the placement estimate (insertion fails; skew passes); output offset 54.8 ps; setup -159.0 ps (TNS -19462 ps) at SS and hold +9.5 ps at FF after its repairs (246 hold buffers); not routed",16,,,-159.0,-19462,9.5,,,6,55,eleventh_pass.rst
ci-19,2e5c03f,"test command (.ci/run as committed, 6 flow and 8 sign-off threads, empty HOME, beside the tree and global route stages of place-16): pass in 56 minutes; placed utilization 74.3% reported as the listed miss; early sign-off 4 items pass; scan shift 16 of 16 chains; function items pass",16,,,,,,,,6,56,eleventh_pass.rst
grt-16,b55e606,"global route of cts-16 at six threads (a probe; its RTL lacks the deadlock's release): no overflow after the extra iterations; M2 64.4% M3 70.3% M4 48.5% M5 49.5% M6 30.3% M7 29.2% of their resources (grt-15: 60 67 42 45 23 25); 2095148 um of wire; the route took 498 seconds; its repair on the global route's wires read -366.5 ps at SS and hold -0.1 ps at FF after the design repair and the SLVT swap (grt-15: -110.4 ps) with 7781 slew violations on the global route's estimate and was stopped in its setup repair",16,,,,,,0,,6,,eleventh_pass.rst
function-18,ae6e0ce,"make function's items with the review's finding G1 fixed (a finished dropped head issues no read while a set-aside grant is ready) and the widths run's third map storing 100 words behind the dropped grant (633 errors without the fix): lock design and twelve runs pass; coverage 99.64% of lines and 99.40% of branches; mutants 27 of 30 and 17 of 20; leaf_wait_latency_cycles 4.53",16,,,,,,,,10,,eleventh_pass.rst
ci-20,a1fdaff,"test command (.ci/run as committed, 6 flow and 8 sign-off threads, empty HOME, alone on the machine): pass in 50 minutes; placed utilization 74.6% reported as the listed miss; early sign-off 4 items pass; scan shift 16 of 16 chains and its broken-chain test fails as it must; function items pass",16,,,,,,,,6,50,eleventh_pass.rst
function-19,a61e915,"make function's items with the review's findings G2 and G3 fixed and their phases in the widths run (sixth and seventh maps) and the queue restructure in the design: lock design and twelve runs pass; coverage 99.65% of lines and 99.41% of branches; mutants 26 of 30 and 17 of 20 (new survivors 0: the bank-empty prediction of a released share while a pair is written, and 19: the stored count of the fourth descriptor entry)",16,,,,,,,,6,,twelfth_pass.rst
function-20,a83509c,"make function's items with two phases of the errors run that catch survivors 0 and 19 (88 and 31 errors on hand-mutated copies): lock design and twelve runs pass; coverage 99.65% and 99.41%; mutants 28 of 30 and 17 of 20 (survivors 11 14 93 95 105 remain)",16,,,,,,,,4,,twelfth_pass.rst
synth-31,953342c,flow synthesis of the RTL with the review's findings G2 and G3 fixed and the queue restructure,16,197237,28710,,,,,,12,6,twelfth_pass.rst
place-17,953342c,"placement with the placement repair (600 iterations): setup -253.9 ps after the SLVT swap (21.1%) and -73.4 ps (TNS -9806 ps) after the repair on the placed estimate (read sides to the output's beat registers, the cut-through cycle; the queues' closing flags no longer lead); hold -3.6 ps; utilization 75.9% (a listed miss)",16,197237,28710,-73.4,-9806,-3.6,,,12,50,twelfth_pass.rst
grt-probe-1,b55e606,"probe on cts-16's tree database (3 threads): global route -409.2 ps (TNS -168676 ps) and 523 slew violations; repair_design with the fanout bound of 56 -325.1 ps (TNS -413879 ps) and 8432 slew violations before legalization (6660 of them on scan enable pins of split nets); after the incremental route -368.3 ps (TNS -472694 ps); no flow change made",16,,,-368.3,-472694,,,,3,67,twelfth_pass.rst
cts-17,953342c,"tree stage of place-17: setup -145.5 ps at SS before its repairs and -223.7 ps (TNS -98658 ps) after the scan chains' reorder by leaf driver (no SLVT swap: 23.0% against the stage's 22% bound); -95.6 ps after the setup repair and -99.4 ps (TNS -25562 ps) after the hold repair at SS, hold +24.8 ps at SS and +7.1 ps at FF on the placement estimate; seven-stage core tree 416.5 ps and 71.6 ps at SS with the 18 SRAM clock pins (insertion fails; skew passes); output offset 55.9 ps; capture windows 10.9 to 19.4 ps at SS",16,,,-99.4,-25562,7.1,,,12,50,twelfth_pass.rst
ci-21,a61e915,"test command (.ci/run as committed, 6 flow and 8 sign-off threads, empty HOME, beside the tree and global route stages of place-17): pass in 49 minutes; placed utilization 75.9% reported as the listed miss; early sign-off 4 items pass; scan shift 16 of 16 chains and its broken-chain test fails as it must; function items pass",16,,,,,,,,6,49,twelfth_pass.rst
grt-17,953342c,"global route of cts-17 with M4 to M7 at an adjustment of 0.2 (stopped before detailed routing): no overflow after the extra iterations; M2 66.2% M3 72.7% M4 51.5% M5 54.2% M6 34.4% M7 32.7%; 2224382 um of wire; -719.5 ps (TNS -507406 ps) at SS and -411.7 ps at FF before its repair, from nets across the macro column routed several hundred micrometres round it (net83169: 36 um of pins, 66.3 fF, 241.7 ps of wire); -795.7 ps after the design repair, -573.6 ps after the SLVT swap, -354.4 ps (TNS -71257 ps) after the repair; hold +8.2 ps at FF; 59 slew violations",16,,,-354.4,-71257,8.2,0,,12,66,twelfth_pass.rst
grt-probe-2,953342c,"global route probes of cts-17's tree database with the first probe's pin access (6 threads each): M6 at 0.0 and M7 at 0.05 read -92.1 ps (TNS -17540 ps) at SS and +100.2 ps at FF before any repair, 131 slew violations, 2082717 um of wire, no overflow (M6 26.9%); with M2 at 0.35 and M4 at 0.1 as well -88.6 ps, 244 slew violations; the first setting went into the flow",16,,,-92.1,-17540,,0,,6,14,twelfth_pass.rst
grt-18,80547fc,"global route stage of cts-17 with M6 at 0.0 and M7 at 0.05 (stopped in its repair): no overflow; M2 64.5% M3 69.9% M4 45.4% M5 47.0% M6 26.9% M7 26.6%; 2082717 um of wire; the route took 242 seconds; -92.1 ps (TNS -17540 ps) at SS and +100.2 ps at FF before its repair, 131 slew violations; the design repair with the fanout bound of 56 took it to -430.9 ps (TNS -406525 ps) and 8553 slew violations, -189.4 ps after the SLVT swap; stopped, the fanout bound removed",16,,,-189.4,-51451,1.0,0,,12,22,twelfth_pass.rst
grt-19,dd123c9,"global route stage of cts-17 with M6 at 0.0 and M7 at 0.05 and the repair at global route without a fanout bound: no overflow; 2082717 um of wire; -92.1 ps before the repair, -91.9 ps and no slew violation after its design repair (144 buffers), -50.1 ps (TNS -5212 ps) after the SLVT swap to 25.3%, -42.1 ps after the setup repair (240 buffers), -42.1 ps (TNS -5441 ps) at SS and hold +30.0 ps at SS and +10.0 ps at FF after the hold repair (156 buffers) and the last design repair; no slew or capacitance violation on its estimate",16,,,-42.1,-5441,10.0,0,,12,63,twelfth_pass.rst
final-9,dd123c9,"detailed route of grt-19 (0 violations after eight iterations: 92215 20755 18352 1080 192 13 9 9 0; 61 minutes; 33.4 GB), fill, final database, extraction and GDS: extracted setup -74.0 ps at SS (TNS -14265 ps; cl_data outputs lead, the worst 20 of the group all client data outputs) and hold +1.8 ps at FF, +26.6 ps at SS; IR drop 7.01 mV on VDD and 7.48 mV on VSS in the flow's analysis at SS (final-8: 5.97 and 6.86 mV); sign-off not run",16,,,-74.0,-14265,1.8,0,0,12,75,twelfth_pass.rst
function-21,39aa7a2,"make function's items on the RTL with the head-present mend and the urgent order and the bench with the widths run's eighth and ninth maps: lock design and twelve runs pass; coverage 99.66% and 99.41%; mutants 27 of 30 and 17 of 20 (survivor 10 new: bank 7's read_priority stuck at 1, which the widths run caught before the urgent order through a latency bound; survivors 11 14 93 95 105 remain); leaf_wait 4.25 and 44.53 cycles, prefetch_wait 4.48 and 40.11",16,,,,,,,,4,,thirteenth_pass.rst
function-22,abb0464,"make function's items with the widths run's check of the beat spacing of a grant on one bank's two subcarriers (6 cycles after a beat whose words were stored; 12 to 15 of 16 beats at 7 cycles with the read port's alternation stuck in any one bank, scratch copies): lock design and twelve runs pass; coverage 99.66% and 99.41%; mutants 28 of 30 and 17 of 20 (survivor 10 caught; survivors 11 14 93 95 105 remain)",16,,,,,,,,4,,thirteenth_pass.rst
synth-32,5e9d753,flow synthesis of the RTL with the head-present mend and the urgent order,16,197851,28738,,,,,,12,6,thirteenth_pass.rst
place-18,5e9d753,"placement with the placement repair (600 iterations): setup -174.4 ps after the SLVT swap (21.3%) and -83.7 ps (TNS -13439 ps) after the repair on the placed estimate (the output's beat registers lead, the cut-through cycle); utilization 76.0% (33,488 um2 in report_design_area; a listed miss)",16,197851,28738,-83.7,-13439,,,,12,,thirteenth_pass.rst
cts-18,5e9d753,"tree stage of place-18 with the seven-stage designed tree, its repairs on the placement estimate, the scan reorder and the capture deskew: setup -212.4 ps after the tree, -84.2 ps (TNS -23176 ps) at SS after its repairs; hold +24.4 ps at SS and +7.4 ps at FF; 1,383 scan inputs got a hold cell; 46 minutes in its post-tree hook",16,,,-84.2,-23176,7.4,,,12,,thirteenth_pass.rst
grt-20,5e9d753,"global route stage of cts-18 (M6 at 0.0, M7 at 0.05; repair without a fanout bound): no overflow; M2 64.3% M3 69.7% M4 44.9% M5 46.4% M6 27.1% M7 26.5%; 2073050 um of wire; -97.7 ps (TNS -18406 ps) before and after its design repair (201 buffers, 114 slew violations mended), -64.3 ps (TNS -6776 ps) after the SLVT swap to 25.4%; the setup repair stalled at its own -64.2 ps (171 buffers, 379 resizes, 1146 iterations, 29 minutes) and its legalization and incremental global route left -95.5 ps; after the hold repair and the last design repair -95.6 ps (TNS -17271 ps) at SS, hold +27.9 ps at SS and +10.0 ps at FF, no slew or capacitance violation on its estimate",16,,,-95.6,-17271,10.0,0,,12,73,thirteenth_pass.rst
final-10,5e9d753,"detailed route of grt-20 (0 violations after eight iterations: 93540 20797 17701 1056 160 17 1 0; 64 minutes; 32.2 GB peak), fill, final database, extraction and GDS: extracted setup -114.9 ps at SS (TNS -26391 ps; u_output.beat[0][7] and the sending flags of row 5 lead, the cut-through cycle) and hold +2.0 ps at FF, +27.9 ps at SS; IR drop 6.24 mV on VDD and 5.94 mV on VSS in the flow's analysis at SS; 79% in report_design_area after routing; the whole flow took 248 minutes; sign-off not run",16,,,-114.9,-26391,2.0,0,0,12,248,thirteenth_pass.rst
ci-22,2da2ac8,"the test command (.ci/run, make ci FLOW_CORES=6 SIGNOFF_CORES=8) on a clean work tree with an empty HOME: model test, four-state check and its self-test, the function items (twelve runs, coverage, mutants 28 of 30 and 17 of 20), synthesis and placement, the floorplan check (76.0%, the listed miss) and its test, the early sign-off run, the scan shift through 16 chains and its self-test all pass",16,,,,,,,,6,50,thirteenth_pass.rst
full-7,75e1fe4,"make signoff SIGNOFF_BUILD=0 SIGNOFF_CORES=9 on final-10: SIGNOFF FAIL with 23 checks passing; routing and clocks fail only on their pending rows, which are removed (no routing violation; port register skew and clock pin slew pass); open: slack (setup -113.5 ps at SS, 484 of 63607 endpoints, 20.41 ns; output setup -73.7 ps, 262 of 573 outputs), electrical (12 slew pins on one net, worst 0.3252 ns) and size (179980 cells); hold passes in both modes at every corner; drc lvs ir power equiv gatesim (24) crossings rtl mutants coverage bench pass; the ECO stage ran beside it for part of its time",16,,31564,-113.5,-20410,2.1,,0,9,228,fourteenth_pass.rst
checks-9,75e1fe4,own checks on final-10 beside full-7: core_clk insertion 409.1 ps at SS (fail) 337.2 at TT 301.2 at FF; skew 73.7 ps at SS 61.5 at TT 56.3 at FF (pass); output offset 69.0 ps at SS 58.7 at TT 54.5 at FF (pass); capture windows 11.2 to 32.5 ps at SS and 7.0 to 16.0 ps at FF; SLVT 25.4%; utilization 78.7% (fail); scan shift 16 of 16 chains in 2848 cycles,16,,,,,,,,4,,fourteenth_pass.rst
handoff-9,75e1fe4,hand-off views of final-10 beside full-7: LEF check passes (1183 pins; M1 to M7 obstructed); timing model check passes at SS and FF in func (4672 figures) and shift (128 figures) within 3 ps,16,,,,,,,,2,,fourteenth_pass.rst
eco-6,fa6cf23,"ECO stage on final-10 (make -f flow/flow.mk do-eco; ECO script at 4 threads, route at 6): SLVT swap 913 cells (25.4% to 25.8%), chain bypass 55 loads moved and 10 buffers removed on 536 failing paths, 120 scan-input and 7 macro-input delay cells and 15 hold buffers, no slew repair needed on the timer's figures; 143 cells changed and 2732 nets routed again (the swapped cells' nets too); the detailed route stopped twice on DRT-1231 and once for memory beside full-7, then ended clean after nine iterations (15018 to 0; 30.9 GB); the flow's final report on the new extraction reads setup -93.3 ps at SS (TNS -14.9 ns; row 5's sending flags) and hold +9.8 ps at FF; not signed off",16,,,-93.3,-14910,9.8,,0,6,,fourteenth_pass.rst
eco6-partial,898cf46,"signoff run --only slack,electrical,routing -D variant=eco on eco-6 (unfinished when recorded after 64 minutes; routing not judged): slack OPEN setup -91.0 ps at SS (401 of 63607 endpoints, 12.79 ns) and output setup -59.8 ps (112 of 573, 1.56 ns), hold passes in both modes at every corner; electrical no pin over a limit (worst slew 0.2975 ns at SS), failing only on the pending row ubd:electrical",16,,,-91.0,-12790,,,,10,64,fourteenth_pass.rst
ci-23,7a05bf3,"the test command (.ci/run, make ci FLOW_CORES=6 SIGNOFF_CORES=8) on a clean clone with an empty HOME: model test, four-state check and its self-test, the function items (twelve runs including the errors run's eighth map, coverage 99.66% and 99.41%, mutants 28 of 30 and 17 of 20; survivors 11 14 93 95 105), synthesis and placement, the floorplan check (76.0%, the listed miss) and its test, the early sign-off run, the scan shift through 16 chains and its self-test all pass; synthesis 20.8 minutes at one core",16,,,,,,,,6,146,fifteenth_pass.rst
