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
