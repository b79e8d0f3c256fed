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

.PHONY: synth floorplan place cts route final gds def check check-bad picture picture-routed picture-release clean FORCE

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
$(eval $(call stamp,cts,$(RESULTS)/3_place.odb flow/config.mk flow/clock_tree.tcl flow/post_cts.tcl,$(FLOW_SETTINGS)))
$(eval $(call stamp,route,$(RESULTS)/4_cts.odb flow/config.mk flow/pre_global_route.tcl flow/post_global_route.tcl,$(FLOW_SETTINGS)))
$(eval $(call stamp,hold_eco,$(RESULTS)/5_2_route_detail.odb $(SDC) flow/config.mk flow/hold_eco.tcl flow/hold_eco_setup.tcl \
  flow/corner_session.tcl flow/extract.tcl,$(FLOW_SETTINGS)))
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

# The router's database is kept as 5_2_route_detail.odb. The hold ECO reads it and writes the
# 5_2_route.odb from which the flow places fillers and finishes.
$(RESULTS)/5_2_route_detail.odb: $(STAMPS)/route
	$(FLOW) do-5_1_grt do-5_2_route
	mv $(RESULTS)/5_2_route.odb $@

# The ECO times the fast corner alone and setup is read at the slow corner alone, before and after
# it, each as sign-off reads that corner. The flow's run step logs through tee, so a crash shows only
# as a missing database or report line.
ECO_SETUP = $(FLOW) run RUN_SCRIPT=$(abspath flow/hold_eco_setup.tcl) CORNERS=slow
$(RESULTS)/5_route.odb: $(STAMPS)/hold_eco
	rm -f $(RESULTS)/5_2_route.odb
	$(FLOW) run RUN_SCRIPT=$(abspath flow/hold_eco.tcl) RUN_LOG_NAME_STEM=5_2_hold_eco CORNERS=fast > /dev/null
	test -f $(RESULTS)/5_2_route.odb
	$(ECO_SETUP) RUN_LOG_NAME_STEM=5_2_hold_eco_setup_before ECO_REPORT_TITLE=before \
	  ECO_REPORT_DB=5_2_route_detail.odb ECO_REPORT_SPEF=5_2_hold_eco_before.spef > /dev/null
	$(ECO_SETUP) RUN_LOG_NAME_STEM=5_2_hold_eco_setup_after ECO_REPORT_TITLE=after \
	  ECO_REPORT_DB=5_2_route.odb ECO_REPORT_SPEF=5_2_hold_eco.spef > /dev/null
	grep -h -E '^Hold ECO' $(LOGS)/5_2_hold_eco.log
	grep -h -E '^Hold ECO (before|after): worst setup' $(LOGS)/5_2_hold_eco_setup_before.log $(LOGS)/5_2_hold_eco_setup_after.log
	$(FLOW) do-5_3_fillcell do-5_route do-5_route.sdc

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

# The outline, instances, wires, macros, ports, scan chains and scan_en tree: each copy of the
# placement, of the chain report or of the settings, altered by tests/cases, must miss exactly the items
# given, each in quotes and without its figures. The scan cases alter the middle flop of a chain, as the
# chain order report gives it.
FLOORPLAN_BAD = $(BUILD)/floorplan_bad
CHAIN_REPORT = $(REPORTS)/scan_chains.txt

# $(1) case, $(2) DEF, $(3) chain report, $(4) items, $(5) flow settings if not flow/config.mk
define floorplan_case
	$(PYTHON) scripts/check_floorplan.py --def $(2) --config $(or $(5),flow/config.mk) --chains $(3) > $(FLOORPLAN_BAD)/$(1).txt; \
	  test $$? -eq 1
	grep -E '^(MISS|[0-9]+ misses)' $(FLOORPLAN_BAD)/$(1).txt
	printf 'MISS %s\n' $(4) > $(FLOORPLAN_BAD)/$(1).expected
	grep '^MISS' $(FLOORPLAN_BAD)/$(1).txt | sed 's/ (.*//' | diff $(FLOORPLAN_BAD)/$(1).expected -
endef

# $(1) case, $(2) items, in the three cases below alike
define floorplan_def_case
	sed -f tests/cases/$(1).sed $(PLACED_DEF) > $(FLOORPLAN_BAD)/$(1).def
	! cmp -s $(PLACED_DEF) $(FLOORPLAN_BAD)/$(1).def
	$(call floorplan_case,$(1),$(FLOORPLAN_BAD)/$(1).def,$(CHAIN_REPORT),$(2))
endef

define floorplan_scan_case
	$(PYTHON) tests/cases/scan_chain_case.py $(1) $(PLACED_DEF) $(REPORTS)/scan_chain_order.txt $(FLOORPLAN_BAD)/scan_$(1).def
	$(call floorplan_case,scan_$(1),$(FLOORPLAN_BAD)/scan_$(1).def,$(CHAIN_REPORT),$(2))
endef

define floorplan_edit_case
	$(PYTHON) tests/cases/floorplan_case.py $(1) $(PLACED_DEF) $(FLOORPLAN_BAD)/$(1).def
	$(call floorplan_case,$(1),$(FLOORPLAN_BAD)/$(1).def,$(CHAIN_REPORT),$(2))
endef

define floorplan_report_case
	sed -f tests/cases/$(1).sed $(CHAIN_REPORT) > $(FLOORPLAN_BAD)/$(1).chains
	! cmp -s $(CHAIN_REPORT) $(FLOORPLAN_BAD)/$(1).chains
	$(call floorplan_case,$(1),$(PLACED_DEF),$(FLOORPLAN_BAD)/$(1).chains,$(2))
endef

# The check must fail on a copy of the placement with one bank mirrored, on one with a cell of the
# bank mux lifted out of its channel, and on one without the soft blockage under the state SRAMs,
# each for that reason alone, and then on each port, scan chain, scan_en, outline, instance, wire,
# macro and settings case. The settings case reads a copy of the macro placement script beside the
# copy of the settings, because the check finds that script in the settings' own folder.
check-bad: $(PLACED_DEF)
	sed -f tests/cases/flipped_bank.sed $(PLACED_DEF) > $(BUILD)/flipped_bank.def
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/flipped_bank.def --config flow/config.mk \
	  --chains $(REPORTS)/scan_chains.txt > $(BUILD)/flipped_bank.txt; test $$? -eq 1
	grep -x "MISS banks face each other in pairs (S S S FS)" $(BUILD)/flipped_bank.txt
	grep -x "1 misses" $(BUILD)/flipped_bank.txt
	$(PYTHON) tests/cases/lift_mux_cell.py $(PLACED_DEF) $(BUILD)/lifted_mux_cell.def
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/lifted_mux_cell.def --config flow/config.mk \
	  --chains $(REPORTS)/scan_chains.txt > $(BUILD)/lifted_mux_cell.txt; test $$? -eq 1
	grep -E "^MISS bank mux in its pair's channel beside its read pins \(1 bits outside: .* \(bit 0 of banks 0 and 1\)" \
	  $(BUILD)/lifted_mux_cell.txt
	grep -x "1 misses" $(BUILD)/lifted_mux_cell.txt
	sed -f tests/cases/no_free_strip.sed $(PLACED_DEF) > $(BUILD)/no_free_strip.def
	! cmp -s $(PLACED_DEF) $(BUILD)/no_free_strip.def
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/no_free_strip.def --config flow/config.mk \
	  --chains $(REPORTS)/scan_chains.txt > $(BUILD)/no_free_strip.txt; test $$? -eq 1
	grep -E "^MISS rows under the state SRAMs kept free at global placement \(0 soft blockages\)$$" $(BUILD)/no_free_strip.txt
	grep -x "1 misses" $(BUILD)/no_free_strip.txt
	rm -rf $(FLOORPLAN_BAD) && mkdir -p $(FLOORPLAN_BAD)
	$(call floorplan_def_case,pins_off_edges,'left edge holds its ports' 'notch left edge holds its ports' \
	  'notch bottom edge holds its ports' 'bottom edge holds its ports')
	$(call floorplan_def_case,high_mac_clock_pin,"mac_clk and rst_mac_n within the lowest tenth of the notch's left edge")
	$(call floorplan_def_case,stray_port,'every port in a group')
	$(call floorplan_def_case,pin_on_m8,'no signal pin above M7')
	$(call floorplan_def_case,cut_scan_enable,'scan_en reaches every SE pin through buffers alone')
	$(call floorplan_scan_case,fanout,'no scan_en net drives more than 64 pins')
	$(call floorplan_scan_case,break,'chain 3 runs from scan_in[3] to scan_out[3]' 'chain 3 matches its report line' \
	  'every scan flop in a chain')
	$(call floorplan_scan_case,clock,'chain 5 stays in mac_clk')
	$(call floorplan_scan_case,synchronizer,'chain 7 holds no synchronizer flop')
	$(call floorplan_report_case,cut_chain_report_line,'chain report line 9 read' 'eight chains in the report' \
	  'chain 7 matches its report line')
	$(call floorplan_report_case,short_chain_report,'chain 0 matches its report line' 'core_clk chains balanced')
	$(call floorplan_case,no_chain_report,$(PLACED_DEF),$(FLOORPLAN_BAD)/no_chain_report.chains, \
	  'chain report $(FLOORPLAN_BAD)/no_chain_report.chains exists')
	$(call floorplan_edit_case,wide_die,'notch at the upper right' 'width is 1.25 times the height' \
	  'notch takes 0.4 of width and height' 'utilization within 54.0 +- 4.0%')
	$(call floorplan_edit_case,extra_corner,'die is an L of six corners' 'bank row ends at the right edge')
	$(call floorplan_def_case,no_rows,'rows found')
	$(call floorplan_def_case,rows_in,'utilization within 54.0 +- 4.0%')
	$(call floorplan_edit_case,instances,'every master in the LEF' 'every instance placed' 'no instance in the notch')
	$(call floorplan_def_case,stray_wires,'no supply wire in the notch' 'no signal wire in the notch' 'no signal wire above M7')
	$(call floorplan_edit_case,halo,'no standard cell within 2 um of a macro')
	$(call floorplan_edit_case,turned_macros,'state SRAMs face a shared channel of 8 um or more' 'register files face inward')
	$(call floorplan_edit_case,missing_macros,'four retransmit banks' 'both state SRAMs found' 'four register file macros')
	$(call floorplan_edit_case,moved_banks,'banks flush with the bottom edge' 'each bank pair has a channel of 8 um or more' \
	  "bank mux in its pair's channel beside its read pins" 'bank row starts between 0.30 W and 0.42 W' \
	  'no standard cell within 2 um of a macro')
	$(call floorplan_edit_case,moved_macros,'state SRAMs span both arms' 'state SRAMs stand well left of the notch' \
	  'register files stand along the left edge' 'no standard cell within 2 um of a macro')
	sed -f tests/cases/top_layer_m8.sed flow/config.mk > $(FLOORPLAN_BAD)/config.mk
	! cmp -s flow/config.mk $(FLOORPLAN_BAD)/config.mk
	sed -f tests/cases/no_macro_halo.sed flow/macros.tcl > $(FLOORPLAN_BAD)/macros.tcl
	! cmp -s flow/macros.tcl $(FLOORPLAN_BAD)/macros.tcl
	$(call floorplan_case,settings,$(PLACED_DEF),$(CHAIN_REPORT),'macro halo read from MACRO_PLACEMENT_TCL' \
	  'MAX_ROUTING_LAYER is M7',$(FLOORPLAN_BAD)/config.mk)

picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(abspath $(PLACED_DEF)) IMAGE_FILE=$(abspath doc/layout.png) \
	  openroad -gui -no_init scripts/layout_picture.tcl

picture-routed: $(RESULTS)/6_final.odb
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(abspath $(RESULTS)/6_final.def) IMAGE_FILE=$(abspath doc/layout_routed.png) \
	  openroad -gui -no_init scripts/layout_picture.tcl

# Final layout without fillers and decaps, with the clock trunk in red
picture-release: $(RESULTS)/6_final.odb
	rm -f doc/layout_release.png
	QT_QPA_PLATFORM=offscreen HIDE_FILL=1 HIGHLIGHT_TRUNK=1 DEF_FILE=$(abspath $(RESULTS)/6_final.def) \
	  IMAGE_FILE=$(abspath doc/layout_release.png) openroad -gui -no_init scripts/layout_picture.tcl
	test -f doc/layout_release.png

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
XCHECK_BENCH = tb/bench_state.sv tb/models/clock_gate_cell.sv $(MACRO_MODELS) tests/xcheck/xcheck_tb.sv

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

# A copy that the check can't read must stop it with its reason: a section or line missing, or a
# master that no LEF holds.
# $(1) case, $(2) pattern of the reason
define targets_unread_case
	sed -f tests/cases/$(1).sed $(TARGETS_DEF) > $(BUILD)/$(1).def
	! cmp -s $(TARGETS_DEF) $(BUILD)/$(1).def
	$(PYTHON) scripts/check_targets.py --def $(BUILD)/$(1).def > $(BUILD)/$(1).txt 2>&1; test $$? -eq 1
	cat $(BUILD)/$(1).txt
	grep -qE '$(2)' $(BUILD)/$(1).txt
endef

NOT_AN_L = outline read as an L (die is an L of six corners (2 given))

targets-bad: $(TARGETS_DEF)
	$(call targets_case,def_units_1100,utilization,utilization on the L within 54.0 +- 4.0%)
	$(call targets_case,def_all_slvt,slvt,SLVT share at most 35.0%)
	$(call targets_case,def_half_cells,instances,placed instances within 10% of 76502)
	$(call targets_case,die_rectangle,utilization,$(NOT_AN_L))
	$(call targets_case,def_unplaced_cell,utilization,every instance placed (1 not))
	$(call targets_case,def_unknown_master,utilization,every master in the LEF (1 not: INVx1_ASAP7_75t_Q of _[0-9]*_))
	$(call targets_unread_case,def_no_units,^$(BUILD)/def_no_units.def: no UNITS line$$)
	$(call targets_unread_case,def_no_diearea,^$(BUILD)/def_no_diearea.def: no DIEAREA$$)
	$(call targets_unread_case,def_no_components,^$(BUILD)/def_no_components.def: no COMPONENTS section$$)
	$(call targets_unread_case,def_no_pins,^$(BUILD)/def_no_pins.def: no PINS section$$)
	$(call targets_unread_case,def_no_nets,^$(BUILD)/def_no_nets.def: no NETS section$$)
	$(call targets_unread_case,def_unknown_master,^master INVx1_ASAP7_75t_Q of [^ ]+ is in no LEF$$)

# SIGN-OFF FIGURES
# Targets tighter than the sign-off's own limits, read from its report.json: hold at FF at the flow's
# margin from the whole sign-off, whose report must list this build's final DEF as it is, and coverage
# and mutants at the levels of run 013 from the report of signoff-rtl.
SIGNOFF_REPORT ?= build/signoff/gibbon_toe/report.json
BENCH_REPORT = $(BUILD)/signoff_rtl/report.json
FIGURES_BAD = $(BUILD)/figures_bad
HOLD_MARGIN = scripts/check_signoff_figures.py hold --def $(ROUTED_DEF)
BENCH_LEVELS = scripts/check_signoff_figures.py bench

.PHONY: hold-margin hold-margin-bad bench-levels bench-levels-bad

hold-margin:
	$(PYTHON) $(HOLD_MARGIN) --report $(SIGNOFF_REPORT)

bench-levels:
	$(PYTHON) $(BENCH_LEVELS) --report $(BENCH_REPORT)

# A copy of the report altered by tests/cases/$(2).sed must miss the item given, and no other.
# $(1) check, $(2) case, $(3) report, $(4) the miss expected
define figures_case
	mkdir -p $(FIGURES_BAD)
	sed -f tests/cases/$(2).sed $(3) > $(FIGURES_BAD)/$(2).json
	! cmp -s $(3) $(FIGURES_BAD)/$(2).json
	$(PYTHON) $(1) --report $(FIGURES_BAD)/$(2).json > $(FIGURES_BAD)/$(2).txt; test $$? -eq 1
	grep -E '^(MISS|[0-9]+ misses)' $(FIGURES_BAD)/$(2).txt
	grep -qxF "$(4)" $(FIGURES_BAD)/$(2).txt
	grep -qx '1 misses' $(FIGURES_BAD)/$(2).txt
endef

# The hold check must fail on each altered copy of the report, on a report that is missing, and on
# a final DEF that is missing where the report lists it. The copy cut after its first line gives
# the JSON reader's own message.
NO_SHIFT_FIGURE = MISS shift hold at FF at least 15 ps (no hold_slack_shift_FF_ns in the report)
OTHER_DEF = MISS report made from $(ROUTED_DEF) as it is (sha256 differs)
ABSENT_DEF = $(FIGURES_BAD)/absent/6_final.def
UNLISTED_DEF = MISS report made from $(ROUTED_DEF) as it is (not among the report's inputs)
LISTED_FUNC_FIGURE = MISS func hold at FF at least 15 ps (hold_slack_func_FF_ns is [0.02], not a number)
CUT_REPORT = MISS sign-off report $(FIGURES_BAD)/report_cut.json read (Expecting property name enclosed in double \
  quotes: line 2 column 1 (char 2))

hold-margin-bad:
	$(call figures_case,$(HOLD_MARGIN),hold_func_12ps,$(SIGNOFF_REPORT),MISS func hold at FF at least 15 ps (+12.00 ps))
	$(call figures_case,$(HOLD_MARGIN),no_hold_shift_figure,$(SIGNOFF_REPORT),$(NO_SHIFT_FIGURE))
	$(call figures_case,$(HOLD_MARGIN),signoff_verdict_open,$(SIGNOFF_REPORT),MISS sign-off verdict SIGNOFF PASS (SIGNOFF OPEN))
	$(call figures_case,$(HOLD_MARGIN),report_of_other_def,$(SIGNOFF_REPORT),$(OTHER_DEF))
	$(call figures_case,$(HOLD_MARGIN),report_of_unlisted_def,$(SIGNOFF_REPORT),$(UNLISTED_DEF))
	$(call figures_case,$(HOLD_MARGIN),hold_shift_12ps,$(SIGNOFF_REPORT),MISS shift hold at FF at least 15 ps (+12.00 ps))
	$(call figures_case,$(HOLD_MARGIN),hold_func_list,$(SIGNOFF_REPORT),$(LISTED_FUNC_FIGURE))
	$(call figures_case,$(HOLD_MARGIN),report_cut,$(SIGNOFF_REPORT),$(CUT_REPORT))
	$(PYTHON) $(HOLD_MARGIN) --report $(FIGURES_BAD)/none.json > $(FIGURES_BAD)/no_report.txt; test $$? -eq 1
	cat $(FIGURES_BAD)/no_report.txt
	grep -qxF 'MISS sign-off report $(FIGURES_BAD)/none.json read (no such file)' $(FIGURES_BAD)/no_report.txt
	sed 's|"[^"]*/6_final[.]def": "|"$(ABSENT_DEF)": "|' $(SIGNOFF_REPORT) > $(FIGURES_BAD)/absent_def.json
	! cmp -s $(SIGNOFF_REPORT) $(FIGURES_BAD)/absent_def.json
	$(PYTHON) scripts/check_signoff_figures.py hold --def $(ABSENT_DEF) --report $(FIGURES_BAD)/absent_def.json \
	  > $(FIGURES_BAD)/absent_def.txt; test $$? -eq 1
	cat $(FIGURES_BAD)/absent_def.txt
	grep -qxF 'MISS report made from $(ABSENT_DEF) as it is (no such file)' $(FIGURES_BAD)/absent_def.txt
	grep -qx '1 misses' $(FIGURES_BAD)/absent_def.txt

# The levels must fail on a copy of the report with line or branch coverage, a mutant or a control
# mutant short, without a figure or with one that is no number, and on a report that is no object.
NO_BRANCH_FIGURE = MISS branch coverage at least 96.06% (no branches_percent in the report)
FLAG_CONTROL_FIGURE = MISS control mutants caught at least 95.00% (control_mutants_percent is True, not a number)

bench-levels-bad:
	$(call figures_case,$(BENCH_LEVELS),bench_low_lines,$(BENCH_REPORT),MISS line coverage at least 97.08% (97.07%))
	$(call figures_case,$(BENCH_LEVELS),bench_control_18_of_20,$(BENCH_REPORT),MISS control mutants caught at least 95.00% (90.00%))
	$(call figures_case,$(BENCH_LEVELS),no_branches_figure,$(BENCH_REPORT),$(NO_BRANCH_FIGURE))
	$(call figures_case,$(BENCH_LEVELS),bench_low_branches,$(BENCH_REPORT),MISS branch coverage at least 96.06% (96.05%))
	$(call figures_case,$(BENCH_LEVELS),bench_mutants_26_of_30,$(BENCH_REPORT),MISS mutants caught at least 90.00% (86.67%))
	$(call figures_case,$(BENCH_LEVELS),bench_control_flag,$(BENCH_REPORT),$(FLAG_CONTROL_FIGURE))
	$(call figures_case,$(BENCH_LEVELS),report_list,$(BENCH_REPORT),MISS sign-off report $(FIGURES_BAD)/report_list.json read (not a JSON object))

# PLACEMENT GATES
# The placed database in func mode: endpoints constrained, macros legal and supply pins connected.
# The stage logs up to placement and the check's own log must hold no warning of a constraint that
# matches nothing.
LOGS = $(BUILD)/logs/asap7/gibbon_toe/base
GATES_DIR = $(BUILD)/place_gates
PLACE_LOGS = $(addprefix $(LOGS)/,1_synth.log 2_1_floorplan.log 2_2_floorplan_macro.log 2_3_floorplan_tapcell.log \
  2_4_floorplan_pdn.log 3_1_place_gp_skip_io.log 3_2_place_iop.log 3_3_place_gp.log 3_4_place_resized.log 3_5_place_dp.log)

.PHONY: place-gates place-gates-bad equiv equiv-bad ci

# $(1) run, $(2) database, $(3) constraints, $(4) stage logs
define check_placed
	mkdir -p $(GATES_DIR)
	$(FLOW) run RUN_SCRIPT=$(abspath scripts/check_placed.tcl) RUN_LOG_NAME_STEM=gates_$(1) \
	  PLACED_ODB=$(abspath $(2)) PLACED_SDC=$(abspath $(3)) PLACED_REPORTS=$(abspath $(GATES_DIR))/$(1) \
	  > /dev/null 2>&1; echo $$? > $(GATES_DIR)/$(1).status
	grep -qE '^[0-9]+ misses$$' $(LOGS)/gates_$(1).log || { tail -20 $(LOGS)/gates_$(1).log; exit 1; }
	grep -hE '$(SDC_NO_MATCH)' $(LOGS)/gates_$(1).log $(4) > $(GATES_DIR)/$(1).unmatched; test $$? -le 1
	{ grep -E '^(PASS|MISS) ' $(LOGS)/gates_$(1).log; \
	  if [ -s $(GATES_DIR)/$(1).unmatched ]; then \
	    echo "MISS every constraint matches an object ($$(wc -l < $(GATES_DIR)/$(1).unmatched) warnings)"; \
	  else echo "PASS every constraint matches an object"; fi; } > $(GATES_DIR)/$(1).txt
	echo "$$(grep -c '^MISS' $(GATES_DIR)/$(1).txt) misses" >> $(GATES_DIR)/$(1).txt
	cat $(GATES_DIR)/$(1).txt
	head -3 $(GATES_DIR)/$(1).unmatched
endef

place-gates: $(RESULTS)/3_place.odb
	$(call check_placed,placed,$<,$(SDC),$(PLACE_LOGS))
	test "$$(cat $(GATES_DIR)/placed.status)" = 0
	grep -qx '0 misses' $(GATES_DIR)/placed.txt

# Altered copies of the placed database, made by the scripts in tests/cases.
$(GATES_DIR)/%.odb: $(RESULTS)/3_place.odb tests/cases/%.tcl
	mkdir -p $(GATES_DIR)
	$(FLOW) run RUN_SCRIPT=$(abspath tests/cases/$*.tcl) RUN_LOG_NAME_STEM=gates_edit_$* \
	  PLACED_ODB=$(abspath $<) EDITED_ODB=$(abspath $@) > /dev/null 2>&1 || { tail -20 $(LOGS)/gates_edit_$*.log; exit 1; }

$(GATES_DIR)/%.sdc: $(SDC) tests/cases/%.sed
	mkdir -p $(GATES_DIR)
	sed -f tests/cases/$*.sed $(SDC) > $@
	! cmp -s $(SDC) $@

# Against the run on the placed database as it is, each altered input must change exactly the items
# named, and each of them to a MISS. An item that already misses must miss by more. A macro in the
# notch also leaves its pins off the grid and fails the legality check, and so do two macros that
# overlap.
# $(1) run, $(2) database, $(3) constraints, $(4) items, each in quotes
define gates_case
	$(call check_placed,$(1),$(2),$(3))
	diff $(GATES_DIR)/placed.txt $(GATES_DIR)/$(1).txt | sed -n 's/^> //p' | grep -v ' misses$$' \
	  | sed 's/ (.*//' > $(GATES_DIR)/$(1).changed; test $$? -le 1
	printf 'MISS %s\n' $(4) | diff - $(GATES_DIR)/$(1).changed
endef

place-gates-bad: $(RESULTS)/3_place.odb $(addprefix $(GATES_DIR)/,no_output_delay.sdc unmatched_clock.sdc \
  macro_in_notch.odb macro_off_grid.odb cut_supply.odb macro_removed.odb macro_loose.odb macros_overlap.odb)
	$(call check_placed,placed,$<,$(SDC),$(PLACE_LOGS))
	$(call gates_case,no_output_delay,$<,$(GATES_DIR)/no_output_delay.sdc,'no unconstrained endpoint in func mode' \
	  'every port delayed or bounded$(comma) every register clocked')
	$(call gates_case,unmatched_clock,$<,$(GATES_DIR)/unmatched_clock.sdc,'every constraint matches an object')
	$(call gates_case,macro_in_notch,$(GATES_DIR)/macro_in_notch.odb,$(SDC),'placement legal' \
	  'macros inside the die polygon' 'grid of VDD connected' 'grid of VSS connected')
	$(call gates_case,macro_off_grid,$(GATES_DIR)/macro_off_grid.odb,$(SDC),'macros on the site and row grid')
	$(call gates_case,cut_supply,$(GATES_DIR)/cut_supply.odb,$(SDC),'every supply pin on VDD or VSS')
	$(call gates_case,macro_removed,$(GATES_DIR)/macro_removed.odb,$(SDC),'ten macros placed')
	$(call gates_case,macro_loose,$(GATES_DIR)/macro_loose.odb,$(SDC),'macros fixed')
	$(call gates_case,macros_overlap,$(GATES_DIR)/macros_overlap.odb,$(SDC),'placement legal' 'macros apart')

# EQUIVALENCE
# The placed netlist, with the chains stitched and the port and repair buffers in, against the RTL in
# func mode: scan_en and test_mode are held at 0, scan_out is taken off both sides and scan_in is unread.
EQUIV_DIR = $(BUILD)/equiv
KIT_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
  $(wildcard $(KIT_LIBS)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*))) \
  $(foreach macro,fakeram_256x128 fakeram7_256x256 fakeregfile_128x64,$(KIT_LIBS)/$(macro).lib)

$(EQUIV_DIR)/inputs/reference.v: $(RTL)
	mkdir -p $(@D)
	$(call equiv_reference,$@,$(EQUIV_LIBS),$(RTL))

$(EQUIV_DIR)/inputs/placed.v: $(RESULTS)/3_place.odb scripts/functional_netlist.tcl
	mkdir -p $(@D)
	$(call odb_to_netlist,$<,$@)

# The stages are those of the synthesis run whose netlist was laid out.
equiv: $(EQUIV_DIR)/inputs/reference.v $(EQUIV_DIR)/inputs/placed.v
	rm -rf $(EQUIV_DIR)/inputs/stages && cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/inputs/stages
	$(call equiv_check,$(EQUIV_DIR),placed,placed.v,stages,$(EQUIV_LIBS))
	test "$$(cat $(EQUIV_DIR)/placed.status)" = 0

# A copy of the placed netlist in which the AND2 before one bit of an AXI output register is an OR2
# must be found unequal.
equiv-bad: $(EQUIV_DIR)/inputs/reference.v $(EQUIV_DIR)/inputs/placed.v
	rm -rf $(EQUIV_DIR)/inputs/stages && cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/inputs/stages
	$(PYTHON) tests/cases/and_to_or.py --netlist $(EQUIV_DIR)/inputs/placed.v --register u_fabric_port.axi_ \
	  --output $(EQUIV_DIR)/inputs/and_to_or.v
	$(call equiv_check,$(EQUIV_DIR),and_to_or,and_to_or.v,stages,$(EQUIV_LIBS))
	test "$$(cat $(EQUIV_DIR)/and_to_or.status)" = 1

# CI
# CI works in its own folder, which it empties first. Every step runs even after one has failed, so
# that a run reports them all, and the last line counts the steps that passed and failed.
CI_BUILD = build/ci
CI_STEPS = signoff-rtl bench-levels bench-levels-bad place place-gates place-gates-bad check check-bad equiv signoff-early

.PHONY: signoff-rtl signoff-early

# The partial run writes its report into the build folder, which CI empties first, so that it leaves
# the whole sign-off's folder alone and bench-levels reads this run's report and no older one.
signoff-rtl:
	mkdir -p $(BUILD)
	signoff run signoff/gibbon_toe.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) -D build=$(BUILD) \
	  --out $(dir $(BENCH_REPORT))

signoff-early: $(PLACED_DEF)
	signoff run signoff/gibbon_toe.toml -j $(NUM_CORES) -D build=$(BUILD) --early $(PLACED_DEF)

ci:
	mkdir -p build
	rm -rf $(CI_BUILD) && mkdir -p $(CI_BUILD)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step BUILD=$(CI_BUILD); then result=PASS; passed=$$((passed + 1)); \
	  else result=FAIL; failed=$$((failed + 1)); fi; \
	  echo "CI $$result $$step ($$(( $$(date +%s) - start )) s)" | tee -a $(CI_BUILD)/ci_steps.txt; \
	done; \
	echo "CI: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# PROTOCOL MODELS
# Outside CI: about six and a half minutes on 4 threads.
.PHONY: model
model:
	$(MAKE) -C model

# EXTRACTION
# The routed DEF is extracted again in OpenROAD with the platform's via resistance, as sign-off
# extracts it. The router's own SPEF reads the wide wires of core_clk's trunk at their drawn width,
# and the clock reports and views would then differ from sign-off by up to 14 ps of clock arrival.
ROUTED_DEF = $(RESULTS)/6_final.def
ROUTED_SPEF = $(RESULTS)/6_final_extracted.spef
LEF_FILES = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_256x256.lef) \
  $(REGFILE_LEF)

$(ROUTED_DEF): $(RESULTS)/6_final.odb ;

$(ROUTED_SPEF): $(ROUTED_DEF) $(REGFILE_LEF) flow/extract.tcl
	mkdir -p $(BUILD)/logs
	rm -f $@ $@.new
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LEF_FILES='$(abspath $(LEF_FILES))' DEF_FILE=$(abspath $<) \
	  SPEF_FILE=$(abspath $@.new) openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/extract.tcl \
	  > $(BUILD)/logs/extract.log 2>&1 || { tail -20 $(BUILD)/logs/extract.log; exit 1; }
	mv $@.new $@

# CLOCK TREE REPORTS
# On the routed DEF and its extracted SPEF, in a session for each corner. Each script exits 1 on a
# miss, and its lines from "Design" on are kept in the reports folder.
CLOCK_REPORTS = $(REPORTS)/clock
# $(1) script, $(2) corner, $(3) DEF, $(4) SPEF or empty for wires estimated from the placement,
# $(5) output file
clock_report = (FLOW_HOME=$(FLOW_HOME) REGFILE_LEF=$(abspath $(REGFILE_LEF)) SDC_FILE=$(abspath $(SDC)) \
  CORNER=$(2) DEF_FILE=$(abspath $(3)) SPEF_FILE=$(if $(4),$(abspath $(4))) \
  openroad -no_init -exit -threads $(NUM_CORES) scripts/$(1).tcl > $(5).log 2>&1; status=$$?; \
  sed -n '/^Design /,$$p' $(5).log > $(5); cat $(5); exit $$status)

.PHONY: clock-reports clock-latency clock-share clock-enables clock-reports-bad

clock-reports: clock-latency clock-share clock-enables

clock-latency: $(ROUTED_DEF) $(ROUTED_SPEF)
	mkdir -p $(CLOCK_REPORTS)
	$(call clock_report,clock_latency,slow,$(ROUTED_DEF),$(ROUTED_SPEF),$(CLOCK_REPORTS)/latency_slow.txt)
	$(call clock_report,clock_latency,fast,$(ROUTED_DEF),$(ROUTED_SPEF),$(CLOCK_REPORTS)/latency_fast.txt)

clock-share: $(ROUTED_DEF) $(ROUTED_SPEF)
	mkdir -p $(CLOCK_REPORTS)
	$(call clock_report,gated_share,slow,$(ROUTED_DEF),$(ROUTED_SPEF),$(CLOCK_REPORTS)/gated_share.txt)

clock-enables: $(ROUTED_DEF) $(ROUTED_SPEF)
	mkdir -p $(CLOCK_REPORTS)
	$(call clock_report,enable_slack,slow,$(ROUTED_DEF),$(ROUTED_SPEF),$(CLOCK_REPORTS)/enables_slow.txt)
	$(call clock_report,enable_slack,fast,$(ROUTED_DEF),$(ROUTED_SPEF),$(CLOCK_REPORTS)/enables_fast.txt)

# Each report must fail on a copy of the routed DEF that breaks its own target, and for that reason:
# slow leaves on the transmit tree, ten of the 45 leaves of mac_clk's tree slow, which must miss on skew
# with the insertion within its limit, on the same copy ring_clk's tree cut off its port,
# which leaves that clock without registers, the transmit gate cut off its tree, the transmit
# enable flop moved far from its gate (setup at SS), and the transmit gate's hub buffer moved far from
# the trunk and the gate (hold at FF). The last two estimate the wires, because the SPEF keeps the old
# ones. Then a slow entry buffer, which must miss on insertion with the skew within its limit, a
# hold buffer at the root of the transmit tree, which takes the share under its limit with every flop
# still clocked, core_clk's port cut off the trunk, the transmit enable pin left open, the enable flop
# left unclocked, and the receive gate renamed as a second transmit gate.
clock-reports-bad: $(ROUTED_DEF) $(ROUTED_SPEF)
	mkdir -p $(CLOCK_REPORTS)
	sed -f tests/cases/slow_transmit_leaves.sed $(ROUTED_DEF) > $(CLOCK_REPORTS)/slow_leaves.def
	$(call clock_report,clock_latency,slow,$(CLOCK_REPORTS)/slow_leaves.def,$(ROUTED_SPEF),$(CLOCK_REPORTS)/slow_leaves.txt); \
	  test $$? -eq 1
	grep -E "^core_clk +slow .* MISS$$" $(CLOCK_REPORTS)/slow_leaves.txt
	grep -x "1 misses" $(CLOCK_REPORTS)/slow_leaves.txt
	sed -f tests/cases/slow_mac_leaves.sed -f tests/cases/cut_ring_clock.sed $(ROUTED_DEF) > $(CLOCK_REPORTS)/slow_mac_leaves.def
	grep -q '^    - ring_clk ( PIN ring_clk ) + USE CLOCK$$' $(CLOCK_REPORTS)/slow_mac_leaves.def
	$(call clock_report,clock_latency,slow,$(CLOCK_REPORTS)/slow_mac_leaves.def,$(ROUTED_SPEF),$(CLOCK_REPORTS)/slow_mac_leaves.txt); \
	  test $$? -eq 1
	grep -E "^mac_clk +slow .* MISS$$" $(CLOCK_REPORTS)/slow_mac_leaves.txt
	awk '$$1 == "mac_clk" && $$5 <= 350 && $$7 > 80 { found = 1 } END { exit !found }' $(CLOCK_REPORTS)/slow_mac_leaves.txt
	grep -x "MISS ring_clk has no register clock pins" $(CLOCK_REPORTS)/slow_mac_leaves.txt
	grep -x "2 misses" $(CLOCK_REPORTS)/slow_mac_leaves.txt
	sed -f tests/cases/cut_transmit_gate.sed $(ROUTED_DEF) > $(CLOCK_REPORTS)/cut_gate.def
	$(call clock_report,gated_share,slow,$(CLOCK_REPORTS)/cut_gate.def,$(ROUTED_SPEF),$(CLOCK_REPORTS)/cut_gate.txt); \
	  test $$? -eq 1
	grep -E "^Gated share: .* MISS$$" $(CLOCK_REPORTS)/cut_gate.txt
	grep -E "^MISS [0-9]+ flops have no clock$$" $(CLOCK_REPORTS)/cut_gate.txt
	sed -f tests/cases/far_transmit_enable.sed $(ROUTED_DEF) > $(CLOCK_REPORTS)/far_enable.def
	$(call clock_report,enable_slack,slow,$(CLOCK_REPORTS)/far_enable.def,,$(CLOCK_REPORTS)/far_enable.txt); \
	  test $$? -eq 1
	grep -E "^transmit +setup .* MISS$$" $(CLOCK_REPORTS)/far_enable.txt
	grep -x "1 misses" $(CLOCK_REPORTS)/far_enable.txt
	sed -f tests/cases/far_transmit_hub.sed $(ROUTED_DEF) > $(CLOCK_REPORTS)/far_hub.def
	! cmp -s $(ROUTED_DEF) $(CLOCK_REPORTS)/far_hub.def
	$(call clock_report,enable_slack,fast,$(CLOCK_REPORTS)/far_hub.def,,$(CLOCK_REPORTS)/far_hub.txt); \
	  test $$? -eq 1
	grep -E "^transmit +hold .* MISS$$" $(CLOCK_REPORTS)/far_hub.txt
	grep -x "1 misses" $(CLOCK_REPORTS)/far_hub.txt
	sed -f tests/cases/slow_clock_entry.sed $(ROUTED_DEF) > $(CLOCK_REPORTS)/slow_entry.def
	$(call clock_report,clock_latency,slow,$(CLOCK_REPORTS)/slow_entry.def,$(ROUTED_SPEF),$(CLOCK_REPORTS)/slow_entry.txt); \
	  test $$? -eq 1
	awk '$$1 == "core_clk" && $$5 > 350 && $$7 <= 80 && $$8 == "MISS" { found = 1 } END { exit !found }' $(CLOCK_REPORTS)/slow_entry.txt
	grep -x "1 misses" $(CLOCK_REPORTS)/slow_entry.txt
	sed -f tests/cases/transmit_root_hold_buffer.sed $(ROUTED_DEF) > $(CLOCK_REPORTS)/ungated_transmit.def
	$(call clock_report,gated_share,slow,$(CLOCK_REPORTS)/ungated_transmit.def,$(ROUTED_SPEF),$(CLOCK_REPORTS)/ungated_transmit.txt); \
	  test $$? -eq 1
	grep -E "^Gated share: .* MISS$$" $(CLOCK_REPORTS)/ungated_transmit.txt
	! grep -q "^MISS" $(CLOCK_REPORTS)/ungated_transmit.txt
	sed -f tests/cases/cut_core_clock.sed $(ROUTED_DEF) > $(CLOCK_REPORTS)/cut_core_clock.def
	! cmp -s $(ROUTED_DEF) $(CLOCK_REPORTS)/cut_core_clock.def
	$(call clock_report,gated_share,slow,$(CLOCK_REPORTS)/cut_core_clock.def,$(ROUTED_SPEF),$(CLOCK_REPORTS)/cut_core_clock.txt); \
	  test $$? -eq 1
	grep -x "MISS no core_clk flops found" $(CLOCK_REPORTS)/cut_core_clock.txt
	sed -f tests/cases/open_transmit_enable.sed $(ROUTED_DEF) > $(CLOCK_REPORTS)/open_enable.def
	! cmp -s $(ROUTED_DEF) $(CLOCK_REPORTS)/open_enable.def
	$(call clock_report,enable_slack,slow,$(CLOCK_REPORTS)/open_enable.def,$(ROUTED_SPEF),$(CLOCK_REPORTS)/open_enable.txt); \
	  test $$? -eq 1
	grep -x "MISS transmit: the enable does not come from a flop through buffers and inverters" $(CLOCK_REPORTS)/open_enable.txt
	grep -x "1 misses" $(CLOCK_REPORTS)/open_enable.txt
	sed -f tests/cases/unclocked_transmit_enable.sed $(ROUTED_DEF) > $(CLOCK_REPORTS)/unclocked_enable.def
	! cmp -s $(ROUTED_DEF) $(CLOCK_REPORTS)/unclocked_enable.def
	$(call clock_report,enable_slack,slow,$(CLOCK_REPORTS)/unclocked_enable.def,$(ROUTED_SPEF),$(CLOCK_REPORTS)/unclocked_enable.txt); \
	  test $$? -eq 1
	grep -x "MISS transmit setup: the enable is not timed" $(CLOCK_REPORTS)/unclocked_enable.txt
	grep -x "MISS transmit hold: the enable is not timed" $(CLOCK_REPORTS)/unclocked_enable.txt
	grep -x "2 misses" $(CLOCK_REPORTS)/unclocked_enable.txt
	sed -f tests/cases/twin_transmit_gate.sed $(ROUTED_DEF) > $(CLOCK_REPORTS)/twin_gate.def
	! cmp -s $(ROUTED_DEF) $(CLOCK_REPORTS)/twin_gate.def
	$(call clock_report,enable_slack,slow,$(CLOCK_REPORTS)/twin_gate.def,$(ROUTED_SPEF),$(CLOCK_REPORTS)/twin_gate.txt); \
	  test $$? -eq 1
	grep -x "MISS 3 clock gates found, 4 expected" $(CLOCK_REPORTS)/twin_gate.txt
	grep -x "1 misses" $(CLOCK_REPORTS)/twin_gate.txt

# GLOBAL ROUTE OVERFLOW
# No gcell edge may end over the router's adjusted capacity after any route of the global route
# step, the first route and those after each repair. The check must fail on each altered copy of the
# step's log for its own reason alone, and on a log that is missing.
GRT_LOG = $(BUILD)/logs/asap7/gibbon_toe/base/$(GRT_LOG_NAME)

.PHONY: route-overflow route-overflow-bad

route-overflow: $(RESULTS)/5_route.odb
	mkdir -p $(REPORTS)
	$(call route_overflow,$(GRT_LOG)) > $(REPORTS)/route_overflow.txt; status=$$?; \
	  cat $(REPORTS)/route_overflow.txt; exit $$status

# $(1) case in tools/cases
define route_overflow_case
	sed -f tools/cases/$(1).sed $(GRT_LOG) > $(BUILD)/$(1)_bad.log
	! cmp -s $(GRT_LOG) $(BUILD)/$(1)_bad.log
	$(call route_overflow,$(BUILD)/$(1)_bad.log) > $(BUILD)/$(1)_bad.txt; test $$? -eq 1
	cat $(BUILD)/$(1)_bad.txt
	grep -qxF "$(ROUTE_OVERFLOW_MISS_$(1))" $(BUILD)/$(1)_bad.txt
	grep -qx "1 misses" $(BUILD)/$(1)_bad.txt
endef

NO_ROUTE_LOG = MISS global route log readable ([Errno 2] No such file or directory: '$(BUILD)/no_route.log')

route-overflow-bad: $(RESULTS)/5_route.odb
	$(call route_overflow_case,route_overflow)
	$(call route_overflow_case,route_overflow_no_report)
	$(call route_overflow_case,route_overflow_late)
	$(call route_overflow_case,route_overflow_unread)
	rm -f $(BUILD)/no_route.log
	$(call route_overflow,$(BUILD)/no_route.log) > $(BUILD)/route_overflow_no_log.txt; test $$? -eq 1
	cat $(BUILD)/route_overflow_no_log.txt
	grep -qxF "$(NO_ROUTE_LOG)" $(BUILD)/route_overflow_no_log.txt

# HAND-OFF VIEWS
# GDS, netlist, LEF abstract, Liberty and SPEF at three corners, both modes' constraints, the clock
# reports, the scan chain report and the register file's LEF that the block was laid out with, for
# the controller's top level, from the final database and the extracted SPEF. The kit has one set of extraction rules, so the three SPEF files are one
# extraction. The clock report of each corner comes from the routed DEF, as the clock tree reports
# do.
HANDOFF = $(VIEWS)/handoff
VIEW_LOGS = $(VIEWS)/logs
VIEW_CORNERS = slow typical fast
FINAL_DEF = $(RESULTS)/6_final.def
MODES = func shift
PORT_CONSTRAINTS = $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(mode)_$(corner).sdc))
HANDOFF_FILES = $(addprefix $(HANDOFF)/,gibbon_toe.gds gibbon_toe.v gibbon_toe.lef fakeregfile_128x64.lef func.sdc \
  shift.sdc clock_tree_stage.rpt scan_chains.txt) \
  $(foreach corner,$(VIEW_CORNERS),$(addprefix $(HANDOFF)/,gibbon_toe_$(corner).lib gibbon_toe_$(corner).spef clock_report_$(corner).rpt)) \
  $(PORT_CONSTRAINTS)

# write_timing_model counts the driving cell of the clock port into every arc, which makes hold at
# the top look better than it is, so the models are written from a copy without set_driving_cell.
TIMING_MODEL_SDC = $(VIEWS)/timing_model.sdc

.PHONY: views views-check views-check-bad

views: $(HANDOFF_FILES)

$(HANDOFF)/gibbon_toe.gds: $(RESULTS)/6_final.gds
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/gibbon_toe.v: $(RESULTS)/6_final.v
	mkdir -p $(HANDOFF)
	cp $< $@

# The top level must place the four register files with this copy, whose supply bars start 120 nm in,
# and not with the kit's view.
$(HANDOFF)/fakeregfile_128x64.lef: $(REGFILE_LEF)
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/%.sdc: constraints/%.sdc
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/clock_tree_stage.rpt: $(RESULTS)/6_final.odb
	mkdir -p $(HANDOFF)
	cp $(REPORTS)/4_cts_final.rpt $@

$(HANDOFF)/scan_chains.txt: $(RESULTS)/6_final.odb
	mkdir -p $(HANDOFF)
	cp $(REPORTS)/scan_chains.txt $@

$(HANDOFF)/gibbon_toe.lef: $(RESULTS)/6_final.odb scripts/write_abstract.tcl
	mkdir -p $(HANDOFF) $(VIEW_LOGS)
	$(call write_abstract,$<,$@,$(VIEW_LOGS)/abstract.log)

$(TIMING_MODEL_SDC): constraints/func.sdc
	mkdir -p $(VIEWS)
	grep -v '^set_driving_cell' $< > $@
	! grep -q 'set_driving_cell' $@

$(HANDOFF)/gibbon_toe_%.spef: $(ROUTED_SPEF)
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/gibbon_toe_%.lib: $(RESULTS)/6_final.odb $(ROUTED_SPEF) $(TIMING_MODEL_SDC) scripts/write_timing_views.tcl
	mkdir -p $(HANDOFF) $(VIEW_LOGS)
	$(call write_timing_views,$*,$<,$(ROUTED_SPEF),$(TIMING_MODEL_SDC),$(HANDOFF),$(VIEW_LOGS)/timing_$*.log)

# SELF-CONTAINED CONSTRAINTS
# The port delays of both modes take their reference register from the sign-off's procedure
# at_mean_arrival, which a top level may not have. Each mode and corner gets a copy in which every
# call is replaced by the words it gives on this layout, found in an OpenROAD session with that corner
# alone, as sign-off reads it. sta would count the SRAM clock pins into the mean as well, and there picked another
# core_clk register. The session fails on a call that gives no register clock pin, and on a call or
# source line left in the copy, and keeps the port slacks of the source constraints in the same
# folder for views-check.
PORT_WORK = $(VIEWS)/port_constraints

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1 by case analysis, because of
# the when condition on its CLK to GCLK arcs, so in shift mode the registers behind the four regional
# gates would have no rising clock edge. The run-time copies of the sequential libraries drop that
# condition from those arcs alone.
SEQ_LIB_DIR = $(VIEWS)/liberty
SEQ_LIBS = $(foreach corner,SS TT FF,$(foreach vt,RVT LVT SLVT,$(SEQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
GATE_CONDITION = when : "(ENA) + (!ENA \* SE)"

$(SEQ_LIB_DIR)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	mkdir -p $(SEQ_LIB_DIR)
	sed '/timing_type : combinational_\(rise\|fall\) *;/{n;/^ *$(GATE_CONDITION) *;$$/d}' $< > $@.new
	! cmp -s $< $@.new
	! grep -A1 -E 'timing_type : combinational_(rise|fall)' $@.new | grep -q '$(GATE_CONDITION)'
	mv $@.new $@

# $(1) constraints, $(2) corner, $(3) output stem
write_port_constraints = FLOW_HOME=$(FLOW_HOME) LEF_FILES='$(abspath $(LEF_FILES))' SEQ_LIB_DIR=$(SEQ_LIB_DIR) CORNER=$(2) SDC_FILE=$(1) \
  NETLIST_FILE=$(HANDOFF)/gibbon_toe.v SPEF_FILE=$(HANDOFF)/gibbon_toe_$(2).spef OUT_FILE=$(3).sdc \
  PROBE_FILE=$(3).probe SLACK_FILE=$(3).slacks \
  openroad -no_init -no_splash -exit -threads $(NUM_CORES) scripts/write_port_constraints.tcl > $(3).log 2>&1
PROCEDURE_LINES = at_mean_arrival|^[[:space:]]*source[[:space:]]

# $(1) mode
define port_constraints_rule
$(HANDOFF)/$(1)_%.sdc: constraints/$(1).sdc $(HANDOFF)/gibbon_toe.v $(HANDOFF)/gibbon_toe_%.spef $(REGFILE_LEF) \
  $(SEQ_LIBS) scripts/write_port_constraints.tcl
	mkdir -p $(HANDOFF) $(PORT_WORK)
	rm -f $$@ $(PORT_WORK)/$(1)_$$*.sdc
	$$(call write_port_constraints,$$<,$$*,$(PORT_WORK)/$(1)_$$*) \
	  || { grep -E '^(MISS|[0-9]+ misses)' $(PORT_WORK)/$(1)_$$*.log || tail -20 $(PORT_WORK)/$(1)_$$*.log; exit 1; }
	grep -h '^Reference' $(PORT_WORK)/$(1)_$$*.log
	! grep -nE '$(PROCEDURE_LINES)' $(PORT_WORK)/$(1)_$$*.sdc
	cp $(PORT_WORK)/$(1)_$$*.sdc $$@
endef
$(foreach mode,$(MODES),$(eval $(call port_constraints_rule,$(mode))))

# Each copy must fail, and reach no hand-off folder, for its own reason: a call that names no clock
# of the constraints, a call whose clock is an expression and so stays in the copy, and a procedure that
# answers core_clk with an SRAM clock pin. The last copy keeps the line that replaces the procedure, so
# it also fails for that line.
BAD_PORTS = $(VIEWS)/bad_ports

.PHONY: port-constraints-bad

port-constraints-bad: $(HANDOFF)/gibbon_toe.v $(HANDOFF)/gibbon_toe_slow.spef $(REGFILE_LEF) $(SEQ_LIBS)
	rm -rf $(BAD_PORTS) && mkdir -p $(BAD_PORTS)
	sed 's/\[at_mean_arrival mac_clk\]/[at_mean_arrival mac_clock]/' constraints/func.sdc > $(BAD_PORTS)/unknown_clock.sdc
	! cmp -s constraints/func.sdc $(BAD_PORTS)/unknown_clock.sdc
	$(call write_port_constraints,$(BAD_PORTS)/unknown_clock.sdc,slow,$(BAD_PORTS)/unknown_clock_slow); test $$? -eq 1
	grep -E '^(MISS|[0-9]+ misses)' $(BAD_PORTS)/unknown_clock_slow.log
	grep -qE '^MISS slow: call 1, at_mean_arrival mac_clock, fails \(' $(BAD_PORTS)/unknown_clock_slow.log
	grep -qx '1 misses' $(BAD_PORTS)/unknown_clock_slow.log
	test ! -e $(BAD_PORTS)/unknown_clock_slow.sdc
	sed 's/\[at_mean_arrival ring_clk\]/[at_mean_arrival [lindex ring_clk 0]]/' constraints/func.sdc > $(BAD_PORTS)/expression.sdc
	! cmp -s constraints/func.sdc $(BAD_PORTS)/expression.sdc
	$(call write_port_constraints,$(BAD_PORTS)/expression.sdc,slow,$(BAD_PORTS)/expression_slow); test $$? -eq 1
	grep -E '^(MISS|[0-9]+ misses)' $(BAD_PORTS)/expression_slow.log
	grep -qx 'MISS slow: no at_mean_arrival or source line left (1)' $(BAD_PORTS)/expression_slow.log
	grep -qx '1 misses' $(BAD_PORTS)/expression_slow.log
	grep -nE '$(PROCEDURE_LINES)' $(BAD_PORTS)/expression_slow.sdc
	sed '/^source /a rename at_mean_arrival signoff_arrival; proc at_mean_arrival {clock} { if {$$clock ne "core_clk"} { return [signoff_arrival $$clock] }; list -clock core_clk -reference_pin [get_pins {u_retransmit_manager.u_bank0.u_macro/clk}] }' \
	  constraints/func.sdc > $(BAD_PORTS)/sram_pin.sdc
	grep -q '^rename at_mean_arrival signoff_arrival' $(BAD_PORTS)/sram_pin.sdc
	$(call write_port_constraints,$(BAD_PORTS)/sram_pin.sdc,slow,$(BAD_PORTS)/sram_pin_slow); test $$? -eq 1
	grep -E '^(MISS|[0-9]+ misses)' $(BAD_PORTS)/sram_pin_slow.log
	grep -qx 'MISS slow: core_clk refers to u_retransmit_manager.u_bank0.u_macro/clk, a register clock pin (fakeram7_256x256)' \
	  $(BAD_PORTS)/sram_pin_slow.log
	grep -qx 'MISS slow: no at_mean_arrival or source line left (1)' $(BAD_PORTS)/sram_pin_slow.log
	grep -qx '2 misses' $(BAD_PORTS)/sram_pin_slow.log

# One session a corner. The session writes the report only when every section could be made, and
# otherwise exits 1 and names each section or row that is missing on a line of its own.
# $(1) corner, $(2) DEF, $(3) report, $(4) log
write_clock_report = FLOW_HOME=$(FLOW_HOME) REGFILE_LEF=$(abspath $(REGFILE_LEF)) SDC_FILE=$(abspath $(SDC)) CORNER=$(1) \
  DEF_FILE=$(abspath $(2)) SPEF_FILE=$(abspath $(ROUTED_SPEF)) REPORT_FILE=$(abspath $(3)) \
  openroad -no_init -exit -threads $(NUM_CORES) scripts/clock_report.tcl > $(4) 2>&1

$(HANDOFF)/clock_report_%.rpt: $(ROUTED_DEF) $(ROUTED_SPEF) $(REGFILE_LEF) $(SDC) scripts/clock_report.tcl \
  scripts/clock_session.tcl
	mkdir -p $(HANDOFF) $(VIEW_LOGS)
	rm -f $@ $@.new
	$(call write_clock_report,$*,$(ROUTED_DEF),$@.new,$(VIEW_LOGS)/clock_report_$*.log) \
	  || { grep -E '^MISS|misses, no report' $(VIEW_LOGS)/clock_report_$*.log || tail -20 $(VIEW_LOGS)/clock_report_$*.log; \
	  rm -f $@.new; exit 1; }
	mv $@.new $@
	grep -h '^Gated share' $@

# The report must fail, and leave no file, on a copy of the routed DEF with the receive branch of
# the trunk unrouted, on one with the transmit gate cut off its tree, and at a corner that has no
# libraries. Then on copies with the transmit enable pin left open, the enable flop unclocked, the
# receive gate renamed to a region that the design lacks (which also leaves its site unfound), the
# die drawn as a rectangle, a trunk net renamed, the free hub unplaced, and core_clk's port cut off
# the trunk, which misses nine items.
BAD_CLOCK = $(VIEWS)/bad_clock

# $(1) case, $(2) misses expected
define clock_report_case
	sed -f tests/cases/$(1).sed $(ROUTED_DEF) > $(BAD_CLOCK)/$(1).def
	! cmp -s $(ROUTED_DEF) $(BAD_CLOCK)/$(1).def
	$(call write_clock_report,slow,$(BAD_CLOCK)/$(1).def,$(BAD_CLOCK)/$(1).rpt,$(BAD_CLOCK)/$(1).log); test $$? -eq 1
	grep -E '^MISS|misses, no report' $(BAD_CLOCK)/$(1).log
	grep -qx '$(2) misses, no report written' $(BAD_CLOCK)/$(1).log
	test ! -e $(BAD_CLOCK)/$(1).rpt
endef

.PHONY: clock-report-bad

clock-report-bad: $(ROUTED_DEF) $(ROUTED_SPEF) $(REGFILE_LEF)
	rm -rf $(BAD_CLOCK) && mkdir -p $(BAD_CLOCK)
	sed -e '/^ *- clock_branch_receive /,/;$$/{/^ *- clock_branch_receive /!d;s/$$/ ;/}' $(ROUTED_DEF) \
	  > $(BAD_CLOCK)/unrouted_branch.def
	! cmp -s $(ROUTED_DEF) $(BAD_CLOCK)/unrouted_branch.def
	$(call write_clock_report,slow,$(BAD_CLOCK)/unrouted_branch.def,$(BAD_CLOCK)/unrouted_branch.rpt,$(BAD_CLOCK)/unrouted_branch.log); \
	  test $$? -eq 1
	grep -E '^MISS|misses, no report' $(BAD_CLOCK)/unrouted_branch.log
	grep -qx 'MISS trunk net clock_branch_receive has no routed wire' $(BAD_CLOCK)/unrouted_branch.log
	grep -qx '1 misses, no report written' $(BAD_CLOCK)/unrouted_branch.log
	test ! -e $(BAD_CLOCK)/unrouted_branch.rpt
	sed -f tests/cases/cut_transmit_gate.sed $(ROUTED_DEF) > $(BAD_CLOCK)/cut_gate.def
	$(call write_clock_report,slow,$(BAD_CLOCK)/cut_gate.def,$(BAD_CLOCK)/cut_gate.rpt,$(BAD_CLOCK)/cut_gate.log); test $$? -eq 1
	grep -E '^MISS|misses, no report' $(BAD_CLOCK)/cut_gate.log
	grep -qx 'MISS transmit: no clock pins below its gate' $(BAD_CLOCK)/cut_gate.log
	grep -qE '^MISS [0-9]+ flops have no clock' $(BAD_CLOCK)/cut_gate.log
	grep -qx '2 misses, no report written' $(BAD_CLOCK)/cut_gate.log
	test ! -e $(BAD_CLOCK)/cut_gate.rpt
	$(call write_clock_report,nominal,$(ROUTED_DEF),$(BAD_CLOCK)/nominal.rpt,$(BAD_CLOCK)/nominal.log); test $$? -eq 1
	grep -q 'key "nominal" not known' $(BAD_CLOCK)/nominal.log
	test ! -e $(BAD_CLOCK)/nominal.rpt
	$(call clock_report_case,open_transmit_enable,1)
	grep -qx 'MISS transmit: the enable does not come from a flop through buffers and inverters' $(BAD_CLOCK)/open_transmit_enable.log
	$(call clock_report_case,unclocked_transmit_enable,3)
	grep -qx 'MISS transmit setup: the enable is not timed' $(BAD_CLOCK)/unclocked_transmit_enable.log
	grep -qx 'MISS transmit hold: the enable is not timed' $(BAD_CLOCK)/unclocked_transmit_enable.log
	grep -qx 'MISS 1 flops have no clock, so they are in neither count' $(BAD_CLOCK)/unclocked_transmit_enable.log
	$(call clock_report_case,spare_clock_gate,3)
	grep -qx 'MISS unexpected clock gate spare' $(BAD_CLOCK)/spare_clock_gate.log
	grep -qx 'MISS receive: no clock pins below its gate' $(BAD_CLOCK)/spare_clock_gate.log
	grep -qx 'MISS u_clock_control.u_gate_receive.u_cell not found or not placed' $(BAD_CLOCK)/spare_clock_gate.log
	$(call clock_report_case,die_rectangle,1)
	grep -qx "MISS the die outline is no L, so the pins can't be split by arm" $(BAD_CLOCK)/die_rectangle.log
	$(call clock_report_case,renamed_command_branch,1)
	grep -qx 'MISS trunk net clock_branch_command not found' $(BAD_CLOCK)/renamed_command_branch.log
	$(call clock_report_case,unplaced_free_hub,1)
	grep -qx 'MISS clock_hub_free not found or not placed' $(BAD_CLOCK)/unplaced_free_hub.log
	$(call clock_report_case,cut_core_clock,9)
	grep -qx 'MISS core_clk: no timed register or SRAM clock pins in the L' $(BAD_CLOCK)/cut_core_clock.log
	grep -qx 'MISS free: no clock pins below its hub' $(BAD_CLOCK)/cut_core_clock.log
	grep -qx 'MISS no core_clk flops found' $(BAD_CLOCK)/cut_core_clock.log
	grep -qx 'MISS core_clk: no mean arrival' $(BAD_CLOCK)/cut_core_clock.log

# READ-BACK CHECK
# The LEF is read in OpenROAD and held to the final DEF's outline and pin count. The Liberty views
# and the SPEF files are read in sta, on the netlist, and any warning of the SPEF reader fails.
# $(1) LEF file, $(2) log
check_abstract = DIE_AREA="$$(grep -m1 '^DIEAREA' $(FINAL_DEF))" \
  DEF_UNITS=$$(grep -m1 '^UNITS DISTANCE MICRONS' $(FINAL_DEF) | awk '{print $$4}') \
  DEF_PINS=$$(grep -m1 '^PINS' $(FINAL_DEF) | awk '{print $$2}') LEF_FILE=$(1) \
  openroad -exit -no_init -threads $(NUM_CORES) scripts/check_abstract.tcl > $(2) 2>&1
# $(1) folder of the views, $(2) corners, $(3) log
check_timing_views = NETLIST_FILE=$(HANDOFF)/gibbon_toe.v VIEWS_DIR=$(1) CORNERS='$(2)' \
  sta -no_init -exit -threads $(NUM_CORES) scripts/check_timing_views.tcl > $(3) 2>&1
SPEF_WARNINGS = ^Warning [0-9]+: .*\.spef line

# DELAYS OF THE VIEWS
# Each corner's view is timed in one session against the routed netlist and that corner's SPEF, over
# the same port constraints, and each port's worst setup and hold slack must agree.
# $(1) corner, $(2) Liberty view, $(3) folder for the wrapper and the port table, $(4) log
VIEW_TIMING = $(VIEWS)/view_timing
# $(5), if given, replaces the hand-off netlist.
check_view_timing = CORNER=$(1) LIB_FILE=$(2) NETLIST_FILE=$(or $(5),$(HANDOFF)/gibbon_toe.v) \
  SPEF_FILE=$(HANDOFF)/gibbon_toe_$(1).spef WRAPPER_FILE=$(3)/view_top_$(1).v TABLE_FILE=$(3)/ports_$(1).txt \
  sta -no_init -exit -threads $(NUM_CORES) scripts/check_view_timing.tcl > $(4) 2>&1

# SELF-CONTAINED CONSTRAINTS IN STA
# Each copy is read in sta with the hand-off netlist and its corner's SPEF, and every warning from
# the netlist on fails. Its port slacks must equal those of the source constraints in the session
# that wrote it. $(1) constraints, $(2) corner, $(3) port slack table, $(4) log
check_port_constraints = FLOW_HOME=$(FLOW_HOME) SEQ_LIB_DIR=$(SEQ_LIB_DIR) CORNER=$(2) SDC_FILE=$(1) \
  NETLIST_FILE=$(HANDOFF)/gibbon_toe.v SPEF_FILE=$(HANDOFF)/gibbon_toe_$(2).spef TABLE_FILE=$(3) \
  sta -no_init -exit -threads $(NUM_CORES) scripts/check_port_constraints.tcl > $(4) 2>&1
DESIGN_WARNINGS = ^Warning|\[WARNING

run_port_constraint_checks = for mode in $(MODES); do for corner in $(VIEW_CORNERS); do \
  log=$(VIEW_LOGS)/port_constraints_$${mode}_$$corner.log; \
  $(call check_port_constraints,$(HANDOFF)/$${mode}_$$corner.sdc,$$corner,$(PORT_WORK)/$${mode}_$$corner.slacks,$$log); \
  echo $$? > $$log.status; \
  grep -E '^(Slacks|PASS|MISS|[0-9]+ misses)' $$log; \
  sed -n '/^Reading /,$$p' $$log | grep -E '$(DESIGN_WARNINGS)' | head -5; \
  done; done
test_port_constraint_checks = for mode in $(MODES); do for corner in $(VIEW_CORNERS); do \
  log=$(VIEW_LOGS)/port_constraints_$${mode}_$$corner.log; \
  test "$$(cat $$log.status)" = 0 && grep -qx '0 misses' $$log || exit 1; \
  ! sed -n '/^Reading /,$$p' $$log | grep -qE '$(DESIGN_WARNINGS)' || exit 1; \
  done; done

.PHONY: port-constraints-check port-constraints-check-bad

port-constraints-check: $(PORT_CONSTRAINTS)
	mkdir -p $(VIEW_LOGS)
	$(run_port_constraint_checks)
	$(test_port_constraint_checks)

# The check must fail on bad copies of func_slow.sdc, each for its own reason alone: one whose
# core_clk reference is another register (a counter of the register file), which moves the slacks of
# the core_clk scan ports, one with a load on a port that does not exist, which sta warns of, one
# without its first line and with the sign-off's source line put back, and one that ends in a command
# of OpenROAD that sta does not know. It must also fail on a slack table with a port that the netlist lacks.
BAD_PORT_CHECK = $(VIEWS)/bad_port_check

port-constraints-check-bad: $(HANDOFF)/func_slow.sdc
	rm -rf $(BAD_PORT_CHECK) && mkdir -p $(BAD_PORT_CHECK)
	other=$$(grep -o -m1 'u_register_file[.]counters\[5\]\[14\][$$][A-Za-z0-9_]*' $(HANDOFF)/gibbon_toe.v); test -n "$$other"; \
	  sed "/-clock core_clk -reference_pin/s|{[^}]*}|{$$other/CLK}|" $(HANDOFF)/func_slow.sdc > $(BAD_PORT_CHECK)/other_register.sdc
	! cmp -s $(HANDOFF)/func_slow.sdc $(BAD_PORT_CHECK)/other_register.sdc
	$(call check_port_constraints,$(BAD_PORT_CHECK)/other_register.sdc,slow,$(PORT_WORK)/func_slow.slacks,$(BAD_PORT_CHECK)/other_register.log); \
	  test $$? -eq 1
	grep -E '^(MISS|  differs|[0-9]+ misses)' $(BAD_PORT_CHECK)/other_register.log
	grep -qE '^MISS slow: every port slack as with the source constraints \([0-9]+ differ' $(BAD_PORT_CHECK)/other_register.log
	! grep -E '^  differs: ' $(BAD_PORT_CHECK)/other_register.log | grep -vE 'scan_(in|out)\[[0-4]\] '
	grep -qx '1 misses' $(BAD_PORT_CHECK)/other_register.log
	! sed -n '/^Reading /,$$p' $(BAD_PORT_CHECK)/other_register.log | grep -qE '$(DESIGN_WARNINGS)'
	{ cat $(HANDOFF)/func_slow.sdc; echo 'set_load 10 [get_ports no_such_port]'; } > $(BAD_PORT_CHECK)/unknown_port.sdc
	$(call check_port_constraints,$(BAD_PORT_CHECK)/unknown_port.sdc,slow,$(PORT_WORK)/func_slow.slacks,$(BAD_PORT_CHECK)/unknown_port.log); \
	  test $$? -eq 0
	sed -n '/^Reading /,$$p' $(BAD_PORT_CHECK)/unknown_port.log | grep -E '$(DESIGN_WARNINGS)'
	grep -qx '0 misses' $(BAD_PORT_CHECK)/unknown_port.log
	{ sed -n 2p $(HANDOFF)/func_slow.sdc; grep -m1 '^source ' constraints/func.sdc; sed 1,2d $(HANDOFF)/func_slow.sdc; } \
	  > $(BAD_PORT_CHECK)/sourcing.sdc
	grep -q '^source ' $(BAD_PORT_CHECK)/sourcing.sdc
	$(call check_port_constraints,$(BAD_PORT_CHECK)/sourcing.sdc,slow,$(PORT_WORK)/func_slow.slacks,$(BAD_PORT_CHECK)/sourcing.log); \
	  test $$? -eq 1
	grep -E '^(MISS|[0-9]+ misses)' $(BAD_PORT_CHECK)/sourcing.log
	grep -qx 'MISS slow: first line says the file is generated' $(BAD_PORT_CHECK)/sourcing.log
	grep -qx 'MISS slow: nothing sourced and no at_mean_arrival (1 lines)' $(BAD_PORT_CHECK)/sourcing.log
	grep -qx '2 misses' $(BAD_PORT_CHECK)/sourcing.log
	{ cat $(HANDOFF)/func_slow.sdc; echo 'estimate_parasitics -placement'; } > $(BAD_PORT_CHECK)/openroad_command.sdc
	$(call check_port_constraints,$(BAD_PORT_CHECK)/openroad_command.sdc,slow,$(PORT_WORK)/func_slow.slacks,$(BAD_PORT_CHECK)/openroad_command.log); \
	  test $$? -eq 1
	grep -E '^(MISS|[0-9]+ misses)' $(BAD_PORT_CHECK)/openroad_command.log
	grep -qE '^MISS slow: openroad_command.sdc reads in sta \(.*estimate_parasitics' $(BAD_PORT_CHECK)/openroad_command.log
	grep -qx '1 misses' $(BAD_PORT_CHECK)/openroad_command.log
	{ cat $(PORT_WORK)/func_slow.slacks; echo 'no_such_port 0 0 0 0'; } > $(BAD_PORT_CHECK)/extra_port.slacks
	$(call check_port_constraints,$(HANDOFF)/func_slow.sdc,slow,$(BAD_PORT_CHECK)/extra_port.slacks,$(BAD_PORT_CHECK)/extra_port.log); \
	  test $$? -eq 1
	grep -E '^(MISS|[0-9]+ misses)' $(BAD_PORT_CHECK)/extra_port.log
	grep -qE "^MISS slow: ([0-9]+) of the table's [0-9]+ ports compared$$" $(BAD_PORT_CHECK)/extra_port.log
	grep -qx '1 misses' $(BAD_PORT_CHECK)/extra_port.log

views-check: $(HANDOFF_FILES) $(FINAL_DEF)
	$(call check_abstract,$(HANDOFF)/gibbon_toe.lef,$(VIEW_LOGS)/check_abstract.log); echo $$? > $(VIEW_LOGS)/check_abstract.status
	grep -E '^(Layout|PASS|MISS|[0-9]+ misses)' $(VIEW_LOGS)/check_abstract.log
	$(call check_timing_views,$(HANDOFF),$(VIEW_CORNERS),$(VIEW_LOGS)/check_timing.log); \
	  echo $$? > $(VIEW_LOGS)/check_timing.status
	grep -E '^(Netlist|PASS|MISS|[0-9]+ misses)' $(VIEW_LOGS)/check_timing.log
	! grep -E '$(SPEF_WARNINGS)' $(VIEW_LOGS)/check_timing.log | head -5 | grep .
	mkdir -p $(VIEW_TIMING)
	for corner in $(VIEW_CORNERS); do \
	  $(call check_view_timing,$$corner,$(HANDOFF)/gibbon_toe_$$corner.lib,$(VIEW_TIMING),$(VIEW_LOGS)/view_timing_$$corner.log); \
	  echo $$? > $(VIEW_LOGS)/view_timing_$$corner.status; \
	  grep -E '^(PASS|MISS|Untimed|[0-9]+ misses)' $(VIEW_LOGS)/view_timing_$$corner.log; \
	done
	$(run_port_constraint_checks)
	test "$$(cat $(VIEW_LOGS)/check_abstract.status)" = 0
	test "$$(cat $(VIEW_LOGS)/check_timing.status)" = 0
	for corner in $(VIEW_CORNERS); do \
	  test "$$(cat $(VIEW_LOGS)/view_timing_$$corner.status)" = 0 && grep -qx '0 misses' $(VIEW_LOGS)/view_timing_$$corner.log \
	  || exit 1; \
	done
	$(test_port_constraint_checks)

# Each check must fail on a bad copy of its view, for that reason alone: the abstract with the
# notch obstructed on M6, the slow SPEF without the parasitics of the first loaded net, the slow
# Liberty view renamed as the fast one, whose four delay items must miss at the fast corner, a fast
# view with a hold check of ring_in_valid against fab_clk, a netlist whose ring_out_valid flop takes
# fab_clk, and a fast view whose check tables for ring_in_valid read nan, which sta drops. Then each
# further item of the three checks fails on its own copy, several items to a copy where they do not
# meet: abstracts altered by tests/cases/abstract_case.py, whose MISS lines without their figures must
# be exactly the items given, views without their cell, without test_mode or with mac_clk not marked
# as a clock, a SPEF cut off, a port renamed in the view and the netlist, and a view without its
# clock to output arcs. A pin that the abstract closes off, or puts on M8, also leaves the router
# without access to it.
BAD_VIEWS = $(VIEWS)/bad
# the final DEF's pins less VDD and VSS
ABSTRACT_SIGNAL_PINS = $(shell awk '/^PINS / {print $$2 - 2; exit}' $(FINAL_DEF))

# $(1) case, $(2) edits, $(3) items
define abstract_case
	$(PYTHON) tests/cases/abstract_case.py $(2) --def $(FINAL_DEF) --lef $(HANDOFF)/gibbon_toe.lef --output $(BAD_VIEWS)/$(1).lef
	$(call check_abstract,$(BAD_VIEWS)/$(1).lef,$(BAD_VIEWS)/$(1).log); test $$? -eq 1
	grep -E '^(MISS|[0-9]+ misses)' $(BAD_VIEWS)/$(1).log
	printf 'MISS %s\n' $(3) > $(BAD_VIEWS)/$(1).expected
	grep '^MISS' $(BAD_VIEWS)/$(1).log | sed 's/ (.*//' | diff $(BAD_VIEWS)/$(1).expected -
endef

views-check-bad: $(HANDOFF_FILES) $(FINAL_DEF)
	rm -rf $(BAD_VIEWS) && mkdir -p $(BAD_VIEWS)
	$(PYTHON) tests/cases/abstract_closed_notch.py $(FINAL_DEF) $(HANDOFF)/gibbon_toe.lef $(BAD_VIEWS)/gibbon_toe.lef
	! cmp -s $(HANDOFF)/gibbon_toe.lef $(BAD_VIEWS)/gibbon_toe.lef
	$(call check_abstract,$(BAD_VIEWS)/gibbon_toe.lef,$(BAD_VIEWS)/check_abstract.log); test $$? -eq 1
	grep -E '^(MISS|[0-9]+ misses)' $(BAD_VIEWS)/check_abstract.log
	grep -qx 'MISS notch free on every layer (obstructed: M6)' $(BAD_VIEWS)/check_abstract.log
	grep -qx '1 misses' $(BAD_VIEWS)/check_abstract.log
	cp $(HANDOFF)/gibbon_toe_slow.lib $(BAD_VIEWS)/
	$(PYTHON) tests/cases/drop_spef_net.py $(HANDOFF)/gibbon_toe_slow.spef $(BAD_VIEWS)/gibbon_toe_slow.spef
	$(call check_timing_views,$(BAD_VIEWS),slow,$(BAD_VIEWS)/check_timing.log); test $$? -eq 1
	grep -E '^(MISS|[0-9]+ misses)' $(BAD_VIEWS)/check_timing.log
	grep -q '^MISS slow SPEF annotates every loaded net (1 left' $(BAD_VIEWS)/check_timing.log
	grep -qx '1 misses' $(BAD_VIEWS)/check_timing.log
	sed 's/^library (gibbon_toe_slow) {$$/library (gibbon_toe_fast) {/' $(HANDOFF)/gibbon_toe_slow.lib > $(BAD_VIEWS)/gibbon_toe_fast.lib
	grep -qx 'library (gibbon_toe_fast) {' $(BAD_VIEWS)/gibbon_toe_fast.lib
	$(call check_view_timing,fast,$(BAD_VIEWS)/gibbon_toe_fast.lib,$(BAD_VIEWS),$(BAD_VIEWS)/view_timing_fast.log); test $$? -eq 1
	grep -E '^(MISS|[0-9]+ misses)' $(BAD_VIEWS)/view_timing_fast.log
	for item in 'inputs setup' 'inputs hold' 'outputs setup' 'outputs hold'; do \
	  grep -qE "^MISS fast view: $$item within [0-9]+ ps of flat timing \(worst " $(BAD_VIEWS)/view_timing_fast.log || exit 1; \
	done
	grep -qx '4 misses' $(BAD_VIEWS)/view_timing_fast.log
	mkdir -p $(BAD_VIEWS)/crossing $(BAD_VIEWS)/flat_crossing $(BAD_VIEWS)/nan
	sed -f tests/cases/view_crossing_hold.sed $(HANDOFF)/gibbon_toe_fast.lib > $(BAD_VIEWS)/crossing/gibbon_toe_fast.lib
	! cmp -s $(HANDOFF)/gibbon_toe_fast.lib $(BAD_VIEWS)/crossing/gibbon_toe_fast.lib
	$(call check_view_timing,fast,$(BAD_VIEWS)/crossing/gibbon_toe_fast.lib,$(BAD_VIEWS)/crossing,$(BAD_VIEWS)/crossing/view_timing_fast.log); \
	  test $$? -eq 1
	grep -E '^(MISS|[0-9]+ misses)' $(BAD_VIEWS)/crossing/view_timing_fast.log
	grep -qE "^MISS fast view: no port path leaves its port's clock \([1-9][0-9]*\)$$" $(BAD_VIEWS)/crossing/view_timing_fast.log
	grep -qx '1 misses' $(BAD_VIEWS)/crossing/view_timing_fast.log
	sed -f tests/cases/view_flat_crossing.sed $(HANDOFF)/gibbon_toe.v > $(BAD_VIEWS)/flat_crossing/gibbon_toe.v
	! cmp -s $(HANDOFF)/gibbon_toe.v $(BAD_VIEWS)/flat_crossing/gibbon_toe.v
	$(call check_view_timing,fast,$(HANDOFF)/gibbon_toe_fast.lib,$(BAD_VIEWS)/flat_crossing,$(BAD_VIEWS)/flat_crossing/view_timing_fast.log,$(BAD_VIEWS)/flat_crossing/gibbon_toe.v); \
	  test $$? -eq 1
	grep -E '^(MISS|[0-9]+ misses)' $(BAD_VIEWS)/flat_crossing/view_timing_fast.log
	grep -qE "^MISS fast flat: no port path leaves its port's clock \([1-9][0-9]*\)$$" $(BAD_VIEWS)/flat_crossing/view_timing_fast.log
	for item in 'outputs setup' 'outputs hold'; do \
	  grep -qE "^MISS fast view: $$item within [0-9]+ ps of flat timing \(worst ring_out_valid " $(BAD_VIEWS)/flat_crossing/view_timing_fast.log || exit 1; \
	done
	grep -qx '3 misses' $(BAD_VIEWS)/flat_crossing/view_timing_fast.log
	sed -f tests/cases/view_nan_checks.sed $(HANDOFF)/gibbon_toe_fast.lib > $(BAD_VIEWS)/nan/gibbon_toe_fast.lib
	! cmp -s $(HANDOFF)/gibbon_toe_fast.lib $(BAD_VIEWS)/nan/gibbon_toe_fast.lib
	$(call check_view_timing,fast,$(BAD_VIEWS)/nan/gibbon_toe_fast.lib,$(BAD_VIEWS)/nan,$(BAD_VIEWS)/nan/view_timing_fast.log); \
	  test $$? -eq 1
	grep -E '^(MISS|[0-9]+ misses)' $(BAD_VIEWS)/nan/view_timing_fast.log
	grep -qE '^MISS fast: [0-9]+ data ports timed in both runs, 1 in one run only or with no reason$$' $(BAD_VIEWS)/nan/view_timing_fast.log
	grep -qx '1 misses' $(BAD_VIEWS)/nan/view_timing_fast.log
	$(call abstract_case,abstract_header,class size pin_count,'class BLOCK' "size is the die's bounding box" \
	  'as many pins as the layout')
	$(call abstract_case,abstract_pins,notch_pin swapped_pins supply_m8,'no pin inside the notch' \
	  'every signal pin on its planned edge and layer' 'supply pins on M9')
	$(call abstract_case,abstract_open,open_layer,'the L obstructed on every routing layer')
	$(call abstract_case,abstract_blocked_pin,blocked_pin,'every notch pin reachable from the notch on its layer' \
	  'the router finds access to each of the $(ABSTRACT_SIGNAL_PINS) signal pins')
	$(call abstract_case,abstract_high_pin,high_pin,'the router finds access to each of the $(ABSTRACT_SIGNAL_PINS) signal pins' \
	  'every signal pin on its planned edge and layer' 'signal pins on M1 to M7 only')
	mkdir -p $(BAD_VIEWS)/no_cell $(BAD_VIEWS)/pins $(BAD_VIEWS)/renamed $(BAD_VIEWS)/no_output_arcs
	sed -f tests/cases/view_no_cell.sed $(HANDOFF)/gibbon_toe_slow.lib > $(BAD_VIEWS)/no_cell/gibbon_toe_slow.lib
	! cmp -s $(HANDOFF)/gibbon_toe_slow.lib $(BAD_VIEWS)/no_cell/gibbon_toe_slow.lib
	$(PYTHON) tests/cases/cut_spef.py $(HANDOFF)/gibbon_toe_slow.spef $(BAD_VIEWS)/no_cell/gibbon_toe_slow.spef
	$(call check_timing_views,$(BAD_VIEWS)/no_cell,slow,$(BAD_VIEWS)/no_cell/check_timing.log); test $$? -eq 1
	grep -E '^(MISS|[0-9]+ misses)' $(BAD_VIEWS)/no_cell/check_timing.log
	grep -qx 'MISS slow view holds the cell gibbon_toe' $(BAD_VIEWS)/no_cell/check_timing.log
	grep -q '^MISS slow SPEF reads on the netlist (.* syntax error)$$' $(BAD_VIEWS)/no_cell/check_timing.log
	grep -qx '2 misses' $(BAD_VIEWS)/no_cell/check_timing.log
	sed -f tests/cases/view_no_test_mode.sed -f tests/cases/view_clock_pins.sed $(HANDOFF)/gibbon_toe_slow.lib \
	  > $(BAD_VIEWS)/pins/gibbon_toe_slow.lib
	ln -sf $(abspath $(HANDOFF)/gibbon_toe_slow.spef) $(BAD_VIEWS)/pins/gibbon_toe_slow.spef
	$(call check_timing_views,$(BAD_VIEWS)/pins,slow,$(BAD_VIEWS)/pins/check_timing.log); test $$? -eq 1
	grep -E '^(MISS|[0-9]+ misses)' $(BAD_VIEWS)/pins/check_timing.log
	grep -qE "^MISS slow view has the netlist's ([0-9]+) ports \(([0-9]+)\)$$" $(BAD_VIEWS)/pins/check_timing.log
	grep -qx 'MISS slow view clocks: core_clk fab_clk ring_clk' $(BAD_VIEWS)/pins/check_timing.log
	grep -qx 'MISS slow view: 0 hold_rising checks on ring_clk' $(BAD_VIEWS)/pins/check_timing.log
	grep -qx '3 misses' $(BAD_VIEWS)/pins/check_timing.log
	sed -f tests/cases/view_no_cell.sed $(HANDOFF)/gibbon_toe_fast.lib > $(BAD_VIEWS)/no_cell/gibbon_toe_fast.lib
	$(call check_view_timing,fast,$(BAD_VIEWS)/no_cell/gibbon_toe_fast.lib,$(BAD_VIEWS)/no_cell,$(BAD_VIEWS)/no_cell/view_timing_fast.log); \
	  test $$? -eq 1
	grep -E '^(MISS|[0-9]+ misses)' $(BAD_VIEWS)/no_cell/view_timing_fast.log
	grep -qx 'MISS fast view: library gibbon_toe_fast holds the cell gibbon_toe' $(BAD_VIEWS)/no_cell/view_timing_fast.log
	grep -qx '1 misses' $(BAD_VIEWS)/no_cell/view_timing_fast.log
	sed -f tests/cases/view_no_test_mode.sed $(HANDOFF)/gibbon_toe_fast.lib > $(BAD_VIEWS)/pins/gibbon_toe_fast.lib
	$(call check_view_timing,fast,$(BAD_VIEWS)/pins/gibbon_toe_fast.lib,$(BAD_VIEWS)/pins,$(BAD_VIEWS)/pins/view_timing_fast.log); \
	  test $$? -eq 1
	grep -E '^(MISS|[0-9]+ misses)' $(BAD_VIEWS)/pins/view_timing_fast.log
	grep -qE '^MISS fast view: wrapper links, ([0-9]+) ports on ([0-9]+) pins of the view$$' $(BAD_VIEWS)/pins/view_timing_fast.log
	grep -qx '1 misses' $(BAD_VIEWS)/pins/view_timing_fast.log
	sed -f tests/cases/rename_mac_rx_ready.sed $(HANDOFF)/gibbon_toe_fast.lib > $(BAD_VIEWS)/renamed/gibbon_toe_fast.lib
	sed -f tests/cases/rename_mac_rx_ready.sed $(HANDOFF)/gibbon_toe.v > $(BAD_VIEWS)/renamed/gibbon_toe.v
	grep -q 'output rx_ready;' $(BAD_VIEWS)/renamed/gibbon_toe.v
	grep -q '^    pin("rx_ready") {$$' $(BAD_VIEWS)/renamed/gibbon_toe_fast.lib
	$(call check_view_timing,fast,$(BAD_VIEWS)/renamed/gibbon_toe_fast.lib,$(BAD_VIEWS)/renamed,$(BAD_VIEWS)/renamed/view_timing_fast.log,$(BAD_VIEWS)/renamed/gibbon_toe.v); \
	  test $$? -eq 1
	grep -E '^(MISS|[0-9]+ misses)' $(BAD_VIEWS)/renamed/view_timing_fast.log
	grep -qx 'MISS fast: every port but the clocks, resets and test ports has a clock (1 without)' $(BAD_VIEWS)/renamed/view_timing_fast.log
	grep -qE '^MISS fast: [0-9]+ data ports timed in both runs, 1 in one run only or with no reason$$' $(BAD_VIEWS)/renamed/view_timing_fast.log
	grep -qx '2 misses' $(BAD_VIEWS)/renamed/view_timing_fast.log
	$(PYTHON) tests/cases/view_without_output_arcs.py $(HANDOFF)/gibbon_toe_fast.lib $(BAD_VIEWS)/no_output_arcs/gibbon_toe_fast.lib
	$(call check_view_timing,fast,$(BAD_VIEWS)/no_output_arcs/gibbon_toe_fast.lib,$(BAD_VIEWS)/no_output_arcs,$(BAD_VIEWS)/no_output_arcs/view_timing_fast.log); \
	  test $$? -eq 1
	grep -E '^(MISS|[0-9]+ misses)' $(BAD_VIEWS)/no_output_arcs/view_timing_fast.log
	grep -qE '^MISS fast: [0-9]+ data ports timed in both runs, [1-9][0-9]* in one run only or with no reason$$' \
	  $(BAD_VIEWS)/no_output_arcs/view_timing_fast.log
	for check in setup hold; do \
	  grep -qx "MISS fast view: outputs $$check compared with flat timing (no port)" $(BAD_VIEWS)/no_output_arcs/view_timing_fast.log || exit 1; \
	done
	grep -qx '3 misses' $(BAD_VIEWS)/no_output_arcs/view_timing_fast.log

# SIGN-OFF
# Every stage from an empty build folder to GDS and the hand-off views, then the sign-off command and
# the project's own checks of what it does not measure. Each step runs even after one has failed,
# and any failure fails the target. The sign-off command's verdict is its last line.
SIGNOFF_BUILD = build/signoff_run
SIGNOFF_STEPS = gds route-overflow views views-check signoff-full hold-margin check targets scan-sim xcheck clock-reports

.PHONY: signoff signoff-full

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv, which later runs are held to.
SIGNOFF_ARGS ?=
signoff-full: $(RESULTS)/6_final.gds
	signoff run signoff/gibbon_toe.toml -j $(NUM_CORES) -D build=$(BUILD) $(SIGNOFF_ARGS)

signoff:
	mkdir -p build
	rm -rf $(SIGNOFF_BUILD) && mkdir -p $(SIGNOFF_BUILD)
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step BUILD=$(SIGNOFF_BUILD); then result=PASS; passed=$$((passed + 1)); \
	  else result=FAIL; failed=$$((failed + 1)); fi; \
	  echo "SIGNOFF STEP $$result $$step" | tee -a $(SIGNOFF_BUILD)/signoff_steps.txt; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
