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
odb_to_netlist = ODB_FILE=$(1) VERILOG_FILE=$(2) $(LAYPNR) -exit -no_init -threads $(NUM_CORES) \
  scripts/functional_netlist.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

# SIMULATION
# $(1) file list, $(2) top, $(3) log. Poppy runs four states, and every register and memory starts
# unknown. Gate netlists run on the kit's cell models without their specify blocks. Exit status 1
# means a $error or a failed assertion.
POPPY ?= poppy
SIM_THREADS ?= 4
simulate = $(POPPY) sim --threads $(SIM_THREADS) --timescale 1ns/1ps -f $(1) --top $(2) > $(3) 2>&1
simulate_gates = $(POPPY) sim --threads $(SIM_THREADS) --timescale 1ns/1ps -nospecify -f $(1) --top $(2) > $(3) 2>&1

# EQUIVALENCE
# The reference is the RTL as gatesyn reads it, without scan_out, which the RTL ties low and the
# layout drives from the chains. $(1) reference file, $(2) libraries, $(3) sources.
equiv_reference = $(GATESYN) ref --top gibbon_toe $(addprefix --lib ,$(2)) --remove-port scan_out \
  --findings $(1).findings -o $(1) $(3) > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }

# $(1) working folder, $(2) job name, $(3) netlist and $(4) stages, both in inputs/, $(5) libraries.
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# physical path of $(1) and reads from inputs/ below it. Exit 0 is a proof, 1 a difference and 2 no
# answer within the budget. The status goes to $(2).status and the verdict line to the screen.
EQUIV_BUDGET_S ?= 300
EQUIV_THREADS ?= 4
comma = ,
space = $(subst x, ,x)
yaml_list = [$(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(1))))]
equiv_check = sed -e "s|@NETLIST@|$(3)|" -e "s|@STAGES@|$(4)|" -e "s|@NAME@|$(2)|" -e "s|@LIBS@|$(call yaml_list,$(5))|" \
  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" tools/equiv_job.yaml > $(1)/$(2).yaml \
  && cd -P $(1) && { eqcheck --config $(2).yaml > $(2).out 2>&1; echo $$? > $(2).status; } \
  && grep -h "Verdict:" $(2).out | sed "s/^.*\] //"

# CONSTRAINT WARNINGS
# laypnr's warnings for a constraint whose object list came out empty.
SDC_NO_MATCH = \[WARNING STA-[0-9]+\] .*( not found\.| keeps nothing\.| does nothing: )

# HAND-OFF VIEWS
# laypnr writes the views, because only it reads its own final database. $(1) database, $(2) LEF
# file, $(3) log.
write_abstract = ODB_FILE=$(1) LEF_FILE=$(2) $(LAYPNR) -exit -no_init -threads $(NUM_CORES) scripts/write_abstract.tcl \
  > $(3) 2>&1 || { tail -20 $(3); exit 1; }; grep -h "^Abstract:" $(3)

# One session a corner. $(1) corner, $(2) database, $(3) SPEF, $(4) constraints, $(5) output folder,
# $(6) log. LPN-0006 in the log says that write_timing_model leaves out the exceptions with -to, which
# are the crossing bounds between clocks.
write_timing_views = CORNER=$(1) ODB_FILE=$(2) SPEF_FILE=$(3) SDC_FILE=$(4) LIB_FILE=$(5)/gibbon_toe_$(1).lib \
  $(LAYPNR) -exit -no_init -threads $(NUM_CORES) scripts/write_timing_views.tcl > $(6) 2>&1 || { tail -20 $(6); exit 1; }

# GLOBAL ROUTE OVERFLOW
# Read from laypnr's log of the global route step. $(1) log
route_overflow = $(PYTHON) tools/route_overflow.py $(1)

# Bad cases, each a sed script in tools/cases on a copy of that log, with the one miss that it must
# give: the first route 7 edges over, the first route's congestion report left out, a route after a
# repair 3 edges over, and an overflow line in another wording.
ROUTE_OVERFLOW_ANY = MISS no gcell edge over the adjusted capacity in any route of the step
ROUTE_OVERFLOW_MISS_route_overflow = $(ROUTE_OVERFLOW_ANY)
ROUTE_OVERFLOW_MISS_route_overflow_no_report = MISS final congestion report of the first route found and read
ROUTE_OVERFLOW_MISS_route_overflow_late = $(ROUTE_OVERFLOW_ANY)
ROUTE_OVERFLOW_MISS_route_overflow_unread = MISS GRT-9010 line read: [INFO GRT-9010] 7 edges over the adjusted capacity.
GRT_LOG_NAME = 5_1_grt.log
