# Physical flow up to placement, included by the top Makefile

FLOW_BUILD := $(abspath build/flow)
FLOW_ORFS := $(FLOW_BUILD)/orfs
FLOW_ORFS_RESULTS := $(FLOW_ORFS)/results/ihp-sg13g2/goldenrod/base
FLOW_SOURCES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FLOW_CONSTRAINTS := $(wildcard flow/constraints/*.sdc)
OPENROAD_RUN = openroad -exit -no_init -threads 4

export FLOW_BUILD
export FLOW_NETLIST := $(FLOW_BUILD)/synth.v
export FLOW_SDC := $(abspath flow/constraints/flow.sdc)

.PHONY: synth floorplan scan pdn place resize cts shift-hold groute droute eco final gds check-floorplan check-routed picture flow-clean

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
scan: $(FLOW_BUILD)/scan.odb
pdn: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/placed.odb $(FLOW_BUILD)/place/goldenrod_mmr.odb
resize: $(FLOW_BUILD)/resized.odb
cts: $(FLOW_BUILD)/cts.odb
shift-hold: $(FLOW_BUILD)/shift_hold.odb
groute: $(FLOW_BUILD)/groute.odb
droute: $(FLOW_BUILD)/droute.odb
eco: $(FLOW_BUILD)/eco.odb
final: $(FLOW_BUILD)/final/goldenrod_mmr.odb $(FLOW_BUILD)/final/goldenrod_mmr.gds
gds: $(FLOW_BUILD)/final/goldenrod_mmr.gds

# ORFS runs synthesis alone, in its own work area under build/flow/orfs.
# Synthesis takes only the clock period from the constraints.
$(FLOW_BUILD)/synth.v: $(FLOW_SOURCES) flow/config.mk flow/constraints/flow.sdc flow/constraints/clocks.sdc
	mkdir -p $(FLOW_BUILD)/logs
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_ORFS) \
	  FLOW_VARIANT=base NUM_CORES=4 $(FLOW_ORFS_RESULTS)/1_2_yosys.v
	cp $(FLOW_ORFS_RESULTS)/1_2_yosys.v $@
	mkdir -p $(FLOW_BUILD)/synth
	cp $@ $(FLOW_BUILD)/synth/goldenrod_mmr.v

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/synth.v flow/scripts/floorplan.tcl flow/scripts/read_views.tcl
	$(OPENROAD_RUN) flow/scripts/floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/logs/floorplan.log; exit $${PIPESTATUS[0]}

$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/floorplan.odb flow/scripts/scan_replace.tcl
	$(OPENROAD_RUN) flow/scripts/scan_replace.tcl 2>&1 | tee $(FLOW_BUILD)/logs/scan_replace.log; exit $${PIPESTATUS[0]}

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/scan.odb flow/scripts/pdn.tcl
	$(OPENROAD_RUN) flow/scripts/pdn.tcl 2>&1 | tee $(FLOW_BUILD)/logs/pdn.log; exit $${PIPESTATUS[0]}

$(FLOW_BUILD)/placed.odb: $(FLOW_BUILD)/pdn.odb flow/scripts/place.tcl $(FLOW_CONSTRAINTS)
	$(OPENROAD_RUN) flow/scripts/place.tcl 2>&1 | tee $(FLOW_BUILD)/logs/place.log; exit $${PIPESTATUS[0]}

$(FLOW_BUILD)/resized.odb: $(FLOW_BUILD)/placed.odb flow/scripts/resize.tcl flow/scripts/path_summary.tcl flow/scripts/rebuffer_chains.tcl $(FLOW_CONSTRAINTS)
	$(OPENROAD_RUN) flow/scripts/resize.tcl 2>&1 | tee $(FLOW_BUILD)/logs/resize.log; exit $${PIPESTATUS[0]}

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/resized.odb flow/scripts/cts.tcl flow/scripts/clock_report.tcl flow/scripts/rebuffer_chains.tcl flow/scripts/flow_exceptions.tcl $(FLOW_CONSTRAINTS)
	$(OPENROAD_RUN) flow/scripts/cts.tcl 2>&1 | tee $(FLOW_BUILD)/logs/cts.log; exit $${PIPESTATUS[0]}

# Hold in scan shift, repaired with the shift mode's constraints alone
$(FLOW_BUILD)/shift_hold.odb: $(FLOW_BUILD)/cts.odb flow/scripts/shift_hold.tcl $(FLOW_CONSTRAINTS)
	$(OPENROAD_RUN) flow/scripts/shift_hold.tcl 2>&1 | tee $(FLOW_BUILD)/logs/shift_hold.log; exit $${PIPESTATUS[0]}

$(FLOW_BUILD)/groute.odb: $(FLOW_BUILD)/shift_hold.odb flow/scripts/groute.tcl flow/scripts/macro_diodes.tcl flow/scripts/rebuffer_chains.tcl flow/scripts/corner_rc.tcl flow/scripts/flow_exceptions.tcl $(FLOW_CONSTRAINTS)
	$(OPENROAD_RUN) flow/scripts/groute.tcl 2>&1 | tee $(FLOW_BUILD)/logs/groute.log; exit $${PIPESTATUS[0]}

# Detailed routing and the ECO stage run on 12 threads, since nothing else
# runs beside them in the closing run. Their results repeat only at that
# count.
$(FLOW_BUILD)/droute.odb: $(FLOW_BUILD)/groute.odb flow/scripts/droute.tcl flow/scripts/extract.tcl flow/scripts/flow_exceptions.tcl $(FLOW_CONSTRAINTS)
	openroad -exit -no_init -threads 12 flow/scripts/droute.tcl 2>&1 | tee $(FLOW_BUILD)/logs/droute.log; exit $${PIPESTATUS[0]}

# ECO on the routed database: repair on the route stage's extraction, then
# an incremental route of the changed nets alone (runs/eco-04). A result
# that is worse once extracted again is rejected, and droute.odb passes
# through to the final stage.
FLOW_ECO_SCRIPTS := flow/scripts/extract.tcl flow/scripts/corner_rc.tcl flow/scripts/rebuffer_chains.tcl flow/scripts/flow_exceptions.tcl flow/scripts/eco_edits.tcl
$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/droute.odb flow/scripts/eco.tcl $(FLOW_ECO_SCRIPTS) $(FLOW_CONSTRAINTS)
	openroad -exit -no_init -threads 12 flow/scripts/eco.tcl 2>&1 | tee $(FLOW_BUILD)/logs/eco.log; exit $${PIPESTATUS[0]}

$(FLOW_BUILD)/final/goldenrod_mmr.odb: $(FLOW_BUILD)/eco.odb flow/scripts/final.tcl
	$(OPENROAD_RUN) flow/scripts/final.tcl 2>&1 | tee $(FLOW_BUILD)/logs/final.log; exit $${PIPESTATUS[0]}

# GDS: DEF, seal ring, the kit's cell layouts, then fill
FLOW_GDS := $(FLOW_BUILD)/gds
$(FLOW_BUILD)/final/goldenrod_mmr.gds: $(FLOW_BUILD)/final/goldenrod_mmr.odb flow/scripts/write_def.tcl flow/scripts/sealring.sh flow/scripts/gds.py flow/scripts/fill.py
	mkdir -p $(FLOW_GDS) $(@D)
	FLOW_GDS_ODB=$< FLOW_GDS_DEF=$(FLOW_GDS)/goldenrod_mmr.def openroad -exit -no_init -threads 2 flow/scripts/write_def.tcl 2>&1 | tee $(FLOW_GDS)/write_def.log; exit $${PIPESTATUS[0]}
	sh flow/scripts/sealring.sh $(FLOW_GDS)/goldenrod_mmr.def $(FLOW_GDS)/sealring.gds > $(FLOW_GDS)/sealring.log 2>&1
	$(PYTHON_EXE) flow/scripts/gds.py --def $(FLOW_GDS)/goldenrod_mmr.def --seal $(FLOW_GDS)/sealring.gds --out $(FLOW_GDS)/goldenrod_mmr.streamed.gds 2>&1 | tee $(FLOW_GDS)/gds.log; exit $${PIPESTATUS[0]}
	$(PYTHON_EXE) flow/scripts/fill.py --gds $(FLOW_GDS)/goldenrod_mmr.streamed.gds --def $(FLOW_GDS)/goldenrod_mmr.def --out $@ 2>&1 | tee $(FLOW_GDS)/fill.log; exit $${PIPESTATUS[0]}

# The sign-off configuration and the early check read the stages under
# these names.
$(FLOW_BUILD)/place/goldenrod_mmr.odb: $(FLOW_BUILD)/placed.odb
	mkdir -p $(@D)
	cp $< $@

check-floorplan: $(FLOW_BUILD)/placed.odb
	$(OPENROAD_RUN) .ci/check_floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/logs/check_floorplan.log; exit $${PIPESTATUS[0]}

# The same check on the final database, which adds its signal wires, and a
# copy with one signal net on TopMetal1, which must fail
check-routed: $(FLOW_BUILD)/final/goldenrod_mmr.odb
	FLOW_CHECK_DB=$< $(OPENROAD_RUN) .ci/check_floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/logs/check_routed.log; exit $${PIPESTATUS[0]}
	FLOW_CHECK_SOURCE=$< FLOW_CHECK_DB=$(FLOW_BUILD)/top_layer_bad.odb $(OPENROAD_RUN) tests/floorplan/top_layer_wire.tcl \
	  > $(FLOW_BUILD)/logs/check_routed_bad.log 2>&1
	FLOW_CHECK_DB=$(FLOW_BUILD)/top_layer_bad.odb $(OPENROAD_RUN) .ci/check_floorplan.tcl >> $(FLOW_BUILD)/logs/check_routed_bad.log 2>&1; \
	  status=$$?; rm -f $(FLOW_BUILD)/top_layer_bad.odb; grep "TopMetal1" $(FLOW_BUILD)/logs/check_routed_bad.log | tail -1; \
	  if [ $$status -eq 0 ]; then echo "check-routed FAIL: the check passed a signal wire on TopMetal1"; exit 1; fi

flow-clean:
	rm -rf $(FLOW_BUILD)

# Placement picture and the congestion map for runs/
picture: $(FLOW_BUILD)/placed.odb
	FLOW_PICTURE=$(FLOW_BUILD)/placed.png FLOW_CONGESTION_PICTURE=$(FLOW_BUILD)/congestion.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/scripts/picture.tcl
