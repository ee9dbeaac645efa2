# Netlist simulations: X after reset, MBIST through the TAP, scan shift

NETLIST ?= build/flow/synth.v
SCAN_NETLIST ?= build/flow/placed.v
CHAINS ?= build/flow/scan_chains.txt
NETSIM_DIR := build/netsim
NETSIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Injected SRAM fault for the second MBIST run
FAULT_MACRO ?= 5
FAULT_ADDRESS ?= 347
FAULT_BIT ?= 37
FAULT_VALUE ?= 1

# Kit models, with the flop and SRAM outputs delayed (see sim_models.py)
NETSIM_CELLS := $(NETSIM_DIR)/models/sg13g2_stdcell_delayed.v \
                $(NETSIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(NETSIM_KIT)/sg13g2_io/verilog/sg13g2_io.v \
                $(NETSIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(NETSIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                $(NETSIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                $(NETSIM_DIR)/models/sram_cores_delayed.v \
                $(NETSIM_DIR)/models/physical_cells.v
NETSIM_IVERILOG := iverilog -g2012 -DFUNCTIONAL -I tests/netlist

# Compile: $(1) check name, $(2) top, $(3) output directory, $(4) sources.
# The kit's specify blocks give a "sorry" line per edge path, which we drop.
define netsim_compile
	mkdir -p $(3)
	$(NETSIM_IVERILOG) -s $(2) -o $(3)/sim.vvp $(4) > $(3)/compile.log 2>&1 || \
	  { grep -v "sorry: ifnone" $(3)/compile.log | head -40; echo "$(1) FAIL: compile error, see $(3)/compile.log"; exit 1; }
endef

# Run: $(1) check name, $(2) output directory, $(3) plusargs.
# A run that ends without its own PASS or FAIL line is a failure too.
define netsim_run
	vvp -n $(2)/sim.vvp $(3) > $(2)/run.log 2>&1; \
	  grep -q "^$(1) \(PASS\|FAIL\)" $(2)/run.log || echo "$(1) FAIL: simulation ended without a result" >> $(2)/run.log
endef

.PHONY: xprop mbist-sim scan-sim scan-gate-sim netsim-models netsim-netlist netsim-clean

netsim-netlist:
	@test -f $(NETLIST) || { echo "NETSIM FAIL: netlist $(NETLIST) not found"; exit 1; }

netsim-models:
	mkdir -p $(NETSIM_DIR)/models
	python3 tests/netlist/sim_models.py cells $(NETSIM_DIR)/models

xprop: netsim-netlist netsim-models
	$(call netsim_compile,XPROP,xprop_tb,$(NETSIM_DIR)/xprop,tests/netlist/xprop_tb.sv $(NETLIST) $(NETSIM_CELLS))
	$(call netsim_run,XPROP,$(NETSIM_DIR)/xprop,)
	@grep "^XPROP" $(NETSIM_DIR)/xprop/run.log
	@grep -q "^XPROP PASS" $(NETSIM_DIR)/xprop/run.log

# The clean and faulty runs are independent, so make -j2 runs them together.
$(NETSIM_DIR)/mbist/clean/run.log: netsim-netlist netsim-models FORCE
	$(call netsim_compile,MBIST,mbist_tb,$(NETSIM_DIR)/mbist/clean,tests/netlist/mbist_tb.sv $(NETLIST) $(NETSIM_CELLS))
	$(call netsim_run,MBIST,$(NETSIM_DIR)/mbist/clean,)

$(NETSIM_DIR)/mbist/fault/run.log: netsim-netlist netsim-models FORCE
	mkdir -p $(NETSIM_DIR)/mbist/fault
	python3 tests/netlist/sim_models.py fault $(NETSIM_DIR)/mbist/fault --netlist $(NETLIST) \
	  --netlist-out $(NETSIM_DIR)/mbist/fault/netlist.v --macro $(FAULT_MACRO) \
	  --address $(FAULT_ADDRESS) --bit $(FAULT_BIT) --value $(FAULT_VALUE)
	$(call netsim_compile,MBIST,mbist_tb,$(NETSIM_DIR)/mbist/fault,tests/netlist/mbist_tb.sv \
	  $(NETSIM_DIR)/mbist/fault/netlist.v $(NETSIM_CELLS) $(NETSIM_DIR)/mbist/fault/sram_stuck.v)
	$(call netsim_run,MBIST,$(NETSIM_DIR)/mbist/fault,+fault_macro=$(FAULT_MACRO) +fault_address=$(FAULT_ADDRESS))

mbist-sim: $(NETSIM_DIR)/mbist/clean/run.log $(NETSIM_DIR)/mbist/fault/run.log
	@echo "Clean SRAM models:"
	@grep "^MBIST" $(NETSIM_DIR)/mbist/clean/run.log
	@echo "Macro $(FAULT_MACRO) stuck at $(FAULT_VALUE) in bit $(FAULT_BIT) of address $(FAULT_ADDRESS):"
	@grep "^MBIST" $(NETSIM_DIR)/mbist/fault/run.log
	@if grep -q "^MBIST PASS" $(NETSIM_DIR)/mbist/clean/run.log && grep -q "^MBIST PASS" $(NETSIM_DIR)/mbist/fault/run.log; then \
	  echo "MBIST-SIM PASS: clean run passes, faulty run reports macro $(FAULT_MACRO) at address $(FAULT_ADDRESS)"; \
	else \
	  echo "MBIST-SIM FAIL: see $(NETSIM_DIR)/mbist/clean/run.log and $(NETSIM_DIR)/mbist/fault/run.log"; exit 1; \
	fi

# The shift needs a stitched netlist, so it defaults to the placed one.
scan-sim: NETLIST = $(SCAN_NETLIST)
scan-sim: netsim-netlist netsim-models
	$(call netsim_compile,SCAN,scan_tb,$(NETSIM_DIR)/scan,tests/netlist/scan_tb.sv $(NETLIST) $(NETSIM_CELLS))
	$(call netsim_run,SCAN SHIFT,$(NETSIM_DIR)/scan,+cycles=$$(python3 tests/netlist/scan_report.py cycles $(CHAINS)))
	@grep "^SCAN" $(NETSIM_DIR)/scan/run.log
	@python3 tests/netlist/scan_report.py report $(CHAINS) $(NETSIM_DIR)/scan/run.log

# Mutant 24 of the sign-off draw holds a lane clock gate's SCE at 0, which
# only the netlist's chains can show. The shift passes on the netlist and
# must fail on a copy with that pin tied, in every chain through the gate.
SCAN_GATE ?= u_core.g_lane[2].u_clock_gate.u_cell
SCAN_GATE_VALUE ?= 0

scan-gate-sim: NETLIST = $(SCAN_NETLIST)
scan-gate-sim: scan-sim
	mkdir -p $(NETSIM_DIR)/scan_gate
	python3 tests/netlist/sim_models.py tie $(NETSIM_DIR)/scan_gate --netlist $(NETLIST) \
	  --netlist-out $(NETSIM_DIR)/scan_gate/netlist.v --instance '$(SCAN_GATE)' --pin SCE --value $(SCAN_GATE_VALUE)
	$(call netsim_compile,SCAN,scan_tb,$(NETSIM_DIR)/scan_gate,tests/netlist/scan_tb.sv $(NETSIM_DIR)/scan_gate/netlist.v $(NETSIM_CELLS))
	$(call netsim_run,SCAN SHIFT,$(NETSIM_DIR)/scan_gate,+cycles=$$(python3 tests/netlist/scan_report.py cycles $(CHAINS)))
	@grep "^SCAN" $(NETSIM_DIR)/scan_gate/run.log
	@if grep -q "^SCAN SHIFT FAIL: [1-9]" $(NETSIM_DIR)/scan_gate/run.log; then \
	  echo "SCAN-GATE PASS: SCE of $(SCAN_GATE) at $(SCAN_GATE_VALUE) breaks the shift"; \
	else \
	  echo "SCAN-GATE FAIL: the shift does not see SCE of $(SCAN_GATE) at $(SCAN_GATE_VALUE)"; exit 1; \
	fi

netsim-clean:
	rm -rf $(NETSIM_DIR)

FORCE:
