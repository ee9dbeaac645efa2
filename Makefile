# Goldenrod-MMR build
SHELL := /bin/bash
CONFIG := signoff/goldenrod.toml

.PHONY: all cases rtl-check bench listed-misses early ci signoff model clean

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

# Known failing bench run, kept out of design.json because the sign-off's
# coverage and mutants checks need every bench run to pass. The target
# fails when the run passes or fails in any other way.
MISS_PLUSARGS ?= +test=lines +case=dense_jumps
listed-misses:
	python3 tests/misses/listed_misses.py --plusargs "$(MISS_PLUSARGS)" --build build/miss

# Constraints and taps of the placed design
early: place
	signoff run $(CONFIG) --early build/flow/place/goldenrod_mmr.odb

# What CI runs on every landing
ci: rtl-check bench listed-misses place check-floorplan early

# Every level from a clean checkout to GDS, then the whole sign-off, the
# MBIST drop variant and the netlist checks on the final netlist. Every step
# runs, and the target fails if one of them failed. The whole run records
# its figures in runs/signoff.csv (SIGNOFF_RECORD), which is committed with
# the run's record; SIGNOFF_RECORD= leaves the file as it is.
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
	$(MAKE) -j3 handoff || status=1; \
	exit $$status

clean:
	rm -rf build/*
