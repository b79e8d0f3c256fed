GIBBON_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
GIBBON_FLOW := $(GIBBON_ROOT)/flow

export DESIGN_NAME = gibbon_toe
export DESIGN_NICKNAME = gibbon_toe
export PLATFORM = asap7

# LIBRARIES
# RVT is named first, so taps, ties, fill and hold buffers are RVT.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
MACROS = fakeram_256x128 fakeram7_256x256 fakeregfile_128x64
MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
# The register file's view is the run-time copy that the Makefile writes, with its supply bars
# clear of the pins.
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
  $(GIBBON_VIEWS)/fakeregfile_128x64.lef
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export LAYER_PARASITICS_FILE = $(GIBBON_FLOW)/layer_rc.tcl

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(GIBBON_NETLIST)
export SDC_FILE = $(GIBBON_SDC)

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(GIBBON_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(GIBBON_FLOW)/scan_swap.tcl
export IO_CONSTRAINTS = $(GIBBON_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(GIBBON_FLOW)/macros.tcl
export TAPCELL_TCL = $(GIBBON_FLOW)/tapcell.tcl
export PDN_TCL = $(GIBBON_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# Cells need about a third of the room beside the macros, so the target density only sets how tightly
# logic gathers at the macro channels and the pins. At 0.55 the placer's estimate of routing demand
# stays below its target everywhere, but the state logic in the channel of the state SRAMs and east of
# them gathered near the pair's top, and their wires across the transmit SRAM on M6 took one track
# more than its pin edge gives. At 0.52 they spread. Timing-driven placement weights the nets of late paths, since a
# 970 ps clock leaves repair little to work with, and routability-driven placement keeps cells out of
# the bank channels, whose wires to the bank pins are the most crowded spot of the die.
export PLACE_DENSITY = 0.52
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Both directions are named, so that every port that switches gets its own buffer, as sign-off asks.
export BUFFER_PORTS_ARGS = -inputs -outputs
# Repair keeps slews 20% under their limits, because the scan enable tree's leaves came out of
# routing up to 2% over the 320 ps limit of the scan flops' SE pins, against estimates just under it.
export SLEW_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(GIBBON_FLOW)/scan_stitch.tcl

# CLOCK TREE
# The trunk, the gates and the SRAM clock pins are set up before the tree, so the tree builder
# works only on the nets below the gates and the hub, and on the other three clocks.
export PRE_CTS_TCL = $(GIBBON_FLOW)/clock_tree.tcl
export CTS_ARGS = -clk_nets {clock_free clock_receive clock_connection clock_transmit clock_command mac_clk fab_clk ring_clk} \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -apply_ndr none -max_skew 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(GIBBON_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
export PRE_GLOBAL_ROUTE_TCL = $(GIBBON_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(GIBBON_FLOW)/post_global_route.tcl

# FINISHING
export GDS_ALLOW_EMPTY = fake.*
