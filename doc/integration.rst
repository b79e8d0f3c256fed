gibbon_toe integration notes
============================

gibbon_toe is one flat hard block, the transport engine of one 100GbE port,
placed in an L around the MAC/PCS neighbour. It has one supply pair (VDD,
VSS), four asynchronous clock pins and one reset pin for each clock. Every
data port is registered at the pin in its own clock domain. Signals use M1
to M7, and M8 and M9 carry power only. These notes give what the
controller's top level needs to place, power, clock and time the block, and
how the hand-off views are built.

The block is not signed off. The figures below were measured on the final
database of the first layout run (RTL of commit f447ce9, the stock clock
tree), unless a figure says otherwise. The run record First layout describes
that run. Figures that depend on the RTL (pins aside) will move with the next
layout, so the views of that layout take precedence over this note.

Outline
-------

The die is a rectilinear polygon of six corners, with the notch at the upper
right. Coordinates are in um from the block's origin at the lower left.

==================  ===============================================
item                value
==================  ===============================================
bounding box        275.184 x 219.780
corners             (0, 0), (0, 219.780), (165.024, 219.780),
                    (165.024, 131.760), (275.184, 131.760),
                    (275.184, 0)
notch               x 165.024 to 275.184, y 131.760 to 219.780
                    (110.160 x 88.020)
core margin         2.16 on every edge of the L
==================  ===============================================

The MAC/PCS neighbour sits in the notch, so the MAC streams are on the two
notch edges. The AXI4 master is on the left edge, and the ring, the test
ports and the core clock and reset are on the bottom edge. The top edge,
the right edge and the bottom edge right of core_clk carry no pins.

Pins
----

Every signal pin is a 0.024 x 0.2 um rectangle on the nearest track of its
layer, reaching 0.2 um into the die. The pins on the two notch edges stand
0.1 um back from the notch, because the router treats the notch as an
obstruction and a pin on its edge was marked as a short.

============  =====  ====  ===========================  ==================  ========
edge          layer  pins  ports                        span (um)           pitch
============  =====  ====  ===========================  ==================  ========
left          M4     428   ``axi_*``, fab_clk,          y 4.236 to 215.532  0.49
                           rst_fab_n
notch, left   M4     150   mac_clk, rst_mac_n,          y 136.044 to        0.53
(x 165.024)                ``mac_rx_*``                 215.532
notch,        M5     148   ``mac_tx_*``                 x 169.356 to        0.69
bottom                                                  270.828
(y 131.760)
bottom        M5     56    ``scan_in``, test_mode,      x 14.460 to 90.108  1.38
                           scan_en, rst_ring_n,
                           ring_clk, ``ring_*``,
                           ``scan_out``, rst_core_n,
                           core_clk
============  =====  ====  ===========================  ==================  ========

The order along each edge is that of the pin script: on the left edge the
read channels are lower (beside read_buffer) and the write channels higher
(beside payload_buffer), and on the notch's left edge mac_clk and rst_mac_n
come first, next to the inner corner.

==========  ======  =====  ====================
pin         edge    layer  centre (um)
==========  ======  =====  ====================
core_clk    bottom  M5     (90.108, 0.1)
rst_core_n  bottom  M5     (88.764, 0.1)
ring_clk    bottom  M5     (29.580, 0.1)
rst_ring_n  bottom  M5     (28.188, 0.1)
scan_en     bottom  M5     (26.844, 0.1)
test_mode   bottom  M5     (25.452, 0.1)
fab_clk     left    M4     (0.1, 105.708)
rst_fab_n   left    M4     (0.1, 105.180)
mac_clk     notch   M4     (164.824, 136.044)
rst_mac_n   notch   M4     (164.824, 136.572)
==========  ======  =====  ====================

Abstract and the notch
----------------------

LEF describes a block by its bounding box, and the ASAP7 technology LEF has
no overlap layer, so the abstract cannot carry the L. It is a 275.184 x
219.780 um block, obstructed over the whole box on every layer, and each
layer's obstruction also holds the notch as a rectangle of its own
(165.024, 131.760 to 275.184, 219.780), so that the top can find it by its
coordinates. The real outline is in the GDS and in the final DEF's die area.

Note that the same obstruction closes the notch to the top's router, while
the 298 pins on the notch edges face it from 0.1 um inside the L. A router that
works from the abstract alone cannot reach them. The MAC/PCS connections
must be made against the real outline, or in a copy of the abstract with
the notch rectangle taken off M4 and M5, and the MAC/PCS must be placed in
the notch with the overlap of the two boxes allowed.

Power
-----

The block's supply pins are the M9 straps of its own M8 and M9 mesh. The M9
straps are 1.6 um wide at a pitch of 21.6 um, the M8 straps 1.6 um wide at a
pitch of 10.8 um, VDD and VSS 1.6 um apart on both. Under each M9 strap runs
an M7 strap of 0.544 um, which joins M8 above and the M6 straps below. Below
M7 the grid has M5 and M6 straps every 5.4 um and M1 and M2 rails. Between
the M7 straps, M7 carries signals.

======  =======  ======================  ==========================
net     straps   x of the left edges     y extent (um)
======  =======  ======================  ==========================
VDD     13       8.56 + 21.6 k           2.151 to 217.629 (k 0 to 7),
                                         2.151 to 130.760 (k 8 to 12)
VSS     13       5.36 + 21.6 k           the same split
======  =======  ======================  ==========================

The top feeds the block at these straps, either from above or by its own M9
straps on the same pitch and offsets. The five pairs over the lower arm,
right of the notch, end at y = 130.760.

The macros' power for drop analysis is the specification's figure:

==================  =====  ============  ========
macro               count  each (mW)     total
==================  =====  ============  ========
fakeram7_256x256    4      9             36
fakeram_256x128     2      5             10
fakeregfile_128x64  4      2             8
==================  =====  ============  ========

The logic's power has not been measured. The static drop limit is 3% per
rail from the chip's supply to every cell of the block. The block's drop
from its M9 straps and the top's drop to those straps add, so the top must
stay within 3% less the block's own figure. Sign-off has not yet measured
the block's drop on a routed database, so that figure is still open.

Clocks
------

Each clock enters at its own pin and has its own tree inside the block.
core_clk runs through one trunk to four regional clock gates and a
free-running tree (the specification, section Clock plan). The four clocks
are asynchronous, and every crossing inside the block is synchronized, so
the top needs no phase relation between them.

The insertion delay, from the pin to the block's register and SRAM clock
pins, was measured with extracted parasitics at each corner by the hand-off
session (``clocks_CORNER.rpt``). Arrivals are early and late with the 5%
derates, in ps.

========  =================  =================  =================  ========
clock     slow (SS)          typical (TT)       fast (FF)          pin cap
========  =================  =================  =================  ========
core_clk  269 to 346 (304)   191 to 251 (217)   144 to 197 (167)   2.5 fF
mac_clk   148 to 183 (165)   108 to 134 (121)   86 to 107 (96)     8.1 fF
fab_clk   117 to 147 (130)   83 to 108 (94)     65 to 86 (74)      5.0 fF
ring_clk  64 to 80 (72)      48 to 60 (54)      39 to 49 (44)      9.9 fF
========  =================  =================  =================  ========

The figure in brackets is the mean arrival at the rising-edge registers,
which is the reference of every port budget. The pin capacitance is the slow
view's. The specification's limit is 350 ps of insertion at SS in every
domain. These figures come from the stock tree, and the project's own tree
(trunk, regional gates, levelled leaves) is built for about 325 ps on
core_clk.

The Liberty views carry each clock's insertion as the pin's
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, so the top's tree
builder can balance the block's clock pins with that delay. What the top
must balance is its own interface registers against the block's mean
arrival. A top register that talks to a block port should see the same clock
edge at the block's mean arrival time, or the difference comes out of that
port's budget.

Constraints and port budgets
----------------------------

Two modes are handed off, func and shift, as the block's own SDC files. Both
set 5% derates on cells and nets, 10% on the SRAM macros (typical views
only), a BUFx4_ASAP7_75t_R driver on every input and a load of 10 fF on
every output.

=====  ==========  ==========  =========================================
mode   test_mode   scan_en     clocks
=====  ==========  ==========  =========================================
func   0           0           core_clk 969.7 ps, mac_clk 1280 ps,
                               fab_clk 1000 ps, ring_clk 10 ns
shift  1           1           all four at 10 ns (100 MHz)
=====  ==========  ==========  =========================================

=============================  ========  ========================  =====
ports                          clock     func budget (in and out)  shift
=============================  ========  ========================  =====
``mac_rx_*``, ``mac_tx_*``     mac_clk   450 ps                    4 ns
``axi_*``                      fab_clk   550 ps                    4 ns
``ring_in_*``, ``ring_out_*``  ring_clk  4 ns                      4 ns
scan ports of chains 0 to 4    core_clk  40% of the period         4 ns
scan ports of chain 5          mac_clk   40% of the period         4 ns
scan ports of chain 6          fab_clk   40% of the period         4 ns
scan ports of chain 7          ring_clk  40% of the period         4 ns
=============================  ========  ========================  =====

Every budget is counted from the mean clock arrival at the block's own
registers of that clock, not from the clock pin. An input with a 450 ps
budget must be stable 450 ps after the mac_clk edge as it arrives at the
block's registers, which at SS is 450 + 165 = 615 ps after the edge at the
pin. An output with a 450 ps budget is valid 1280 - 450 = 830 ps after that
same mean arrival. The minimum delay of every port is 0, so an input must
not change before the mean arrival.

The SDC files take the mean arrival from the sign-off tool's helper
(``at_mean_arrival`` in ``/opt/signoff/sdc.tcl``), which points the port
delays at a register clock pin inside the block. They therefore work as
written only where the block's netlist is timed flat. With the Liberty view
the top writes its own port constraints from the figures above.

The four reset pins have no input delay. Each is bounded to one period of
its clock by ``set_max_delay -ignore_clock_latency`` and has no hold check.
In func the crossings between the clocks are bounded to one core_clk period
and have no hold check.

Resets
------

Each reset is active low and reaches only the reset synchronizer of its own
domain. The top may assert it at any time and release it asynchronously,
because the release passes a two-flop synchronizer in that domain. A
reset of one domain alone is allowed, and what each does to traffic is in
the specification, section Resets and mode changes. No port takes a
transfer while the logic behind it is in reset, and mac_rx_ready, the AXI
valid signals and ring_out_valid are low in the first cycle after their
domain's reset ends. The ring master must send no flit before the third
rising ring_clk edge after rst_ring_n rises (the interface notes, section
Where requests meet).

Test
----

test_mode and scan_en are static in both modes. In shift both are high:
test_mode holds every synchronized reset released, and scan_en selects the
scan input of every flop and opens the four regional clock gates. The block
defines no capture mode of its own.

The block has eight scan chains, each within one clock domain, so no chain
needs a lockup latch and the tester pulses each chain's own clock pin. The
scan flops (SDFH) have only an inverting output, so every flop inverts. A
chain with an odd length delivers its data inverted at scan_out.

======  ========  ==========  ==============
chain   clock     flops       scan_out
======  ========  ==========  ==============
0       core_clk  2,378       as shifted in
1 to 4  core_clk  2,379 each  inverted
5       mac_clk   1,086       as shifted in
6       fab_clk   1,118       as shifted in
7       ring_clk  124         as shifted in
======  ========  ==========  ==============

The lengths are those of the first layout's chain report. They change with
the RTL and with placement, so the top must take them, and the first and
last flop of each chain, from ``scan_chains.txt`` in the hand-off views of
the database it integrates.

Hand-off views
--------------

``make views`` writes the views from ``$(BUILD)``'s final database into
``$(BUILD)/views/handoff``. It takes about two minutes on 4 threads (about
30 seconds a corner).

=============================  ==============================================
file                           contents
=============================  ==============================================
``gibbon_toe.gds``             the layout, the flow's merged GDS
``gibbon_toe.v``               the routed netlist, without taps and fill
``gibbon_toe.lef``             the abstract, with the notch obstructed on
                               every layer
``gibbon_toe_CORNER.lib``      timing view, one for slow, typical and fast
``gibbon_toe_CORNER.spef``     parasitics of the final database, one per
                               corner
``func.sdc``, ``shift.sdc``    the constraints of both modes
``clocks_CORNER.rpt``          clock periods, insertion, skew and mean
                               arrival, func mode, extracted
``clock_tree_stage.rpt``       the clock-tree stage's own report
``scan_chains.txt``            the chain report
=============================  ==============================================

Each timing view is written in a session that has only its own corner
loaded, because with several corners loaded every view takes the slow
corner's clock-to-output, which hides hold at the top. The views are
written from a copy of the func constraints without the set_driving_cell
line, because the model would otherwise count the clock port's driver into
every arc, and the top would read hold better than flat timing does.

One net is renamed in the SPEF session. The tie net of the constant AXI
outputs keeps the name ``scan_out[0]`` in the database, and the SPEF reader
resolves that name to the net of the scan_out[0] port. Read on the netlist,
the flow's own SPEF therefore left the tie net unannotated, with 30 reader
warnings. The session renames the net as the netlist writer does
(``net_scan_out_0_``).

``make views-check`` reads every view back. The LEF is read in OpenROAD and
held to the final DEF's outline, pin count and pin layers, with the notch
obstructed on every routing layer. Each Liberty view is read in sta, with the
netlist's ports, the four clocks and setup and hold checks on each. Each
SPEF is read in sta on the netlist, and every loaded net must be annotated
without a warning. ``make views-check-bad`` shows that the check fails on an
abstract with M5 left open over the notch, and on a SPEF with one loaded net
removed.

On the first layout's database both passed: 7 items for the LEF, 33 for the
three Liberty views and SPEF files, with 25 drivers without a load (unread
SRAM output bits and spare carry outputs) not annotated.

Estimates and open points
-------------------------

* The SRAM macros have typical views only. Every view uses them at every
  corner with 10% derate, so paths through the macros are estimates.
* The ASAP7 extraction rules hold one set of values, so the three SPEF files
  are the same extraction.
* write_timing_model leaves out exceptions with ``-to``, which here are the
  crossing bounds between clocks. Every port is registered in its own
  domain, so no port arc should depend on them. We reasoned this from the
  constraints and did not compare the arcs with flat timing.
* The per-region insertion, skew and enable slack of core_clk come from
  ``make clock-reports`` and are not copied into the hand-off views.
* The block's static drop and power are not measured.
* The views have been written only from the first layout's database, which
  has the stock clock tree and older RTL. Sign-off has not passed.
