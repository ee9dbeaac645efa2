# Hand-off views of the final database, all in one folder
# make -j3 handoff keeps to six threads: every OpenROAD session takes two.

HANDOFF_DIR := $(abspath build/handoff)
HANDOFF_FINAL := $(FLOW_BUILD)/final
HANDOFF_ODB := $(HANDOFF_FINAL)/goldenrod_mmr.odb
HANDOFF_SOURCE := $(HANDOFF_DIR)/source.txt
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift mbist tap
HANDOFF_OPENROAD = openroad -exit -no_init -threads 2
HANDOFF_SCRIPTS := flow/scripts/read_views.tcl flow/scripts/strict_sdc.tcl
HANDOFF_SDC_FILES := $(wildcard flow/constraints/*.sdc)

HANDOFF_COPIES := $(addprefix $(HANDOFF_DIR)/,goldenrod_mmr.gds goldenrod_mmr.v goldenrod_mmr_pg.v scan_chains.txt)
HANDOFF_SPEF := $(addprefix $(HANDOFF_DIR)/spef/goldenrod_mmr_,nominal.spef slow.spef fast.spef)
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/goldenrod_mmr_$(corner).lib)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/goldenrod_mmr_$(mode).sdc)
HANDOFF_VIEWS := $(HANDOFF_COPIES) $(HANDOFF_DIR)/goldenrod_mmr.lef $(HANDOFF_SPEF) $(HANDOFF_LIBS) $(HANDOFF_SDCS) \
  $(HANDOFF_DIR)/padlist.csv

.PHONY: handoff handoff-views handoff-sim handoff-test handoff-padlist handoff-clean handoff-force

handoff: handoff-views handoff-sim
	@cmp -s $(HANDOFF_DIR)/padlist.csv doc/padlist.csv || \
	  { echo "HANDOFF FAIL: doc/padlist.csv differs from the pad list of the database (make handoff-padlist)"; exit 1; }
	cd $(HANDOFF_DIR) && { echo "source $$(readlink -f $(FLOW_BUILD))"; \
	  find . -type f ! -name MANIFEST ! -path './logs/*' | sort | xargs sha256sum; } > MANIFEST
	@echo "HANDOFF: $$(grep -c '^[0-9a-f]' $(HANDOFF_DIR)/MANIFEST) files in $(HANDOFF_DIR)"

handoff-views: $(HANDOFF_VIEWS)

# Source database
# The views take the final database as it stands and never rebuild it, since
# a hand-off may come from the best routed pass rather than a fresh one. The
# views depend on this record of its files, which changes only with them.
$(HANDOFF_SOURCE): handoff-force
	mkdir -p $(@D)
	stat -L -c "%n %s %y" $(HANDOFF_ODB) $(addprefix $(HANDOFF_FINAL)/,goldenrod_mmr.gds goldenrod_mmr.v goldenrod_mmr_pg.v) \
	  $(FLOW_BUILD)/scan_chains.txt > $@.new || { echo "HANDOFF FAIL: the final database in $(HANDOFF_FINAL) is incomplete"; exit 1; }
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

handoff-force:

# Copies: the GDS with seal ring and fill, the netlists and the chain list
$(addprefix $(HANDOFF_DIR)/,goldenrod_mmr.gds goldenrod_mmr.v goldenrod_mmr_pg.v): $(HANDOFF_DIR)/%: $(HANDOFF_SOURCE)
	cp $(HANDOFF_FINAL)/$* $@

$(HANDOFF_DIR)/scan_chains.txt: $(HANDOFF_SOURCE)
	cp $(FLOW_BUILD)/scan_chains.txt $@

# Abstract, read back against the database
$(HANDOFF_DIR)/goldenrod_mmr.lef: $(HANDOFF_SOURCE) flow/scripts/handoff_abstract.tcl flow/scripts/handoff_lef_check.tcl
	mkdir -p $(HANDOFF_DIR)/logs
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LEF=$@.tmp $(HANDOFF_OPENROAD) flow/scripts/handoff_abstract.tcl \
	  > $(HANDOFF_DIR)/logs/abstract.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/abstract.log; exit 1; }
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LEF=$@.tmp $(HANDOFF_OPENROAD) flow/scripts/handoff_lef_check.tcl \
	  > $(HANDOFF_DIR)/logs/abstract_check.log 2>&1; status=$$?; \
	  grep "^abstract\|^ABSTRACT" $(HANDOFF_DIR)/logs/abstract_check.log; \
	  grep -q "^ABSTRACT PASS" $(HANDOFF_DIR)/logs/abstract_check.log && test $$status -eq 0
	mv $@.tmp $@

# SPEF at the three extraction corners
$(HANDOFF_SPEF) &: $(HANDOFF_SOURCE) flow/scripts/handoff_extract.tcl flow/scripts/extract.tcl flow/scripts/read_views.tcl
	mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/spef/work
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF_DIR=$(HANDOFF_DIR)/spef/work $(HANDOFF_OPENROAD) flow/scripts/handoff_extract.tcl \
	  > $(HANDOFF_DIR)/logs/extract.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/extract.log; exit 1; }
	for corner in nominal slow fast; do \
	  mv $(HANDOFF_DIR)/spef/work/$$corner.spef $(HANDOFF_DIR)/spef/goldenrod_mmr_$$corner.spef || exit 1; \
	done
	rmdir $(HANDOFF_DIR)/spef/work

# Liberty at each corner, with one corner loaded in each session
# The port report and the model take a session each, because the model's
# session turns the bidirectional link pins into inputs.
$(HANDOFF_DIR)/lib/goldenrod_mmr_%.lib: $(HANDOFF_SOURCE) $(HANDOFF_SPEF) flow/scripts/handoff_timing_model.tcl $(HANDOFF_SCRIPTS) $(HANDOFF_SDC_FILES)
	mkdir -p $(@D) $(HANDOFF_DIR)/logs
	HANDOFF_CORNER=$* HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF_DIR=$(HANDOFF_DIR)/spef \
	  HANDOFF_SDC=$(abspath flow/constraints/func.sdc) HANDOFF_PORTS=$(@D)/goldenrod_mmr_$*_ports.rpt \
	  $(HANDOFF_OPENROAD) flow/scripts/handoff_timing_model.tcl \
	  > $(HANDOFF_DIR)/logs/timing_ports_$*.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/timing_ports_$*.log; exit 1; }
	HANDOFF_CORNER=$* HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF_DIR=$(HANDOFF_DIR)/spef \
	  HANDOFF_SDC=$(abspath flow/constraints/func.sdc) HANDOFF_LIB=$@.tmp \
	  $(HANDOFF_OPENROAD) flow/scripts/handoff_timing_model.tcl \
	  > $(HANDOFF_DIR)/logs/timing_model_$*.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/timing_model_$*.log; exit 1; }
	mv $@.tmp $@

# Constraints of each mode as one file
$(HANDOFF_DIR)/sdc/goldenrod_mmr_%.sdc: $(HANDOFF_SOURCE) flow/scripts/handoff_sdc.tcl $(HANDOFF_SCRIPTS) $(HANDOFF_SDC_FILES)
	mkdir -p $(@D) $(HANDOFF_DIR)/logs
	HANDOFF_MODE=$* HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SDC=$@.tmp $(HANDOFF_OPENROAD) flow/scripts/handoff_sdc.tcl \
	  > $(HANDOFF_DIR)/logs/sdc_$*.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/sdc_$*.log; exit 1; }
	mv $@.tmp $@

# Pad list, checked against the pin table and the pad table
$(HANDOFF_DIR)/padlist.csv: $(HANDOFF_SOURCE) flow/scripts/handoff_padlist.tcl flow/scripts/handoff_padcheck.py doc/interface.rst doc/integration.rst
	mkdir -p $(@D) $(HANDOFF_DIR)/logs
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_PADLIST=$@.tmp $(HANDOFF_OPENROAD) flow/scripts/handoff_padlist.tcl \
	  > $(HANDOFF_DIR)/logs/padlist.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/padlist.log; exit 1; }
	python3 flow/scripts/handoff_padcheck.py --padlist $@.tmp | tee $(HANDOFF_DIR)/padcheck.log; exit $${PIPESTATUS[0]}
	mv $@.tmp $@

# The committed pad list must be the database's. After a change to the pad
# ring, make handoff-padlist copies the new one into doc/.
handoff-padlist: $(HANDOFF_DIR)/padlist.csv
	cp $< doc/padlist.csv

# Scan shift and MBIST on the final netlist
# Both write build/netsim, so no other netlist simulation may run meanwhile.
# They wait for the views to keep make -j3 within six threads.
handoff-sim: | handoff-views
	mkdir -p $(HANDOFF_DIR)/test
	$(MAKE) scan-sim SCAN_NETLIST=$(HANDOFF_FINAL)/goldenrod_mmr.v CHAINS=$(FLOW_BUILD)/scan_chains.txt 2>&1 \
	  | tee $(HANDOFF_DIR)/test/scan_sim.log; exit $${PIPESTATUS[0]}
	cp $(NETSIM_DIR)/scan/run.log $(HANDOFF_DIR)/test/scan_run.log
	python3 flow/scripts/handoff_scan.py $(FLOW_BUILD)/scan_chains.txt $(NETSIM_DIR)/scan/run.log \
	  | tee $(HANDOFF_DIR)/test/scan_chains.txt; exit $${PIPESTATUS[0]}
	$(MAKE) -j2 mbist-sim NETLIST=$(HANDOFF_FINAL)/goldenrod_mmr.v 2>&1 | tee $(HANDOFF_DIR)/test/mbist_sim.log; \
	  exit $${PIPESTATUS[0]}
	cp $(NETSIM_DIR)/mbist/clean/run.log $(HANDOFF_DIR)/test/mbist_clean_run.log
	cp $(NETSIM_DIR)/mbist/fault/run.log $(HANDOFF_DIR)/test/mbist_fault_run.log

# The pad checker and the abstract's read-back pass on the hand-off and fail
# on each bad input that the test makes from it.
handoff-test: $(HANDOFF_DIR)/goldenrod_mmr.lef
	python3 tests/handoff/test_padcheck.py --padlist doc/padlist.csv --lef $(HANDOFF_DIR)/goldenrod_mmr.lef \
	  --odb $(HANDOFF_ODB) --work build/handoff_test

handoff-clean:
	rm -rf $(HANDOFF_DIR)
