GATESYN ?= gatesyn
LAYPNR ?= laypnr
TOOL_VERSIONS = $(shell $(GATESYN) --version; $(LAYPNR) --version)

# SYNTHESIS
# $(1) output folder, $(2) constraints, $(3) sources. The log's summary line (FLOW-040) gives cells,
# area and the estimated slack.
synthesize = NUM_CORES=$(NUM_CORES) $(GATESYN) tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 \
  || { tail -20 $(1)/synth.log; exit 1; }; grep -h "FLOW-040" $(1)/synth.log

# LAYOUT
# laypnr runs every OpenROAD stage of the flow. Its databases are its own, so DEF carries layouts
# to other tools.
LAYOUT_TOOL = OPENROAD_EXE=$(shell command -v $(LAYPNR))
odb_to_def = ODB_FILE=$(1) DEF_FILE=$(2) $(LAYPNR) -exit -no_init -threads $(NUM_CORES) scripts/odb_to_def.tcl

# SIMULATION
# $(1) file list, $(2) top, $(3) log. Poppy runs four states, and every register and memory starts
# unknown. Gate netlists run on the kit's cell models without their specify blocks. Exit status 1
# means a $error or a failed assertion.
POPPY ?= poppy
SIM_THREADS ?= 4
simulate = $(POPPY) sim --threads $(SIM_THREADS) --timescale 1ns/1ps -f $(1) --top $(2) > $(3) 2>&1
simulate_gates = $(POPPY) sim --threads $(SIM_THREADS) --timescale 1ns/1ps -nospecify -f $(1) --top $(2) > $(3) 2>&1
