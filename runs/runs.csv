run,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2)
place-01,placement,-17.551,-20711.8,-0.245,not run,not run,2909083
place-02,placement,-11.224,-17019.8,-0.245,not run,not run,2909083
place-03,placement,-10.698,-16617.0,-0.239,not run,not run,2908976
place-04,placement,-11.678,-16090.2,-0.241,not run,not run,2910692
resize-01,timing repair,-6.129,-12497.2,-0.241,not run,not run,2915321
resize-02,timing repair,-3.224,-1480.7,-0.241,not run,not run,2943504
cts-01,clock tree,-3.570,-1300.7,-2.066,not run,not run,3086132
place-05,placement,-5.250,-6683.7,-0.243,not run,not run,3027982
resize-03,timing repair,-2.726,-82.9,-0.243,not run,not run,3055273
groute-01,global route,not run,not run,not run,1784,not run,3086132
ci-01,placement (CI),-5.891,-5525.0,-0.242,not run,not run,3031595
resize-04,timing repair,-2.570,-203.3,-0.242,not run,not run,3058778
cts-02,clock tree,-1.865,-47.0,0.023,not run,not run,3258774
groute-02,global route,-11.080,-805.1,-9.944,0,not run,3262147
resize-05,timing repair (frozen RTL),-6.977,-159.0,-0.221,not run,not run,3251442
cts-03,clock tree (frozen RTL),-2.080,-108.4,0.040,not run,not run,3384989
droute-01,detailed route (RTL c99fd50),-11.080,-804.7,-2.588,0,0,3262147
groute-03,global route (frozen RTL; wide rail stacks),not run,not run,not run,929,not run,3384989
cts-04,clock tree (frozen RTL; SRAMs on tracks),-1.964,-31.2,0.034,not run,not run,3381144
groute-04,global route (frozen RTL; SRAMs on tracks),-4.193,-644.8,-0.294,0,not run,3383942
ci-02,placement (CI),-4.677,-4672.3,-0.217,not run,not run,3222669
droute-02,detailed route (frozen RTL),-2.275,-355.8,-0.571,0,0,3384192
signoff-01,sign-off (frozen RTL),-13.389,not run,-3.452,0,0,3384192
eco-01,ECO on the routed database (not taken),-5.108,-275.3,-0.031,0,0,not run
signoff-02,sign-off in full (frozen RTL; droute-02),-20.427,not run,-3.452,0,density only (3 of 10 deck items pass),3384192
eco-02,ECO on its own extraction (failed: EST-0104; RSZ-0074; GRT-0703),-6.683,-857.4,-0.270,not run,not run,not run
groute-05,global route with repair (clock tree moved by legalizing),-3.718,-226.8,-0.715,0,not run,3404465
groute-06,global route with repair (clock tree held),-1.887,-51.5,-0.297,0,not run,3402166
droute-03,detailed route of groute-05 (extracted),-3.386,-215.8,-0.297,0,0,3404612
droute-04,detailed route of groute-06 (extracted),-1.718,-44.1,-0.303,0,0,3402329
signoff-03,sign-off in parts (droute-04),-13.298,not run,-3.413,0,fill shapes 2593 (deck unfinished),3402329
ci-03,placement (CI),not run,not run,not run,not run,not run,3222669
sdc-01,sign-off timing of droute-04 with the new constraints,-1.414,not run,-3.413,not run,not run,3402329
resize-06,placement (RTL 42f9572),-2.166,-400.9,-0.231,not run,not run,3282769
cts-05,clock tree and shift hold (RTL 42f9572),-2.021,-552.6,0.022,not run,not run,3415730
ci-04,placement (CI),not run,not run,not run,not run,not run,not run
groute-07,global route with repair (RTL 42f9572),-1.330,-120.7,-0.266,0,not run,3468468
handoff-01,hand-off views (droute-04),not run,not run,not run,not run,not run,3402329
drc-01,DRC of droute-04 with the new fill,not run,not run,not run,not run,0,3402329
droute-05,detailed route of groute-07 (extracted),-1.302,-264.4,0.008,0,0,not run
eco-04,ECO route found on a small routed block (chip not run),not run,not run,not run,not run,not run,not run
place-06,placement and shift hold (chains from rx_clk heads; timing-driven placement tried),-2.166,-379.5,-0.235,not run,not run,3283020
groute-08,global route with repair (pass C2: chains from rx_clk heads),-1.302,-60.7,0.103,0,not run,3464385
droute-06,detailed route of groute-08 (extracted),-1.603,-472.4,-0.030,0,0,3464500
eco-05,ECO on droute-06 (extracted; 180 cells; 451 nets routed),-1.585,-452.2,0.027,0,0,not run
signoff-04,sign-off timing of pass C2 after the ECO stage (LVS on the database before it),-1.585,-431.6,0.031,0,not run,3464500
ci-05,placement (CI; RTL 8081fc4),not run,not run,not run,not run,not run,3256288
ci-06,placement (CI; RTL 99549fc),not run,not run,not run,not run,not run,not run
signoff-05,DRC and LVS of pass C2's final GDS (after the ECO stage),not run,not run,not run,not run,0,3464500
groute-09,global route (pass E: RTL 99549fc; stopped in hold repair),-2.673,-132.7,not run,0,not run,not run
groute-10,global route (pass F: long wires repaired at resize),-2.078,-242.9,-0.313,0,not run,3488214
droute-07,detailed route of groute-10 (pass F; extracted),-2.447,-82.8,-0.122,0,0,3488366
eco-06,ECO on droute-07 (pass F; extracted; 180 cells; 420 nets routed),-1.962,-33.1,-0.129,0,0,3489856
eco-07,ECO on droute-07 (closing commit; clock sink buffers, hold-cell trimming, weak-driver buffers; 295 cells; 642 nets routed),-1.955,-32.1,-0.127,0,0,3491237
signoff-06,sign-off timing of pass F final (eco-06),-0.266,not run,-0.085,0,not run,not run
ci-07,placement (CI; commit ed45aac),not run,not run,not run,not run,not run,not run
signoff-07,closing make signoff (droute at 8ffdef4; ECO stage onward at ac313fc; SIGNOFF FAIL: crossings 15/16; setup open),-0.239,not run,0.038,0,0,3491237
eco-08,ECO trial on the closing routed database (sink swaps up fan-out trees; signal 11 before the first edit),not run,not run,not run,not run,not run,not run
release-01,signoff run --release on the closing build (SIGNOFF FAIL: slack; 29 checks pass),-0.239,not run,0.038,0,0,3491237
ci-08,placement (CI; commit cdfcfe9; exit 0 in 1624 s),not run,not run,not run,not run,not run,not run
signoff-08,closing make signoff from a clean clone of 8723e66 (SIGNOFF OPEN: 28 pass; setup open; netlist checks and hand-off pass),-0.239,not run,0.038,0,0,3491237
rtl-fill-02,RTL bench (dense_jumps and sparse_dense join the bench; line bound carried across lines),not run,not run,not run,not run,not run,not run
ci-09,placement (CI; commit 69305aa; exit 0 in 1765 s),not run,not run,not run,not run,not run,not run
droute-08,final database and sign-off timing of the release 1.1 RTL (3b73795; flow 4b77c71; ECO stage; not a closing run),0.014,not run,0.015,0,0,not run
mutants-03,RTL bench and mutants (28aba39: window case past the window; make mutant-proofs; make scan-gate-sim; all 26 of 30),not run,not run,not run,not run,not run,not run
ports-01,output port timing of droute-08's ECO database in one- and two-corner sessions (two-corner capture path takes fast delays),-1.453 (two corners) / +3.319 (slow alone),not run,not run,not run,not run,not run
ci-10,placement (CI; commit 3394894; exit 0 in 2690 s on three cores),not run,not run,not run,not run,not run,not run
gatesim-01,gate-level spi run on the closing run's final netlist with the bench fix (0669e76): BENCH PASS from seeds 1 to 3 and all ones,not run,not run,not run,not run,not run,not run
signoff-09,closing make signoff from a clean clone of f2e92a0 (SIGNOFF FAIL: 27 pass; gatesim final/test=spi fails (bench defect, fixed in 0669e76); mutants open 25 of 30),0.014,not run,0.015,0,0,3549328
signoff-10,closing make signoff from a clean clone of bed8bc1 (SIGNOFF PASS: 29 pass; layout of signoff-09 byte for byte; the release run beside it was ended by the out-of-memory killer),0.014,not run,0.015,0,0,3549328
rtl-fill-03,RTL fill sweep (sixteen fill queue entries; spread 1-24 passes; 64-pixel family 1-25: lane times within bound; header after 24 jumps 272 against 271),not run,not run,not run,not run,not run,not run
link-rule-01,link rule 2 on the RTL bench (LANES 3: 29305 to 43313 lines/s dense and 29193 to 41369 with C at 1 bit per change; LANES 4 unchanged: 51607 and 54763 in the sign-off bench),not run,not run,not run,not run,not run,not run
link-rule-02,link rule 2 counts the line being sent with fewer than 4 lanes (LANES 3 on lines of 2048 changes: 39686 to 42242 lines/s with C at 1 bit per change and 42132 to 42472 dense; LANES 4 unchanged),not run,not run,not run,not run,not run,not run
rtl-code-error-01,RTL bench (errors case: data ending inside a line after six zeros or an EOL is a code error; the old RTL fails it with BAND_ERROR 0x0ff3 for 0x0cbf),not run,not run,not run,not run,not run,not run
mutants-04,mutant draw on the release 1.2 RTL (26 of 30; control 16 of 20 after the errors case gains sparse bands that catch survivor 95; coverage 98.6%/97.4%),not run,not run,not run,not run,not run,not run
droute-09,final database of the release 1.2 RTL (e206be0; ECO rejected; sign-off without DRC: SIGNOFF FAIL with 21 passing; setup and hold are sign-off figures),-0.621,not run,-0.646,0,not run,3608882
ci-11,make ci from a clean clone of 9427581 (.ci/run exit 0 in 32 min on eight cores; bench 17/17; early 4/4; scan gate check passes),not run,not run,not run,not run,not run,not run
ci-12,make ci from a clean clone of a882b04 (.ci/run exit 0 in 34 min on eight cores),not run,not run,not run,not run,not run,not run
eco-09,ECO stage on droute-09 with the output registers left out of its judgement (accepted; 148 cells; sign-off slack/clocks/electrical only; not a release layout),0.066,not run,-0.646,0,0 (router),not run
rtl-fill-04,RTL fill sweep and bench (descriptor before its fills; 64-pixel family headers within changes plus 16 from 1 to 23 jumps and 264 against 262 at 24; bench 17/17; mutants 26 of 30 and 16 of 20; coverage 98.6%/97.4%),not run,not run,not run,not run,not run,not run
ci-13,make ci from a clean clone of 2699d9a (.ci/run exit 0 in 37 min on four cores; bench 17/17; mutants 26/30 and 16/20 with the earlier survivors; expander bench 6/6; scan shift 8 chains of 1483 to 1488 with 11 lockup latches),not run,not run,not run,not run,not run,not run
droute-10,layout of the frozen release 1.2 RTL (d0588a6; flow ea7b287; ECO accepted; sign-off without DRC and LVS: every check run passes; not a closing run),0.001,not run,0.006,0,0,not run
link-rule-03,three and four lanes on lines of 2048 changes over every alignment of the planes' lines (LANES 3: slowest plane 37722 at worst dense and 42242 with C at 1 bit per change; LANES 4: 54862 to 56802; 144 runs pass),not run,not run,not run,not run,not run,not run
ci-15,make ci from a clean clone of e17930d (.ci/run exit 0 in 44 min on four cores beside the closing sign-off),not run,not run,not run,not run,not run,not run
signoff-11,closing steps of make signoff in a clean clone of 2dc801e on the build of droute-10 (SIGNOFF PASS: 29 pass; DRC 0 in 8067 s; LVS 29/29; MBIST variant and netlist checks and hand-off pass),0.001,not run,0.006,0,0,3623234
release-02,signoff run --release on the build of signoff-11 from the clean clone of 2dc801e (SIGNOFF PASS: 30 pass incl. record 17/17; DRC 3224 s; LVS 4660 s),0.001,not run,0.006,0,0,3623234
ci-16,make ci from a clean clone of a9bfbed (.ci/run exit 0 in 32 min on four cores; named mutants 1 caught; antenna probes as expected),not run,not run,not run,not run,not run,not run
named-mutants-01,RTL bench with the errors case's bad-code bands and the lines run's empty bands (bench 17/17; make named-mutants catches both faults; fails with the old errors case),not run,not run,not run,not run,not run,not run
ci-17,make ci from a clean clone of 4898a4b (.ci/run exit 0 in 41 min on three cores beside the global-route stage; named mutants 2 caught; antenna probes as expected),not run,not run,not run,not run,not run,not run
droute-11,layout of the frozen RTL with SRAM diodes (first start: diodes ahead of the repair; -4.812 ns at lane 3's A_DIN[10]; stopped. Second: diodes after the repair; ECO with four SRAM clock buffers accepted; not a closing run),0.030,not run,0.010,0,0,3648053
signoff-12,closing make signoff steps on droute-11's build at 7bb980b (SIGNOFF PASS: 29 pass; DRC 0 in 6387 s; LVS 29/29; antenna-strict 0 gates over 220; MBIST variant and netlist checks and hand-off pass),0.030,not run,0.010,0,0,3648053
ci-18,make ci from a clean clone of 5b62b50 (.ci/run exit 0 in 29 min on eight cores; named mutants 2 caught; antenna probes as expected),not run,not run,not run,not run,not run,not run
