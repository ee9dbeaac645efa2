# Goldenrod-MMR

Goldenrod-MMR is an MMR (ITU-T T.6) raster decoder chip for an inkjet press,
in IHP SG13G2 at 118 MHz. Bands of the four CMYK planes arrive interleaved in
tagged bursts on a 16-bit link, wait in one queue per lane in a shared SRAM,
and are decoded by four lanes into 2,048-pixel raster lines, which leave on a
16-bit output port with a forwarded clock. The chip has 13 SRAMs, 75 pads, an
SPI register port, an IEEE 1149.1 TAP with a boundary register, March C-
MBIST on every SRAM, and eight scan chains, on a die of 3,242.6 um square.

![Routed layout of release 1.1's final database (runs/signoff-10): pads,
the central column of eight 512x64 SRAMs, the turned queue SRAM on the west
edge, the raster SRAMs on the east edge and the empty northeast
keep-out](runs/routed.png)

Release 1.1 is commit bed8bc1, with its RTL frozen at 3b73795. Its closing
run, `make signoff` from a clean clone (runs/signoff-10), gave SIGNOFF PASS:
every check of the sign-off command passes. Setup and hold are met at every
corner in every mode (worst +0.014 ns and +0.015 ns), and DRC, LVS, power
and drop, equivalence, the gate-level bench and the mutant draw pass, as do
the netlist checks. `signoff run --release` has not yet completed on
release 1.1. Its run beside the closing sign-off was ended by the kernel
for lack of memory, and it must run again on its own.

The RTL on main is release 1.2's, frozen at commit d0588a6. It mends three
faults of release 1.1. The expander's fill queue has sixteen entries, so a
line that ends in many long jumps no longer holds the engine past its
bound (runs/rtl-fill-03). A line's descriptor leaves before its fill
words, with the fills taking the raster port ahead of the next line when
the merger's reads come near them, so a line that ends in many jumps of 64
pixels no longer leaves its header late (runs/rtl-fill-04). Data that ends
inside a line after six or more zero bits, or on an EOL, is a code error
and not an EOFB or length error (runs/rtl-code-error-01). Link rule 2 also
changed for three lanes (runs/link-rule-02), which needs no RTL. The
layout of the frozen RTL (runs/droute-10), with a lockup latch ahead of
the output registers' scan inputs and an ECO stage that no longer judges
the output registers (runs/eco-09), routed clean, and the sign-off run
without DRC and LVS passes on it, with setup met by under a picosecond at
the slow corner. DRC, LVS, the netlist checks on its final netlist, the
closing `make signoff` and the release run have not been run on it. Until
release 1.2 is signed off, the target table below gives release 1.1's
figures, and the table after it what has been run on release 1.2.

The chip is not signed off in full. Release 1.1's release sign-off has not
completed, and release 1.2 has not been signed off. Three targets of the
requirements are missed, and they stand in `signoff/pending`. Lines with
passes, or with long runs or VR3 chains over a dense reference line, take
more than their changes plus 16 cycles, by up to 1,025 cycles on an
all-white line under a line of 2,048 changes (`line-bound`). Lines of one
plane that end in 24 jumps of 64 pixels have 246 changes, and their
headers are 264 cycles apart, 2 more than changes plus 16. The port needs
258 cycles for a line's 129 words, and the merger's turnaround between
lines adds 6 (`make fill-sweep`, `fill-sweep`). With three lanes the press
runs at 37,722 lines/s at worst on lines of 2,048 changes, against 43,000
(`three-lanes`).
Release 1.1 meets setup and hold with about 15 ps to spare, and its
hand-off's Liberty models have no arc from `out_clk`. The releases are
described in `doc/release.rst`, and each stays buildable from its commit.

## Targets

The release 1.1 column comes from its closing run (runs/signoff-10, commit
bed8bc1) unless it names another run, and the release 1.0 column from
release 1.0's closing run (runs/signoff-08, commit 8723e66).

| target | required | release 1.1 | release 1.0 |
|---|---|---|---|
| press throughput, dense halftone, four planes | at least 50,000 lines/s | 51,607 lines/s | 51,607 lines/s |
| press throughput, plane C at 1 bit per change and M, Y, K at 3 | at least 50,000 lines/s | 54,763 lines/s | 54,763 lines/s |
| setup in every mode, signed off | met at the slow, typical and fast corners | met at every corner in every mode, worst +0.014 ns at the slow corner (lane 1's engine, window_valid to b2_ready) | -0.239 ns at the slow corner in func, mbist and tap on 1 of 23,594 endpoints; met at the typical and fast corners and in shift |
| hold in every mode, signed off | met | met at every corner, worst +0.015 ns | met at every corner, worst +0.038 ns |
| setup at the slow corner, placed, ideal clocks | worst slack no worse than -0.42 ns (5% of the period) | -0.330 ns (lane decoder), every group within the bar (droute-08; the closing run's placement has the same bytes) | -1.55 ns (pass F); not met (runs/groute-09) |
| recovery, removal, clock gating checks | met | met | met |
| output ports, every mode | met | met, worst +0.097 ns at rx_stall | met |
| slew, capacitance, fanout | within Liberty's and the SDC's limits | met (37 of 37) | met (37 of 37) |
| clock pin slew at the typical corner | at most 150 ps | met (clocks 47 of 47) | met |
| global route | no overflow | 0 | 0 (runs/groute-10) |
| detailed route | no violation | 0 violations and 0 antenna nets, also after the ECO stage's route of 540 nets | 0 violations and 0 antenna nets, also after the ECO stage's route of 642 nets |
| DRC | clean | clean: the kit's whole deck with density, in 10,579 s (979 Pad.fR markers where bond pads meet their I/O cells, inside the kit's cells, not counted) | clean: the kit's whole deck with density, in 9,871 s (979 Pad.fR markers where bond pads meet their I/O cells, inside the kit's cells, not counted) |
| LVS | clean | 29 of 29 | 29 of 29 |
| die | 10,500,000 to 10,530,000 um² (the frozen outline) | 3,242.6 um square, 10,514,455 um² | the same |
| scan chains | 8, lengths within 1% | 8 chains of 1,406 to 1,412 flip-flops (0.42%), each from an rx_clk head, 8 lockup latches; every chain shifts its expected delay on the final netlist (`make scan-sim`) | 8 chains of 1,351 to 1,357 flip-flops (0.44%) |
| MBIST through the TAP on the netlist | March C- on 13 SRAMs within 50,000 cycles | 5,195 cycles on the final netlist, every macro passes; a stuck bit is reported at its macro (5) and address (347) | 5,195 cycles, every macro passes; a stuck bit is reported at its macro and address |
| no unknown control output after reset | none | passes on the final netlist | passes on the final netlist |
| gate-level bench on the synthesized and final netlists | every run passes from three random starts and from all ones | 24 of 24 | 22 of 22 |
| static IR drop per rail at the peak | at most 1.6% | 0.63% on VDD (7.59 mV) and 0.51% on VSS (6.15 mV); 0.56% and 0.43% on the MBIST workload | 0.65% on VDD and 0.51% on VSS; 0.56% and 0.42% on the MBIST workload |
| power on the dense-halftone workload | reported | 175.5 mW (MBIST workload 120.4 mW) | 172.4 mW (MBIST workload 118.2 mW) |
| cells | planned 31,000; size check at most 93,000 logic cells | 89,215 logic cells | 86,018 logic cells |
| mutants caught by the bench | 85% of 30, 70% of 20 in control logic | 26 of 30, 16 of 20 | 26 of 30, 15 of 20 |
| coverage | 90% of lines and branches | 98.5% of lines, 97.2% of branches | 98.5% of lines, 97.1% of branches |
| crossings | every crossing listed with its scheme | 17 of 17 | 17 of 17 |
| hand-off views | every view from the final database | 27 files; the abstract and pad list checks pass, and the Liberty models, LEF, SDC and netlists equal those of signoff-09 (runs/signoff-10) | every view built in 8 min 54 s; the abstract and pad list checks pass |
| release sign-off | SIGNOFF PASS under `--release` | not completed: its run beside the closing sign-off was ended for lack of memory (runs/signoff-10) | SIGNOFF FAIL on the open setup row alone, 29 checks pass (runs/release-01) |
| line timing | at most changes plus 16 cycles on every line | not met on lines with passes, or with long runs or VR3 chains over a dense reference line. The worst is an all-white line under a line of 2,048 changes, whose bound is 1,041 cycles against 16, or 1,025 over (the `lines` case's bandstats, band C2 line 1, in `signoff/pending`). Dense halftone coded in vertical mode meets it (992 changes in 999 cycles, rtl-lane-check-01). Against the design's bound of tokens plus 16 plus extra reference reads, the bench gives dense_jumps 274, 284 and 288 cycles against 294, 301 and 311, the E-6 case 2,000 against 2,029 (rtl-fill-02); 1 to 2 cycles over after 13 to 15 long jumps (`make fill-sweep`, in `signoff/pending`, rtl-lane-check-01) | not met on the same lines; 10 to 13 cycles over after a dense line ending in long jumps |

## Release 1.2 so far

The RTL rows are of release 1.2's frozen RTL (commit d0588a6). The layout
rows name either the layout of the frozen RTL (runs/droute-10), on which
the sign-off ran without DRC and LVS, or the first layout (runs/droute-09),
which holds the RTL of commit e206be0, before the descriptor change. Each
names its run. What the table leaves out has not been run on release 1.2.

| target | required | release 1.2 |
|---|---|---|
| press throughput, dense halftone, four planes | at least 50,000 lines/s | 51,607 lines/s (runs/mutants-04) |
| press throughput, plane C at 1 bit per change and M, Y, K at 3 | at least 50,000 lines/s | 54,763 lines/s (runs/mutants-04) |
| press throughput with three lanes, lines of 2,048 changes | 43,000 lines/s | missed: over every alignment of the planes' lines, the slowest plane runs at 37,722 lines/s at worst with all planes at 3 bits per change (6 bands of 16 lines, C and K starting their bands on the 2,048-change line), and at 42,242 at worst with plane C at 1 bit per change. In that worst alignment one plane falls a band behind and decodes its last band alone after the others end; in the others the slowest plane runs at 42,131 to 42,600 lines/s (`tests/throughput/lane_rate.py`, runs/link-rule-03) |
| line timing after long jumps | within the bound on every line | lane times within the bound from 1 to 24 spread jumps and 1 to 25 jumps of 64 pixels; headers of vertical-coded lines within changes plus 16 after 1 to 23 jumps of 64 pixels, 5 to 9 cycles to spare, and at the port's 264 cycles after 25; after 24 jumps 264 cycles apart against 262 (`make fill-sweep`, runs/rtl-fill-04, in `signoff/pending`) |
| code error on zeros that end the data inside a line | rule 1 of the specification's decoding errors | the `errors` run passes with its five new bands, and the release 1.1 RTL fails it (runs/rtl-code-error-01) |
| mutants caught by the bench | 85% of 30, 70% of 20 in control logic | 26 of 30, 16 of 20 (runs/mutants-04) |
| coverage | 90% of lines and branches | 98.6% of lines, 97.4% of branches (runs/mutants-04) |
| cells | size check at most 93,000 logic cells | 91,980 logic cells (runs/droute-10) |
| setup and hold, signed off | met at every corner in every mode | met on the layout of the frozen RTL in the sign-off's timing check, 81 of 81 items: setup +0.001 ns at the slow corner, hold +0.006 ns at the fast corner (runs/droute-10; not a closing run) |
| global route | no overflow | 0 (runs/droute-10) |
| detailed route | no violation | 0 violations and 0 antenna nets, and 0 again after the ECO stage (runs/droute-10) |
| slew, capacitance, fanout | within Liberty's and the SDC's limits | 37 of 37 (runs/droute-10) |
| clock pin slew at the typical corner | at most 150 ps | the clocks check passes, 47 of 47 (runs/droute-10) |
| LVS | clean | not run on the layout of the frozen RTL; 29 of 29 on the first layout, in 3,819 s (runs/droute-09) |
| DRC | clean | not run |
| gate-level bench on the synthesized and final netlists | every run passes from three random starts and from all ones | 24 of 24 (runs/droute-10) |
| static IR drop per rail at the peak | at most 1.6% | 0.68% on VDD and 0.54% on VSS (runs/droute-10) |
| power on the dense-halftone workload | reported | 179.5 mW (runs/droute-10) |
| scan chains | 8, lengths within 1% | 8 chains of 1,483 to 1,488 flip-flops (0.34%) with 11 lockup latches; each shifts its expected delay on the placed netlist (`make ci`, ci-13 in runs/runs.csv; runs/droute-10) |
| MBIST through the TAP on the netlist | March C- on 13 SRAMs within 50,000 cycles | 5,195 cycles on the final netlist, every macro passes; a stuck bit is reported at its macro and address (runs/droute-09) |
| no unknown control output after reset | none | passes on the final netlist (runs/droute-09) |
| hand-off views | every view from the final database | 27 files from the first layout, whose abstract and pad list checks pass; they are not release views, since that layout is not signed off (runs/droute-09) |
| release sign-off | SIGNOFF PASS under `--release` | not run |

## Using the repository

The project needs the installed tools of its machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, SymbiYosys, KLayout, Python 3, the IHP SG13G2 kit (`$PDK_ROOT`) and the
sign-off command `signoff`, which judges everything that the project builds.

| command | what it does |
|---|---|
| `make ci` | the test command: the testbench, coverage and mutants on the RTL, the bench again with the checkers inside the design, the expander bench, the engine flag proof and the mutant proofs, the flow through placement, the floorplan and scan check, `signoff run --early` on the placed design, and the scan shift with a lane clock gate's test enable tied low |
| `make inside` | every bench run of `design.json` again, built with the checkers that bind inside the design (engine flags, lane clocks, fill queue, clock request and the merger's raster reads), which the sign-off's bench may not use; see `tb/README.rst` |
| `make expander-bench` | the raster expander alone, read by a merger model at the earliest cycles that the merger allows, with lines that write a word in every cycle behind each released line |
| `make engine-proof` | the bounded and inductive proof of the engine's registered readiness flags against their same-cycle formula (SymbiYosys) |
| `make mutant-proofs` | proofs that two survivors of the sign-off's mutant draw change no output (the dispatcher's `header_last`, the engine's `token_ready`), each with a bad shadow that must fail (SymbiYosys) |
| `make scan-gate-sim` | the scan shift on the placed netlist, then on a copy with SCE of lane 2's clock gate tied low, where it must fail (mutant 24) |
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
