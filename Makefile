BUILD ?= build/gibbon_toe
NUM_CORES ?= 8
RTL ?= $(sort $(wildcard rtl/*.sv))
SDC ?= constraints/func.sdc
PYTHON ?= python3

include tools/tools.mk

SYNTH_DIR = $(BUILD)/synth
NETLIST = $(SYNTH_DIR)/gibbon_toe.v
RESULTS = $(BUILD)/results/asap7/gibbon_toe/base
REPORTS = $(BUILD)/reports/asap7/gibbon_toe/base
STAMPS = $(BUILD)/stamps
PLACED_DEF = $(BUILD)/gibbon_toe_placed.def
VIEWS = $(BUILD)/views
REGFILE_LEF = $(VIEWS)/fakeregfile_128x64.lef

# FLOW SETTINGS
# The platform overwrites DONT_USE_CELLS, so it goes on make's command line. DFFHQx4 has no scan
# twin. SDFH stays free here, so that repair can size the scan flops.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
FLOW_SETTINGS = DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(BUILD)) \
  NUM_CORES=$(NUM_CORES) GIBBON_NETLIST=$(abspath $(NETLIST)) GIBBON_SDC=$(abspath $(SDC)) \
  GIBBON_VIEWS=$(abspath $(VIEWS)) DONT_USE_CELLS='$(DONT_USE)'
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(LAYOUT_TOOL) $(FLOW_SETTINGS)

FLOORPLAN_SCRIPTS = flow/config.mk flow/layer_rc.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl \
  flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl

.PHONY: synth floorplan place cts route final gds def check check-bad picture clean FORCE

synth: $(NETLIST)
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds
def: $(PLACED_DEF)

# CONTENT STAMPS
# A stage's stamp holds the sums of its inputs and settings. It is written anew on every call but
# keeps its date while the content stays, so a stage redoes only when what it reads has changed.
# $(1) stage, $(2) input files, $(3) settings
define stamp
$(STAMPS)/$(1): FORCE $(2)
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call stamp,synth,$(RTL) $(SDC) tools/synth.tcl,$(TOOL_VERSIONS) $(NUM_CORES)))
$(eval $(call stamp,floorplan,$(NETLIST) $(SDC) $(REGFILE_LEF) $(FLOORPLAN_SCRIPTS),$(FLOW_SETTINGS)))
$(eval $(call stamp,place,$(RESULTS)/2_floorplan.odb flow/config.mk flow/scan_stitch.tcl,$(FLOW_SETTINGS)))
$(eval $(call stamp,cts,$(RESULTS)/3_place.odb flow/config.mk flow/post_cts.tcl,$(FLOW_SETTINGS)))
$(eval $(call stamp,route,$(RESULTS)/4_cts.odb flow/config.mk,$(FLOW_SETTINGS)))
$(eval $(call stamp,final,$(RESULTS)/5_route.odb flow/config.mk,$(FLOW_SETTINGS)))

# MACRO VIEWS
# In the kit's view of the 128x64 register file three M4 pins in eight stand in line with an M4
# supply bar, or corner to corner with it, 24 nm from its end, and break the spacing rules once they
# are wired. The run-time copy starts the bars 120 nm in from the pin edge. Pins, size and
# obstructions stay as they are.
$(REGFILE_LEF): $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
	mkdir -p $(VIEWS)
	sed -e '/PIN VDD/,/END VDD/s/RECT 0.048 /RECT 0.120 /' -e '/PIN VSS/,/END VSS/s/RECT 0.048 /RECT 0.120 /' $< > $@

# STAGES
$(NETLIST): $(STAMPS)/synth
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),$(SDC),$(RTL))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan

$(RESULTS)/3_place.odb: $(STAMPS)/place
	$(FLOW) do-place

$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	$(FLOW) do-cts

$(RESULTS)/5_route.odb: $(STAMPS)/route
	$(FLOW) do-route

$(RESULTS)/6_final.odb: $(STAMPS)/final
	$(FLOW) do-finish

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(FLOW) do-gds

# PLACEMENT VIEWS AND CHECK
$(PLACED_DEF): $(RESULTS)/3_place.odb
	$(call odb_to_def,$(RESULTS)/3_place.odb,$@)

check: $(PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk \
	  --chains $(REPORTS)/scan_chains.txt

# The check must fail on a copy of the placement with one bank mirrored, and for that reason alone.
check-bad: $(PLACED_DEF)
	sed -f tests/cases/flipped_bank.sed $(PLACED_DEF) > $(BUILD)/flipped_bank.def
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/flipped_bank.def --config flow/config.mk \
	  --chains $(REPORTS)/scan_chains.txt > $(BUILD)/flipped_bank.txt; test $$? -eq 1
	grep -x "MISS banks face each other in pairs (FN FN FN N)" $(BUILD)/flipped_bank.txt
	grep -x "1 misses" $(BUILD)/flipped_bank.txt

picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(abspath $(PLACED_DEF)) IMAGE_FILE=$(abspath doc/layout.png) \
	  openroad -gui -no_init scripts/layout_picture.tcl

clean:
	rm -rf $(BUILD)

# SCAN SHIFT SIMULATION
# The routed netlist shifts a walking 1 and a PRBS run through all eight chains, and each chain's
# output is compared after exactly its length, with the inversions of the chain report.
SCAN_SIM_DIR = $(BUILD)/scan_sim
SCAN_NETLIST = $(RESULTS)/6_final.v
KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS = tb/models/fakeram7_256x256.sv tb/models/fakeram_256x128.sv tb/models/fakeregfile_128x64.sv
SCAN_BENCH = $(SCAN_SIM_DIR)/scan_chains_pkg.sv tests/scan/scan_tb.sv
BROKEN_CHAIN = 3

.PHONY: scan-sim scan-sim-bad xcheck xcheck-bad targets targets-bad

$(SCAN_NETLIST): $(RESULTS)/6_final.odb

# The kit models RVT cells only. LVT and SLVT cells have the same logic under other names, so they
# get renamed run-time copies, without the primitives that the RVT files already define.
$(SCAN_SIM_DIR)/cells.f: $(wildcard $(KIT_MODELS)/*_RVT_*.v)
	rm -rf $(SCAN_SIM_DIR)/cells && mkdir -p $(SCAN_SIM_DIR)/cells
	for model in $^; do \
	  cp $$model $(SCAN_SIM_DIR)/cells/; \
	  for vt in L SL; do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model \
	      > $(SCAN_SIM_DIR)/cells/$$(basename $$model .v)_$$vt.v; \
	  done; \
	done
	ls $(SCAN_SIM_DIR)/cells/*.v > $@

$(SCAN_SIM_DIR)/scan_chains_pkg.sv: $(REPORTS)/scan_chains.txt scripts/scan_sim_inputs.py
	mkdir -p $(SCAN_SIM_DIR)
	$(PYTHON) scripts/scan_sim_inputs.py --chains $< --package $@

scan-sim: $(SCAN_SIM_DIR)/cells.f $(SCAN_BENCH) $(SCAN_NETLIST)
	{ cat $<; printf '%s\n' $(MACRO_MODELS) $(SCAN_NETLIST) $(SCAN_BENCH); } > $(SCAN_SIM_DIR)/files.f
	$(call simulate_gates,$(SCAN_SIM_DIR)/files.f,scan_tb,$(SCAN_SIM_DIR)/scan.log) \
	  || { grep -E '^(SCAN|ERROR)' $(SCAN_SIM_DIR)/scan.log | head -20; exit 1; }
	grep '^SCAN' $(SCAN_SIM_DIR)/scan.log
	grep -qx 'SCAN PASS' $(SCAN_SIM_DIR)/scan.log

# A copy of the netlist with the SI nets of two neighbours swapped in the middle of one chain. That
# chain must fail and the other seven pass.
scan-sim-bad: $(SCAN_SIM_DIR)/cells.f $(SCAN_BENCH) $(SCAN_NETLIST)
	$(PYTHON) scripts/scan_sim_inputs.py --chains $(REPORTS)/scan_chains.txt --package $(SCAN_SIM_DIR)/scan_chains_pkg.sv \
	  --order $(REPORTS)/scan_chain_order.txt --netlist $(SCAN_NETLIST) --break-chain $(BROKEN_CHAIN) \
	  --broken-netlist $(SCAN_SIM_DIR)/broken_chain.v
	{ cat $<; printf '%s\n' $(MACRO_MODELS) $(SCAN_SIM_DIR)/broken_chain.v $(SCAN_BENCH); } > $(SCAN_SIM_DIR)/broken_chain.f
	$(call simulate_gates,$(SCAN_SIM_DIR)/broken_chain.f,scan_tb,$(SCAN_SIM_DIR)/broken_chain.log); test $$? -eq 1
	grep '^SCAN' $(SCAN_SIM_DIR)/broken_chain.log
	grep -q '^SCAN chain $(BROKEN_CHAIN) on .* [1-9][0-9]* mismatches$$' $(SCAN_SIM_DIR)/broken_chain.log
	grep -qx 'SCAN 7 passed, 1 failed' $(SCAN_SIM_DIR)/broken_chain.log

# FOUR-STATE RESET SIMULATION
# The RTL starts unknown with all four resets asserted. After each reset pin is released, every
# one-bit control output of its domain must stay known for at least 400 of its clock cycles.
XCHECK_DIR = $(BUILD)/xcheck
XCHECK_BENCH = tb/models/clock_gate_cell.sv $(MACRO_MODELS) tests/xcheck/xcheck_tb.sv

xcheck:
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(RTL) $(XCHECK_BENCH) > $(XCHECK_DIR)/files.f
	$(call simulate,$(XCHECK_DIR)/files.f,xcheck_tb,$(XCHECK_DIR)/xcheck.log) \
	  || { grep -E '^(XCHECK|ERROR)' $(XCHECK_DIR)/xcheck.log | head -20; exit 1; }
	grep 'XCHECK' $(XCHECK_DIR)/xcheck.log
	grep -qx 'XCHECK PASS' $(XCHECK_DIR)/xcheck.log

# A copy of the RTL with one file patched by tests/cases/$(1).sed must leave an output unknown.
# $(1) case, $(2) patched file's name, $(3) output expected unknown
define xcheck_case
	rm -rf $(XCHECK_DIR)/$(1) && mkdir -p $(XCHECK_DIR)/$(1)
	cp $(RTL) $(XCHECK_DIR)/$(1)/
	sed -f tests/cases/$(1).sed $(filter %/$(2),$(RTL)) > $(XCHECK_DIR)/$(1)/$(2)
	! cmp -s $(filter %/$(2),$(RTL)) $(XCHECK_DIR)/$(1)/$(2)
	printf '%s\n' $(addprefix $(XCHECK_DIR)/$(1)/,$(notdir $(RTL))) $(XCHECK_BENCH) > $(XCHECK_DIR)/$(1)/files.f
	$(call simulate,$(XCHECK_DIR)/$(1)/files.f,xcheck_tb,$(XCHECK_DIR)/$(1).log); test $$? -eq 1
	grep 'XCHECK' $(XCHECK_DIR)/$(1).log
	grep -q '^XCHECK FAIL$$' $(XCHECK_DIR)/$(1).log
	grep -q 'XCHECK $(3) is x' $(XCHECK_DIR)/$(1).log
endef

xcheck-bad:
	$(call xcheck_case,xcheck_no_tx_last_reset,mac_tx_fifo.sv,mac_tx_last)
	$(call xcheck_case,xcheck_gates_shut_in_reset,clock_control.sv,[a-z_]*)

# TARGETS
# Utilization on the L, SLVT share and placed instance count, on the final DEF where the flow has
# written one, else on the placed DEF.
TARGETS_DEF ?= $(or $(wildcard $(RESULTS)/6_final.def),$(PLACED_DEF))

targets: $(TARGETS_DEF)
	$(PYTHON) scripts/check_targets.py --def $(TARGETS_DEF)

# Each altered copy of the DEF must miss its own target.
# $(1) case, $(2) target, $(3) the miss expected
define targets_case
	sed -f tests/cases/$(1).sed $(TARGETS_DEF) > $(BUILD)/$(1).def
	$(PYTHON) scripts/check_targets.py --def $(BUILD)/$(1).def --target $(2) > $(BUILD)/$(1).txt; test $$? -eq 1
	cat $(BUILD)/$(1).txt
	grep -qx 'MISS $(3)' $(BUILD)/$(1).txt
	grep -qx '1 misses' $(BUILD)/$(1).txt
endef

targets-bad: $(TARGETS_DEF)
	$(call targets_case,def_units_1100,utilization,utilization on the L within 54.0 +- 4.0%)
	$(call targets_case,def_all_slvt,slvt,SLVT share at most 35.0%)
	$(call targets_case,def_half_cells,instances,placed instances within 10% of 50000)
