002 First layout
================

The first runs took the RTL from synthesis to GDS with the project's floorplan, grid, pin, scan and
placement scripts, and the later stages as the stock flow leaves them. The figures below are those of
the last run, ``make gds check check-bad picture BUILD=build/flow_clean``, which started from an
empty build folder on the RTL of commit f447ce9 and took 4 minutes 22 seconds on 8 threads. The run
before it, on the same inputs in another folder, gave the same figures. The clock tree, routing and
finishing are not yet the project's own, so the timing after placement only shows that the flow runs
through.

Outline and placement
---------------------

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
Die (bounding box)                     275.184 x 219.780 um
Inner corner of the L                  (165.024, 131.760) um
Core area of the L                     48,664 um2
Cells after synthesis                  8,605 um2 (scan adds 1,048)
Placed cells                           66,277, and 7,596 taps and end caps
Utilization on the L, placed           52.4%
Utilization on the L, routed           53.7% (no fill or decap counted)
Worst setup slack, placed              +52 ps, ideal clocks, slow corner
Worst slack, routed                    setup +78 ps (slow), hold +4.6 ps (fast)
SLVT share of cells, placed / routed   1.9% / 4.5%
Scan chains                            5 x 2,378 or 2,379 (core_clk), 1,086 (mac_clk),
                                       1,118 (fab_clk), 124 (ring_clk)
Markers after detailed routing         0
=====================================  ==========================================

The floorplan sizes the L from the synthesized cell area, with 15% for repair and the tree and 1% for
taps, so that cells and macros fill 54% of the core. Placement reached 52.4% and routing 53.7%, so
the allowance held.

The global router left 119 tracks of overflow on 118 of its cell edges, all with free tracks beside
them. The tightest spot is the mouth of the channel between banks 0 and 1, at (155.0, 13.7) um, where
the two banks' 1,046 pins meet. Placement keeps that channel free of cells.

Routing markers
---------------

============================================  ===========  ==============  ==========  =====
Run                                           Notch pins   Register files  Bank backs  Total
============================================  ===========  ==============  ==========  =====
Pins on the notch edges, kit's views          596          1,258           4           1,858
Notch pins 0.1 um in, register file copy      0            0               4           4
Bank backs 0.216 um apart                     0            0               0           0
============================================  ===========  ==============  ==========  =====

The router treats the notch of the polygon die as an obstruction, so each of the 298 pins on the two
notch edges counted a short and an end-of-line spacing against it. The pins on those edges now stand
0.1 um in, beyond the end-of-line keep-out of M4 and M5. The die stays a polygon: every stage to the
GDS took it, and the bounding box with a blocked notch was not needed.

In the kit's view of fakeregfile_128x64 the M4 pins lie on a 0.144 um pitch and the M4 supply bars
on 0.384 um, both starting at the left edge. Three pins in eight lie in line with a bar, or corner to
corner with it, 24 nm from the bar's end. Once such a pin is wired it breaks the spacing, corner and
end-of-line rules, so the four register files gave 1,258 markers whatever their place or orientation.
The Makefile now writes a run-time copy of the view in which the bars start 120 nm from the pin edge.
Pins, size and obstructions are as in the kit. Sign-off must be given the same copy.

Banks 1 and 2 stand back to back. Snapping them to sites left their obstructions 14 nm apart, which
the M1 to M4 spacing rules mark. They now keep four sites (0.216 um) apart, and the gap is blocked
for placement.

Two port problems were found by reading the placed database, not by a marker. The flow's port
buffering, asked for no direction, left mac_rx_ready without a buffer, and timing-driven placement
merged 25 input buffers into the inverters behind them. The flow now names both directions, and the
placement hook gives every other port that switches a buffer of its own. All of them reach the routed
layout.

Placement check on a bad input
------------------------------

``make check-bad`` mirrors bank 1 in a copy of the placed DEF (``tests/cases/flipped_bank.sed``)
and requires the check to fail on that alone. It did, with exit code 1:

::

    MISS banks face each other in pairs (FN FN FN N)
    1 misses

On the placed DEF itself the check passed all its items.

Not run or not met
------------------

- No check of ``signoff`` was run on these layouts, so DRC, LVS, IR drop, extracted timing in both
  modes and the tap rule are unjudged. The slacks above are the flow's own, in func mode only.
- The stock clock tree gave a setup skew of 285 ps on core_clk and 309 ps on ring_clk, against the
  80 ps target. The clock plan with its trunk and regional gates is not built yet.
- The constraints hold scan_en at 0 in func mode, so the flow repaired no hold on the shift paths
  (QN to SI). The shift mode was not timed.
- The inputs that the RTL does not read (axi_bid, axi_bresp[0], axi_rid and the 16 bits of
  mac_rx_keep) have no buffer, because nothing follows them.
- Equivalence of the routed netlist with the RTL and the shift simulation through the chains were
  not run.
