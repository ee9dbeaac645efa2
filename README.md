# Goldenrod-MMR

Goldenrod-MMR is an MMR (ITU-T T.6) raster decoder chip for an inkjet press,
in IHP SG13G2 at 118 MHz. Bands of the four CMYK planes arrive interleaved in
tagged bursts on a 16-bit link, wait in one queue per lane in a shared SRAM,
and are decoded by four lanes into 2,048-pixel raster lines, which leave on a
16-bit output port with a forwarded clock. The chip has 13 SRAMs, 75 pads, an
SPI register port, an IEEE 1149.1 TAP with a boundary register, March C-
MBIST on every SRAM, and eight scan chains, on a die of 3,242.6 um square.

![Routed layout of pass C2 after the ECO stage (runs/eco-05): pads, the
central column of eight 512x64 SRAMs, the turned queue SRAM on the west
edge, the raster SRAMs on the east edge and the empty northeast
keep-out](runs/routed.png)

The chip is not signed off, and no run of `make signoff` has been made at
one commit yet. The RTL is frozen at commit 99549fc, whose dispatcher picks
a first burst's lane a cycle before its decision (runs/rtl-dispatch-01).
That RTL has passed the bench, coverage, mutants and the size check, and
was placed as passes E and F (runs/groute-09), and pass F was routed and repaired by the ECO stage (runs/droute-07, runs/eco-06) but not yet signed off. The routed and
signed-off figures below come from pass C2, the RTL before two freezes
(42f9572): routed, repaired by the ECO stage and judged by the sign-off in
parts, timing in signoff-04 and again with the current constraints, and
DRC, LVS, power and drop in signoff-05. Rows that name older runs come from
the first freeze (commit cabaf2a). The open items stand in
`signoff/pending`.

## Targets

| target | required | measured | run |
|---|---|---|---|
| press throughput, dense halftone, four planes | at least 50,000 lines/s | 51,607 lines/s | bench on RTL 99549fc |
| press throughput, plane C at 1 bit per change and M, Y, K at 3 | at least 50,000 lines/s | 54,763 lines/s | bench on RTL 99549fc |
| setup at the slow corner, placed, ideal clocks | worst slack no worse than -0.42 ns (5% of the period) | RTL 99549fc: -1.55 ns (pass F), -0.97 ns in the engine's flag path and no dispatcher endpoint on pass E, 44 failing endpoints against 480 on pass C2 | runs/rtl-dispatch-01, runs/groute-09 |
| setup at the slow corner, routed (flow's extraction) | met | pass F (RTL 99549fc): -2.447 ns before the ECO stage and -1.962 ns after it (TNS -33.1 ns against pass C2's -452 ns), lane 3's expander behind one late leaf clock; 0 router violations, 0 antenna nets. Pass C2: -1.585 ns after the ECO stage | runs/droute-07, runs/eco-06, runs/eco-05 |
| setup at the slow corner, global route (estimate) | met after routing | pass F (RTL 99549fc): -2.078 ns, lane 3's clock gate and the registers of one lane 3 leaf whose parent clock net reads 1.1 to 1.6 ns late; no overflow. Pass C2: -1.30 ns | runs/groute-09, runs/groute-08 |
| setup in every mode, signed off | met at the slow, typical and fast corners | -1.585 ns at the slow corner in func, mbist and tap (409 endpoints); +2.17 ns typical, +2.82 ns fast; shift met | runs/signoff-04 (pass C2) |
| hold in every mode, signed off | met | met in every mode at every corner, worst +0.031 ns (fast) | runs/signoff-04 (pass C2) |
| recovery and removal | met | met | runs/signoff-03 |
| output ports | met | met in func, mbist and shift, rx_stall included; in the tap mode -2.102 ns on 1 of 40 endpoints, the TAP's update register into rx_stall's rx_clk budget, a path that is not real (the out_clk budgets' 22 misses are gone with a counted false path) | runs/signoff-05 (pass C2) |
| global route | no overflow | 0 (pass F, 68 minutes for the stage) | runs/groute-09 |
| detailed route | no violation | 0 violations, 0 antenna nets, also after the ECO stage's route of 451 nets | runs/droute-06, runs/eco-05 |
| DRC | clean | clean on pass C2's final GDS: the kit's whole deck, 863 rules with density, finds nothing outside the kit's cells (979 Pad.fR markers where bond pads meet I/O cells are not counted), in 8,532 s | runs/signoff-05 |
| LVS | clean | 29 of 29 on pass C2's final GDS, after the ECO stage | runs/signoff-05 |
| die | 10,500,000 to 10,530,000 um² (the frozen outline) | 3,242.6 um square, 10,514,455 um² | runs/signoff-03 |
| utilization over the core less the keep-out | 53% | 53% after the tree | runs/resize-06 |
| scan chains | 8, lengths within 1% | 1,315 to 1,322 flip-flops (0.53%), each from an rx_clk head, 8 lockup latches | runs/place-06 |
| scan shift through every chain | passes | passes on pass C2's final netlist, 8 chains from rx_clk heads with 8 lockup latches | `make scan-sim`, runs/signoff-04 |
| MBIST through the TAP on the netlist | March C- on 13 SRAMs within 50,000 cycles | 5,195 cycles on pass C2's final netlist; a stuck bit is reported at its macro and address | `make mbist-sim`, runs/signoff-04 |
| no unknown control output after reset | none | passes on pass C2's final netlist | `make xprop`, runs/signoff-04 |
| static IR drop per rail at the peak | at most 1.6% | 0.57% on VDD and 0.46% on VSS on the function workload (pass C2); 0.55% on the MBIST workload (first freeze) | runs/signoff-05, runs/signoff-03 |
| cells | planned 31,000; size check at most 93,000 logic cells | 86,018 logic cells (RTL 99549fc) | sign-off size check |
| mutants caught by the bench | 85% of 30, 70% of 20 in control logic | 26 of 30, 15 of 20 | bench on RTL 99549fc |
| coverage | 90% of lines and branches | 98.5% of lines, 97.1% of branches | bench on RTL 99549fc |
| crossings | every crossing listed with its scheme | 16 of 16 on droute-04 (the link accept is now a synchroniser, not yet judged on a netlist) | runs/signoff-03 |
| hand-off views | every view from the final database | built in 8 min from droute-04's database; pad list and abstract checked | runs/handoff-01 |
| power on the dense-halftone workload | reported | 169.3 mW (pass C2) | runs/signoff-05 |
| slew and capacitance | within Liberty's and the SDC's limits | 2 pins over in slew (a nand3b_1 the kit has in no larger size), 2 in capacitance (lane 3's raster SRAM outputs) | runs/signoff-04 (pass C2) |
| clock pin slew at the typical corner | at most 150 ps | 248 ps on 5 pins of lane 1's raster read registers | runs/signoff-04 (pass C2) |
| line timing on a dense line ending in long jumps | within the header-spacing bound | 10 to 13 cycles over on every following line (listed miss) | `make listed-misses` |

The figures named "bench on RTL 99549fc" come from `signoff run
signoff/goldenrod.toml --only lock,design,bench,coverage,mutants` on that
RTL with the bench of commit 0530873 (runs/rtl-dispatch-01). Rows that name
droute-04, signoff-03 or fill-01 are from the first freeze and were not run
again on pass C2.

## Using the repository

The project needs the installed tools of its machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3, the IHP SG13G2 kit (`$PDK_ROOT`) and the
sign-off command `signoff`, which judges everything that the project builds.

| command | what it does |
|---|---|
| `make ci` | the test command: the testbench, coverage and mutants on the RTL, the listed miss, the flow through placement, the floorplan and scan check, and `signoff run --early` on the placed design |
| `make listed-misses` | runs `+test=lines +case=dense_jumps`, which the sign-off bench leaves out, on its own Verilator build of the testbench. It passes while the run fails on header spacing alone, and fails when the run passes or fails in any other way |
| `make cases` | regenerates the test inputs in `tests/cases` from the reference model |
| `make model` | runs the Murphi models of the link protocol and the dispatcher's pipeline (needs the Debian package rumur; outside CI) |
| `make xprop`, `make mbist-sim`, `make scan-sim` | the netlist checks that the sign-off command does not make |
| `make resize`, `make cts`, `make shift-hold`, `make groute`, `make droute`, `make eco`, `make final`, `make gds` | flow stages after placement, to the final database and its GDS; `eco` repairs the routed database on its extraction and routes the changes |
| `make check-routed` | the floorplan check on the final database, with its signal wires, and once on a copy with a wire on TopMetal1, which must fail |
| `make handoff` | the hand-off views of the final database in `build/handoff` (see `doc/integration.rst`) |
| `make signoff` | rebuilds every stage from a clean checkout to GDS, then runs the full sign-off on `SIGNOFF_CORES` (14) cores with `--record` (its figures go to `runs/signoff.csv`; `SIGNOFF_RECORD=` leaves the file alone), its MBIST drop variant, the netlist checks on the final netlist, `check-routed` and `handoff` |

CI runs `.ci/run`, which installs what is missing and calls `make ci`.

## Documents

- `doc/specification.rst`: the design, its floorplan, clocking and budgets
- `doc/interface.rst`: pins, link and output formats, registers, JTAG, MBIST
- `doc/integration.rst`: pads, clocks, resets, board timing, test access and the hand-off views
- `doc/design_review.rst`: review findings and what covers them
- `tb/README.rst`: the testbench's runs
- `model/murphi/README.rst`: the protocol models
- `runs/`: the run table and the records of the runs that decided something
