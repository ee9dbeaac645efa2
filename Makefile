# Goldenrod-MMR build
SHELL := /bin/bash
CONFIG := signoff/goldenrod.toml

.PHONY: all cases rtl-check bench inside expander-bench engine-proof mutant-proofs named-mutants fill-sweep antenna-probes antenna-strict early ci signoff model clean

all: place

-include flow/flow.mk
-include flow/handoff.mk
-include model/Makefile.murphi
-include tests/netlist.mk

# Test inputs from the reference model
cases:
	python3 model/gen_cases.py
	python3 model/test_model.py

# Elaborated RTL has no undriven or multiply driven net. Yosys and
# Verilator bind a net used ahead of its declaration in a generate block
# differently, which only this catches.
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
RTL_BOXES := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

rtl-check:
	mkdir -p build/rtl_check
	yosys -q -l build/rtl_check/yosys.log -p "read_liberty -lib $(RTL_BOXES); \
	  read_liberty -lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib; \
	  read_liberty -lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib; \
	  read_liberty -lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib; \
	  read_liberty -lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib; \
	  read_slang --top goldenrod_mmr --compat vcs --ignore-timing --ignore-assertions $(RTL_FILES); \
	  proc; flatten; opt_clean; check -assert"

# Testbench, coverage and mutants on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# The bench runs again with checkers bound inside the design (engine flags,
# lane clocks, fill queue), which the sign-off's bench may not do
inside:
	python3 tests/inside/run_inside.py --build build/inside --jobs 4

# The expander alone, read by a merger model at the earliest cycles that the
# merger allows, while lines that write a word in every cycle follow each
# released line. The chip's runs never bring the merger's reads close to a
# pending fill, so only this bench exercises that priority.
EXPANDER_BENCH := build/expander_bench

expander-bench:
	mkdir -p $(EXPANDER_BENCH)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module expander_tb \
	  --Mdir $(EXPANDER_BENCH)/obj -o expander_tb rtl/raster_expander.sv tb/lane_check.sv tb/expander_tb.sv \
	  > $(EXPANDER_BENCH)/build.log 2>&1
	for jumps in 4 12 24; do \
	  for turnaround in 0 5; do \
	    log=$(EXPANDER_BENCH)/jumps$$jumps-turnaround$$turnaround.log; \
	    $(EXPANDER_BENCH)/obj/expander_tb +jumps=$$jumps +turnaround=$$turnaround > $$log 2>&1; \
	    echo "jumps $$jumps, turnaround $$turnaround: $$(grep -h '^expander bench' $$log)"; \
	    grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log || exit 1; \
	  done; \
	done

# Proof of the engine's readiness flags and register copies, bounded (bmc)
# and by induction (prove). Only PASS counts, so a timeout or an undecided
# induction fails as well.
ENGINE_PROOF_DIR := build/formal/engine_flags

engine-proof:
	mkdir -p build/formal
	sby -f --sequential --prefix $(ENGINE_PROOF_DIR) tests/formal/engine_flags.sby
	test "$$(cut -d ' ' -f 1 $(ENGINE_PROOF_DIR)_bmc/status)" = PASS
	test "$$(cut -d ' ' -f 1 $(ENGINE_PROOF_DIR)_prove/status)" = PASS

# Two survivors of the sign-off's mutant draw change no output: the
# dispatcher's header_last inverted after a header pop, and the engine's
# token_ready taking a token in a line end cycle. Each proof has a bad
# shadow as well, which must fail, and a cover that reaches the case.
MUTANT_PROOF_DIR := build/formal/mutants
MUTANT_PROOFS := header_last token_ready

mutant-proofs:
	mkdir -p $(MUTANT_PROOF_DIR)
	for proof in $(MUTANT_PROOFS); do \
	  sby -f --sequential --prefix $(MUTANT_PROOF_DIR)/$$proof tests/formal/$$proof.sby > $(MUTANT_PROOF_DIR)/$$proof.log 2>&1; \
	  for task in prove reach bad; do \
	    echo "$$proof $$task: $$(cat $(MUTANT_PROOF_DIR)/$${proof}_$$task/status 2>/dev/null || echo missing)"; \
	  done; \
	  test "$$(cut -d ' ' -f 1 $(MUTANT_PROOF_DIR)/$${proof}_prove/status)" = PASS || exit 1; \
	  test "$$(cut -d ' ' -f 1 $(MUTANT_PROOF_DIR)/$${proof}_reach/status)" = PASS || exit 1; \
	  test "$$(cut -d ' ' -f 1 $(MUTANT_PROOF_DIR)/$${proof}_bad/status)" = FAIL || exit 1; \
	done

# Mutants picked by hand (tests/mutants/named.toml), which the sign-off's draw
# may never reach. Each one's bench run must pass on the RTL and fail or hang
# on a copy with the mutant.
named-mutants:
	python3 tests/mutants/run_named.py --build build/named_mutants --jobs 4

# Lines that end in long jumps against the line bound, and their headers
# against changes plus 16 (review R17-6): 1 to 24 jumps spread over the
# words after a dense part, and 1 to 25 jumps of 64 pixels. Both families
# run even when the first fails.
fill-sweep: inside
	status=0; \
	python3 tests/sweeps/fill_jumps.py --family spread --bench build/inside/obj/bench --work build/sweeps/fill_spread || status=1; \
	python3 tests/sweeps/fill_jumps.py --family sixty_four --bench build/inside/obj/bench --work build/sweeps/fill_sixty_four || status=1; \
	exit $$status

# Strict antenna check
# The probes must come out as expected: a long Metal2 wire on a bare input
# and one whose diode joins only on Metal3 fail, one with its diode on Metal2
# passes. The final layout takes over half an hour.
ANTENNA_WORK := build/antenna
ANTENNA_CHECK := python3 tests/antenna/antenna_strict.py --threads 4

antenna-probes:
	$(PYTHON_EXE) tests/antenna/probe.py --out $(ANTENNA_WORK)/probes
	for probe in bare diode late_diode; do \
	  $(ANTENNA_CHECK) --gds $(ANTENNA_WORK)/probes/$$probe.gds --top $$probe --work $(ANTENNA_WORK)/$$probe \
	    > $(ANTENNA_WORK)/$$probe.txt; \
	  echo "antenna probe $$probe: exit $$?, $$(tail -1 $(ANTENNA_WORK)/$$probe.txt)"; \
	done
	grep -q '^ANTENNA-STRICT FAIL: [0-9]* items' $(ANTENNA_WORK)/bare.txt
	grep -q '^ANTENNA-STRICT FAIL: [0-9]* items' $(ANTENNA_WORK)/late_diode.txt
	grep -q '^ANTENNA-STRICT PASS' $(ANTENNA_WORK)/diode.txt

antenna-strict: build/flow/final/goldenrod_mmr.gds
	$(ANTENNA_CHECK) --gds $< --top goldenrod_mmr --odb build/flow/final/goldenrod_mmr.odb --work $(ANTENNA_WORK)/final \
	  | tee $(ANTENNA_WORK)/final.txt; \
	  exit $${PIPESTATUS[0]}

# Constraints and taps of the placed design
early: place
	signoff run $(CONFIG) --early build/flow/place/goldenrod_mmr.odb

# What CI runs on every landing
ci: rtl-check bench inside expander-bench engine-proof mutant-proofs named-mutants antenna-probes place check-floorplan early scan-gate-sim

# Every level from a clean checkout to GDS, then the whole sign-off, the
# MBIST drop variant, the netlist checks on the final netlist and the strict
# antenna check. Every step runs, and the target fails if one of them
# failed. The whole run records its figures in runs/signoff.csv
# (SIGNOFF_RECORD), which is committed with the run's record;
# SIGNOFF_RECORD= leaves the file as it is.
FINAL_NETLIST := build/flow/final/goldenrod_mmr.v
SIGNOFF_CORES ?= 14
SIGNOFF_RECORD ?= --record
signoff: final
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) || status=1; \
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) -D variant=-mbist -D workload=test=mbist,case=short -D power_mode=mbist \
	  --only power,ir --out build/signoff/goldenrod-mbist || status=1; \
	$(MAKE) xprop mbist-sim NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) scan-sim SCAN_NETLIST=$(FINAL_NETLIST) CHAINS=build/flow/scan_chains.txt || status=1; \
	$(MAKE) check-routed || status=1; \
	$(MAKE) antenna-strict || status=1; \
	$(MAKE) -j3 handoff || status=1; \
	exit $$status

clean:
	rm -rf build/*
