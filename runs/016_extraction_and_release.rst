016 Sign-off's extraction in the hold ECO and the views, release 1.1
=====================================================================

Runs 014 and 015 left two gaps between the flow and sign-off unexplained:
the hold ECO aimed at 23 ps at FF because sign-off read some endpoints up to
7 ps lower than the flow's extraction, and the hand-off clock report put
core_clk's mean arrival 10.1 ps (SS) and 14.2 ps (FF) earlier than sign-off.
Both come from the extraction. This run moves the hold ECO, the clock reports
and the hand-off views onto the extraction that sign-off uses, and is the
release run of version 1.1.

Cause
-----

The layout for the study was a rebuild of commit de0260f on this machine in
a clean checkout (``make signoff``), whose sign-off passed with the figures
of run 015 (hold +16.2 ps at FF, core_clk's mean arrival 154.6 ps at FF) and
whose record check passed against ``runs/signoff.csv``.

Sign-off extracts the routed DEF in OpenROAD with the kit's rules and gives
each via the platform's resistance (17.2 ohm on V1 to V3, 11.8 on V4 and V5,
8.2 on V6 and V7). The router's own extraction guesses via resistance from
the cut's size and ignores a resistance set on the technology's cut layers
(its SPEF came out the same with and without). It reads the trunk's 0.16 um
M6 and M7 wires at their drawn width, while sign-off's extraction gives them
the resistance of a minimum-width wire: the 78.5 um M7 segment of
clock_branch_receive reads 983.5 ohm, 12.5 ohm/um, which is the platform's
figure for M7 at 0.032 um. Over all nets the median resistance differs by 2%,
but on the trunk the two extractions are far apart:

=========================  ======================  ======================
net                        router's extraction     sign-off's extraction
=========================  ======================  ======================
clock_branch_receive       543 ohm, 24.4 fF        1,648 ohm, 14.8 fF
clock_branch_connection    348 ohm, 15.7 fF        1,015 ohm, 9.0 fF
clock_branch_transmit      303 ohm, 11.1 fF        845 ohm, 7.3 fF
=========================  ======================  ======================

The same netlist, constraints and fast corner were then timed in OpenROAD
with each SPEF, and with sign-off's SPEF in which some nets were replaced
by the router's (``read_spef -increment``), func mode at FF:

===========================================  ==============  ==============
SPEF                                         core_clk mean   worst hold
===========================================  ==============  ==============
sign-off's extraction                        154.6 ps        +16.2 ps
sign-off's, the 6 trunk nets the router's    140.6 ps        +19.5 ps
sign-off's, all 577 clock nets the router's  140.4 ps        +21.3 ps
the router's extraction                      140.4 ps        +22.9 ps
===========================================  ==============  ==============

The first row gives sign-off's own figures, so the timing engine is not part
of the gap. The trunk alone moves core_clk's mean arrival by 14.0 of its
14.2 ps, and the clock nets give 5.1 of the 6.7 ps of hold. The rest is in
the data nets' vias. The worst endpoint, the transmit state SRAM's address
pin, is launched in the connection region and captured on the free-running
tree, which leave the hub on different branches of the trunk.

Fix
---

``flow/extract.tcl`` extracts a DEF in OpenROAD with the platform's via
resistance, read from the platform's own resistance script. The hold ECO
writes the routed database as DEF before each round, extracts it so and reads
the SPEF for each corner, so that it judges hold as sign-off does, and its
aim falls from 8 ps to 1 ps over the flow's margin of 15 ps. The ECO also
renames the ``scan_out[0]`` tie net, which the view session used to rename,
so that the final DEF, netlist and SPEF agree. The Makefile extracts the
final DEF in the same way for the clock reports and the hand-off views: the
three SPEF files are that extraction, and the timing views are written from
it.

The hold ECO of this run printed::

    Hold ECO before: 71 endpoints under 15 ps at the fast corner
    Hold ECO before: worst setup 55.8 ps at the slow corner, worst hold 10.2 ps at the fast corner
    Hold ECO before: 172 endpoints under 16 ps at the fast corner
    Hold ECO round 1: 172 delay buffers added
    Hold ECO round 2: 3 delay buffers added
    Hold ECO after: 0 endpoints under 16 ps at the fast corner
    Hold ECO after: worst setup 55.8 ps at the slow corner, worst hold 16.0 ps at the fast corner

That is 175 delay buffers in place of run 015's 2,676, and sign-off read
+15.6 ps at FF on the result.

The layout before the ECO is the same as in run 015, since nothing before
the ECO stage changed. The 71 endpoints under 15 ps before the ECO are
mostly scan inputs of free-running flops (register file, state store) fed
from gated regions on other branches of the trunk, and a few MAC and AXI
data inputs and SRAM write pins, which the router's extraction had read
above 15 ps.

Views
-----

The clock reports and the hand-off clock report now read the same means as
sign-off, to 0.1 ps (core_clk 228.5 ps at SS and 154.6 ps at FF). Their
core_clk figures are about 14 ps later than in run 015 for that reason
alone: the tree is the same. The timing views are written from the new
SPEF, and ``make views-check`` now also times each view in a wrapper
against flat timing of the routed netlist with its SPEF, at each corner
(``scripts/check_view_timing.tcl``). Worst differences, view less flat, in
ps:

=======  ============  ===========  =============  ============
run 016  inputs setup  inputs hold  outputs setup  outputs hold
=======  ============  ===========  =============  ============
SS       -0.6          -6.3         -0.7           -0.6
TT       +0.4          -4.1         -0.5           -0.5
FF       +0.4          -2.8         -0.5           -0.4
=======  ============  ===========  =============  ============

All 745 timed data ports agree within 1.1 ps but for the hold of
ring_in_valid, axi_arready and mac_rx_valid, which the view reads 2.7 to
6.3 ps worse than flat timing. Why those three differ was not traced. The
views of the rebuild of run 015's layout gave the same picture, within
0.2 ps, with the router's extraction in both runs of the check.

Release run
-----------

``--release`` compares the run's figures with ``runs/signoff.csv`` and
cannot record them in the same run, and the new ECO moves cell area, wire
length, power and the slacks. The figures were therefore recorded first by
``signoff run signoff/gibbon_toe.toml --only placement,routing,power,slack
--record`` on a clean checkout's build of commit 16fdffc (the code of this
release), and committed as 66e1018. A first ``make signoff
SIGNOFF_ARGS="--record --release"`` on 16fdffc had stopped at the sign-off
step for that reason (``SIGNOFF ERROR: CI and releases compare figures with
the record``); its other nine steps passed, and its build gave the record,
the pictures and the bad cases below.

``make signoff SIGNOFF_ARGS=--release NUM_CORES=8`` then ran in a clean
checkout of commit 66e1018 beside the locked limits, as one command, in 56
minutes on 8 threads while ``make ci`` and the bad cases shared the
machine::

    SIGNOFF STEP PASS gds
    SIGNOFF STEP PASS route-overflow
    SIGNOFF STEP PASS views
    SIGNOFF STEP PASS views-check
    SIGNOFF STEP PASS signoff-full
    SIGNOFF STEP PASS check
    SIGNOFF STEP PASS targets
    SIGNOFF STEP PASS scan-sim
    SIGNOFF STEP PASS xcheck
    SIGNOFF STEP PASS clock-reports
    signoff: 10 passed, 0 failed

Its final DEF is the same as that of the build of 16fdffc. Excerpt of the
sign-off command's output, notes left out::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 216 s
    PASS  slack        42 of 42 items passed, 323 s
    PASS  lvs          7 of 7 items passed, 394 s
    PASS  bench        17 of 17 items passed, 560 s
    PASS  power        6 of 6 items passed, 759 s
    PASS  clocks       28 of 28 items passed, 1158 s
    PASS  routing      5 of 5 items passed, 1318 s
    PASS  ir           2 of 2 items passed, 1339 s
    PASS  gatesim      22 of 22 items passed, 1443 s
    PASS  drc          3 of 3 items passed, 1744 s
    PASS  mutants      2 of 2 items passed, 1794 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gibbon_toe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The other checks (size, placement, structure, grid, design, coverage,
parasitics, electrical, corners, rtl, crossings, macros, exceptions,
constrained, sdc) passed too. Nothing is frozen, the kit has no antenna
rules, no view is listed as rebuilt, no macro is a hardened block, and no
fault is planted.

==============================  =========================  =========================
figure                          run 015 (a6ca75e)          run 016 (66e1018)
==============================  =========================  =========================
setup slack, all modes and      +56.3 ps (func, SS)        +56.2 ps (func, SS)
corners
hold slack, all modes and       +16.2 ps (func and shift,  +15.6 ps (func and shift,
corners                         FF, transmit state SRAM    FF, AXI read data inputs)
                                address)
hold ECO buffers                2,676                      175
hold ECO aim at FF              23 ps, router's            16 ps, sign-off's
                                extraction                 extraction
flow's setup / hold after the   +51.3 / +23.0 ps           +55.8 / +16.0 ps
ECO
core_clk mean arrival, clock    218.4 / 140.4 ps           228.5 / 154.6 ps
report, SS / FF
core_clk mean arrival,          228.5 / 154.6 ps           228.5 / 154.6 ps
sign-off, SS / FF
core_clk insertion / skew, SS   250.3 / 27.4 ps            264.3 / 26.9 ps
core_clk insertion / skew, FF   164.8 / 25.0 ps            182.8 / 23.8 ps
enable slack, worst gate        +577.3 setup (SS),         +578.3 setup (SS),
                                +128.7 hold (FF) ps        +121.8 hold (FF) ps
clock-pin slew, TT              30.4 ps                    30.3 ps
static IR drop                  1.50% VDD, 1.77% VSS       1.50% VDD, 1.77% VSS
power (workload, TT)            101.3 mW                   101.2 mW
cell area                       11,137 um2                 10,955 um2
buffers (left out of the        9,764                      7,263
placed count)
placed instances                63,973                     63,973
utilization on the L, routed    53.4%                      53.0%
SLVT share of cells             2.3%                       2.4%
wire length                     643,536 um                 641,885 um
line / branch coverage          97.51% / 96.54%            97.51% / 96.54%
mutants, all / control          27 of 30, 19 of 20         27 of 30, 19 of 20
router and DRC markers          0 / 0                      0 / 0
==============================  =========================  =========================

The clock figures of run 016 are later only because the report now reads
the same extraction as the sign-off; the tree is that of run 015. Every
clock target still holds: 264.3 ps against 350, and 26.9 ps against 80.

Own checks
----------

``make check``, ``targets``, ``scan-sim``, ``xcheck`` and
``clock-reports`` passed inside the release run: utilization 53.0% on the
L, SLVT 2.4%, 63,973 placed instances (-0.2% of the plan), all eight chains
shifted, no control output unknown after reset, 86.3% of the core_clk flops
behind the gates, and every domain within 350 ps and 80 ps at SS and FF.
``make views-check`` passed with 11 items for the abstract, 33 for the
read-back of the Liberty views and SPEF files, and 12 for the delays of
each view. ``make ci NUM_CORES=6`` passed all 8 steps on commit 66e1018 in
10.2 minutes, and on 16fdffc in 12.7 minutes, beside the sign-off runs.

Bad cases
---------

On the build of 16fdffc, whose layout is the release layout, each own check
was run on its bad inputs and failed on them for its own reason, as it must
(``make check-bad targets-bad route-overflow-bad xcheck-bad equiv-bad
views-check-bad scan-sim-bad clock-reports-bad clock-report-bad``, all
passed). The cases are those of run 015, and one more: ``views-check-bad``
times a copy of the slow view renamed as the fast one, which missed all four
items at the fast corner::

    MISS fast view: inputs setup within 10 ps of flat timing (worst ring_in_data[6] -160.6 ps)
    MISS fast view: inputs hold within 10 ps of flat timing (worst ring_in_data[6] +114.7 ps)
    MISS fast view: outputs setup within 10 ps of flat timing (worst scan_out[2] -244.9 ps)
    MISS fast view: outputs hold within 10 ps of flat timing (worst scan_out[2] +211.5 ps)
    4 misses

Not met or not run
------------------

- Nothing of the targets is missed, and ``signoff/pending`` is empty.
- Hold at FF is now +15.6 ps at the AXI read data inputs, 0.6 ps less than
  in run 015, and the AXI and MAC inputs, which had about 23 ps, now have
  16 to 17 ps. The margin is the specification's 15 ps; the 4 to 6 ps that
  flat timing at a top lost in the sign-off command's notes on closing (not
  a run of this block) would take them to 10 to 12 ps.
- The sign-off's extraction reads the trunk's wide wires at the resistance
  of minimum-width wires, about five times that of the drawn wire. The block
  is now closed against that reading, which is the sign-off's, and the
  router's extraction would read core_clk about 14 ps earlier at FF.
- The study used OpenROAD on the rebuild of run 015's layout with partial
  SPEF files made by hand; the scripts were not kept.
- Flat timing at the top level was not run; the view check times the block
  alone in a wrapper.
- Figures through the SRAMs rest on their typical-only Liberty views, with
  the 10% derate of the constraints, and are estimates; so is the macros'
  power.
- The bench runs from random initial values were not run on this commit;
  the RTL and bench are those of run 015.
- The seed study of run 014 was not repeated; the hold ECO comes after
  global routing and does not change it.
