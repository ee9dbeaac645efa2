# Goldenrod-MMR

Goldenrod-MMR is an MMR (ITU-T T.6) raster decoder chip for an inkjet press,
in IHP SG13G2 at 118 MHz. Bands of the four CMYK planes arrive interleaved in
tagged bursts on a 16-bit link, wait in one queue per lane in a shared SRAM,
and are decoded by four lanes into 2,048-pixel raster lines, which leave on a
16-bit output port with a forwarded clock. The chip has 13 SRAMs, 75 pads, an
SPI register port, an IEEE 1149.1 TAP with a boundary register, March C-
MBIST on every SRAM, and eight scan chains, on a die of 3,242.6 um square.

![Routed layout of the final database with the SRAM diodes (runs/droute-11,
the build of runs/signoff-12): pads, the central column of eight 512x64
SRAMs, the turned queue SRAM on the west edge, the raster SRAMs on the east
edge and the empty northeast keep-out](runs/droute-11.png)

The chip's RTL is frozen at d0588a6, as in release 1.2 (commit 2dc801e),
and its layout differs from release 1.2's. The flow puts a diode beside
every SRAM input and at every gate that an SRAM output drives, since
`check_antennas` cannot see the metal inside the SRAMs, and the ECO stage
buffers the SRAM clock ports whose edges those diodes slow (runs/droute-11).
The closing run of that layout, the steps of `make signoff` at commit
7bb980b (runs/signoff-12), gave SIGNOFF PASS. Every check of the sign-off
command passes, DRC and LVS included, and so do the MBIST drop variant, the
netlist checks on the final netlist, `check-routed`, the strict antenna
check (`make antenna-strict`, no gate over the limit) and the hand-off.
Setup is met at the slow corner by 0.030 ns, and hold at the fast corner by
0.010 ns. `signoff run --release` was not run on this layout. It passed on
release 1.2's (runs/release-02).

The chip misses four targets that the sign-off command does not measure,
and each stands in `signoff/pending`. Lines with passes, or with long runs
or VR3 chains over a dense reference line, take more than their changes
plus 16 cycles, by up to 1,025 cycles (`line-bound`). Lines of one plane
that end in 24 jumps of 64 pixels leave their headers 264 cycles apart, 2
more than changes plus 16 (`fill-sweep`). With three lanes the press runs
at 37,722 lines/s at worst against 43,000 (`three-lanes`). After the resize
stage, with ideal clocks, three groups of paths are outside the trial bar
of -0.42 ns (`placed-setup`). The releases are described in
`doc/release.rst`, and each stays buildable from its commit.

## Targets

Figures come from the closing run of the layout with the SRAM diodes
(runs/signoff-12) unless a row names another run. The releases' figures are
in `doc/release.rst`.

| target | required | figure |
|---|---|---|
| press throughput, dense halftone, four planes | at least 50,000 lines/s | 51,607 lines/s |
| press throughput, plane C at 1 bit per change and M, Y, K at 3 | at least 50,000 lines/s | 54,763 lines/s |
| press throughput with three lanes, lines of 2,048 changes | 43,000 lines/s | missed: over every alignment of the planes' lines, the slowest plane runs at 37,722 lines/s at worst with all planes at 3 bits per change (6 bands of 16 lines, C and K starting their bands on the 2,048-change line), and at 42,242 at worst with plane C at 1 bit per change. In that worst alignment one plane falls a band behind and decodes its last band alone after the others end; in the others the slowest plane runs at 42,131 to 42,600 lines/s (`tests/throughput/lane_rate.py`, runs/link-rule-03) |
| setup in every mode, signed off | met at the slow, typical and fast corners | met at every corner in every mode, worst +0.030 ns at the slow corner (the merger's send_number[9] from the MBIST hold state, in func, mbist and tap) |
| hold in every mode, signed off | met | met at every corner, worst +0.010 ns at the fast corner (boundary register cells[45] to cells[44], func and shift) |
| setup at the slow corner, placed, ideal clocks | worst slack no worse than -0.42 ns (5% of the period) | not met: -0.485 ns after the resize stage in the lane decoder, and -0.462 ns at the divider's scan input from scan_en and -0.459 ns in the aligner (the build's resize report, `placed-setup`) |
| recovery, removal, clock gating checks | met | met |
| output ports, every mode | met | met, worst +0.261 ns at rx_stall (slow corner) |
| slew, capacitance, fanout | within Liberty's and the SDC's limits | met (37 of 37) |
| clock pin slew at the typical corner | at most 150 ps | met (clocks 47 of 47), at most 84.2 ps |
| global route | no overflow | 0 (runs/droute-11) |
| detailed route | no violation | 0 violations and 0 antenna nets, also after the ECO stage's route of 450 nets (runs/droute-11) |
| antenna rule in the GDS, SRAM nets included | no gate over the ratio of 200 (up to 220 may stand) | 0 gates over 200 in the strict check of the final GDS (`make antenna-strict`, 47 min); 3,816 diodes at SRAM inputs and 672 at the gates behind SRAM outputs (runs/droute-11) |
| DRC | clean | clean: the kit's whole deck (863 rules) with density, 0 violations, in 6,387 s (979 Pad.fR markers where bond pads meet their I/O cells, inside the kit's cells, not counted) |
| LVS | clean | 29 of 29: 355,505 instances, 124,704 nets and 59 ports, 0 opens and 0 shorts, in 3,577 s |
| die | 10,500,000 to 10,530,000 um² (the frozen outline) | 3,242.6 um square, 10,514,455 um² |
| scan chains | 8, lengths within 1% | 8 chains of 1,483 to 1,488 flip-flops (0.34%), each from an rx_clk head, 11 lockup latches; every chain shifts its expected delay on the final netlist (`make scan-sim`) |
| MBIST through the TAP on the netlist | March C- on 13 SRAMs within 50,000 cycles | 5,195 cycles on the final netlist, every macro passes; a stuck bit is reported at its macro (5) and address (347) |
| no unknown control output after reset | none | passes on the final netlist |
| gate-level bench on the synthesized and final netlists | every run passes from three random starts and from all ones | 24 of 24 |
| static IR drop per rail at the peak | at most 1.6% | 0.68% on VDD (8.16 mV) and 0.54% on VSS (6.43 mV); 0.63% and 0.48% on the MBIST workload |
| power on the dense-halftone workload | reported | 179.7 mW (MBIST workload 124.2 mW) |
| cells | planned 31,000; size check at most 93,000 logic cells | 91,980 logic cells |
| mutants caught by the bench | 85% of 30, 70% of 20 in control logic | 26 of 30, 16 of 20 |
| coverage | 90% of lines and branches | 98.6% of lines, 97.4% of branches |
| crossings | every crossing listed with its scheme | 17 of 17 |
| hand-off views | every view from the final database | 27 files; the abstract and pad list checks pass |
| release sign-off | SIGNOFF PASS under `--release` | not run on this layout; SIGNOFF PASS on release 1.2's, 30 checks (runs/release-02) |
| line timing | at most changes plus 16 cycles on every line | not met on lines with passes, or with long runs or VR3 chains over a dense reference line. The worst is an all-white line under a line of 2,048 changes, whose bound is 1,041 cycles against 16 (the `lines` case's bandstats, band C2 line 1, `line-bound`) |
| line timing after long jumps | within the bound on every line | lane times within the bound from 1 to 24 spread jumps and 1 to 25 jumps of 64 pixels; headers within changes plus 16 after 1 to 23 jumps of 64 pixels, with 5 to 9 cycles to spare, and at the port's 264 cycles after 25; after 24 jumps 264 cycles apart against 262 (`make fill-sweep`, runs/rtl-fill-04, `fill-sweep`) |
| code error on zeros that end the data inside a line | rule 1 of the specification's decoding errors | the `errors` run passes with its five new bands, and the release 1.1 RTL fails it (runs/rtl-code-error-01) |
| code error on six to ten zeros and a one at a mode code | rule 1 of the specification's decoding errors | the `errors` run passes, and a copy of the RTL that takes only ten zeros and a one as a bad code fails it (`make named-mutants`) |
| empty band in an idle lane | counted in BANDS_DONE once the lane has decoded its EOFB | the `lines` run's step of empty bands into idle lanes passes, and a copy of the RTL whose lane clock stops in the cycle that the lane goes idle fails it (`make named-mutants`) |

## Using the repository

The project needs the installed tools of its machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, SymbiYosys, KLayout, Python 3, the IHP SG13G2 kit (`$PDK_ROOT`) and the
sign-off command `signoff`, which judges everything that the project builds.

| command | what it does |
|---|---|
| `make ci` | the test command: the testbench, coverage and mutants on the RTL, the bench again with the checkers inside the design, the expander bench, the engine flag proof and the mutant proofs, the named mutants, the strict antenna check's probes, the flow through placement, the floorplan and scan check, `signoff run --early` on the placed design, and the scan shift with a lane clock gate's test enable tied low |
| `make inside` | every bench run of `design.json` again, built with the checkers that bind inside the design (engine flags, lane clocks, fill queue, clock request and the merger's raster reads), which the sign-off's bench may not use; see `tb/README.rst` |
| `make expander-bench` | the raster expander alone, read by a merger model at the earliest cycles that the merger allows, with lines that write a word in every cycle behind each released line |
| `make engine-proof` | the bounded and inductive proof of the engine's registered readiness flags against their same-cycle formula (SymbiYosys) |
| `make mutant-proofs` | proofs that two survivors of the sign-off's mutant draw change no output (the dispatcher's `header_last`, the engine's `token_ready`), each with a bad shadow that must fail (SymbiYosys) |
| `make named-mutants` | the mutants of `tests/mutants/named.toml`, each of which must fail its bench run while `rtl/` passes it (see `tb/README.rst`) |
| `make scan-gate-sim` | the scan shift on the placed netlist, then on a copy with SCE of lane 2's clock gate tied low, where it must fail (mutant 24) |
| `make cases` | regenerates the test inputs in `tests/cases` from the reference model |
| `make model` | runs the Murphi models of the link protocol and the dispatcher's pipeline (needs the Debian package rumur; outside CI) |
| `make xprop`, `make mbist-sim`, `make scan-sim` | the netlist checks that the sign-off command does not make |
| `make resize`, `make cts`, `make shift-hold`, `make groute`, `make droute`, `make eco`, `make final`, `make gds` | flow stages after placement, to the final database and its GDS; `eco` repairs the routed database on its extraction and routes the changes |
| `make antenna-strict` | the kit's antenna deck on the final GDS, in a copy that counts a diode or driver only from the layer that joins it; a gate above a ratio of 220 fails (over half an hour). `make antenna-probes`, in CI, runs it on three small layouts and requires a bare input and a diode joined only on Metal3 to fail |
| `make check-routed` | the floorplan check on the final database, with its signal wires, and once on a copy with a wire on TopMetal1, which must fail |
| `make handoff` | the hand-off views of the final database in `build/handoff` (see `doc/integration.rst`) |
| `make signoff` | rebuilds every stage from a clean checkout to GDS, then runs the full sign-off on `SIGNOFF_CORES` (14) cores with `--record` (its figures go to `runs/signoff.csv`; `SIGNOFF_RECORD=` leaves the file alone), its MBIST drop variant, the netlist checks on the final netlist, `check-routed`, `antenna-strict` and `handoff` |

CI runs `.ci/run`, which installs what is missing and calls `make ci`.

## Documents

- `doc/specification.rst`: the design, its floorplan, clocking and budgets
- `doc/interface.rst`: pins, link and output formats, registers, JTAG, MBIST
- `doc/integration.rst`: pads, clocks, resets, board timing, test access and the hand-off views
- `doc/design_review.rst`: review findings and what covers them
- `tb/README.rst`: the testbench's runs
- `model/murphi/README.rst`: the protocol models
- `runs/`: the run table and the records of the runs that decided something
