010 make signoff from a clean checkout
======================================

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` in a clean checkout of
commit f871db0 (flow of commit 2526cba), as one command, 57 minutes on 8
threads. It built every stage from an empty folder to GDS (the final DEF and
netlist are byte for byte those of layout 009l of run 009), wrote and read
back the hand-off views, ran the whole sign-off with ``--record``, and then
the project's own checks. Its step summary::

    SIGNOFF STEP PASS gds
    SIGNOFF STEP PASS views
    SIGNOFF STEP PASS views-check
    SIGNOFF STEP PASS signoff-full
    SIGNOFF STEP PASS check
    SIGNOFF STEP FAIL targets
    SIGNOFF STEP PASS scan-sim
    SIGNOFF STEP PASS xcheck
    SIGNOFF STEP PASS clock-reports
    signoff: 8 passed, 1 failed

Sign-off
--------

Excerpt of the command's output, notes left out::

    PASS  placement    4 of 4 items passed, 75 s
    PASS  equiv        6 of 6 items passed, 378 s
    PASS  electrical   13 of 13 items passed, 426 s
    PASS  slack        42 of 42 items passed, 432 s
    PASS  lvs          7 of 7 items passed, 506 s
    PASS  bench        17 of 17 items passed, 564 s
    PASS  rtl          6 of 6 items passed, 712 s
    PASS  clocks       28 of 28 items passed, 1421 s
    PASS  routing      5 of 5 items passed, 1529 s
    PASS  gatesim      22 of 22 items passed, 1580 s
    PASS  power        6 of 6 items passed, 1758 s
    PASS  ir           2 of 2 items passed, 1981 s
    PASS  drc          3 of 3 items passed, 2204 s
    PASS  mutants      2 of 2 items passed, 2263 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gibbon_toe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other checks (lock, size, structure, grid, design, coverage, parasitics,
corners, macros, crossings, constrained, exceptions, sdc, goals) passed too.
The record check compares nothing in a run that writes the figures; later
runs are held to ``runs/signoff.csv`` within 2%.

================================  ==========================================
figure                            value
================================  ==========================================
setup slack, all modes, corners   +65.6 ps (func, SS)
hold slack, all modes, corners    +8.1 ps (func, FF, into a bank's wd_in)
clock-pin slew, TT                29.2 ps worst of 14,897 pins (limit 60)
data slew, SS                     249.3 ps worst, at an SE pin (limit 320)
static IR drop                    1.47% VDD, 1.74% VSS, fed over the 13 M9
                                  straps of each net
power (workload, TT)              100.5 mW
cell area                         11,055 um2
wire length                       670,473 um
================================  ==========================================

Own checks
----------

========================================  =================================
figure                                    value
========================================  =================================
core_clk insertion / skew, SS             289.8 / 55.6 ps
core_clk insertion / skew, FF             179.3 / 31.1 ps
mac_clk, fab_clk, ring_clk, SS            147.7 / 7.2, 154.2 / 30.7,
                                          89.5 / 2.7 ps
transmit gate to leaf, SS                 200.2 ps (budget 230)
core_clk flops behind the gates           10,688 of 12,379, 86.3%
enable slack, worst gate, SS              +580.9 setup, +236.5 hold ps
enable slack, worst gate, FF              +739.6 setup, +131.2 hold ps
utilization on the L                      53.2% (52.1% placed)
SLVT share of cells                       3.1%
placed instances                          64,168 (MISS: 28.3% over 50,000)
scan chains shifted                       8 of 8
control outputs unknown after reset       0 of 11
global route overflow                     7 edges at the first route, 3
                                          after repair, 1 track each
router markers after detailed routing     0
flow's own setup / hold                   +58.0 ps (SS) / +8.4 ps (FF)
========================================  =================================

The targets step failed on the placed instance count alone, a listed open
item. The global-route overflow is not checked by a step of its own; it is
read from the global-route log and listed in ``signoff/pending``.

Not met or not run
------------------

- Placed instances are 28.3% over the plan's 50,000. After the run, the
  synthesis script was run once more with an area goal in place of the
  balanced one (outside the flow, same RTL and constraints): it gave the
  same 61,022 cells, 14,897 of them registers kept under their RTL names, so
  the count rests on the frozen RTL.
- Global routing ends 3 tracks over the adjusted capacity on 3 edges, each
  with free tracks (the router's own words), which detailed routing clears.
- The design is therefore not signed off, although the sign-off command
  passed: the project's own checks must pass too.
