012 Sign-off after the ACK race fix
===================================

The gating run's new case held the transmit gate open and sent write
command and data pairs with ACK_EVERY 2. On the frozen RTL a DATA_WRITE was
never acknowledged: the encapsulator read receive state in phase 1 before
the owner's commit write of that connection had landed, so the ACK carried
the old ``rcv_nxt`` after its owed entry had been freed. Commit aaddce9 holds
an ACK or NAK at the head of the control queue while a write of its
connection waits, and adds the assertion ``control_after_write``. This is
the only RTL change since the freeze, and the failing case is its reason.

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` ran in a clean checkout
of commit f8d12d6 (the fix merged, flow settings as in run 010), as one
command, in 70 minutes on 8 threads while other jobs shared the machine. It
built every stage from an empty folder to GDS, wrote and read back the
hand-off views, ran the whole sign-off with ``--record``, and then the
project's own checks::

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

    PASS  equiv        6 of 6 items passed, 503 s
    PASS  lvs          7 of 7 items passed, 623 s
    PASS  bench        17 of 17 items passed, 736 s
    PASS  electrical   13 of 13 items passed, 894 s
    PASS  slack        42 of 42 items passed, 908 s
    PASS  routing      5 of 5 items passed, 1335 s
    PASS  power        6 of 6 items passed, 1454 s
    PASS  ir           2 of 2 items passed, 1732 s
    PASS  gatesim      22 of 22 items passed, 1943 s
    PASS  clocks       28 of 28 items passed, 2324 s
    PASS  drc          3 of 3 items passed, 2722 s
    PASS  mutants      2 of 2 items passed, 2751 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gibbon_toe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other checks (lock, placement, size, structure, design, coverage, grid,
crossings, parasitics, corners, rtl, macros, constrained, exceptions, sdc,
goals) passed too.

================================  ==========================================
figure                            run 010 (f871db0)  /  run 012 (f8d12d6)
================================  ==========================================
setup slack, all modes, corners   +65.6 ps  /  +65.4 ps (func, SS)
hold slack, all modes, corners    +8.1 ps  /  +7.8 ps (func, FF, into the
                                  scan input of the receive enable flop)
clock-pin slew, TT                29.2 ps  /  30.1 ps (limit 60)
data slew, SS                     249.3 ps  /  246.2 ps, at the transmit
                                  gate's SE pin (limit 320)
static IR drop                    1.47% VDD, 1.74% VSS  /  the same
power (workload, TT)              100.5 mW  /  100.0 mW
cell area                         11,055 um2  /  10,943 um2
wire length                       670,473 um  /  642,045 um
synthesized cells                 61,012  /  61,077
mutants, all / control            not run in 010  /  26 of 30 (86.7%),
                                  19 of 20
line / branch coverage            not run in 010  /  97.08% / 96.06%
================================  ==========================================

The mutant check drew the transmit gate mutant (``busy`` stuck at 1), which
the fix turned into a survivor: it was caught before only through the race.
The gate enable checks added to the gating run after this commit catch it
(27 of 30 in the RTL-level sign-off run on commit 81bb43b and in ``make ci``).

Own checks
----------

========================================  =================================
figure                                    value
========================================  =================================
core_clk insertion / skew, SS             280.2 / 51.9 ps
core_clk insertion / skew, FF             181.5 / 36.2 ps
mac_clk, fab_clk, ring_clk, SS            119.7 / 5.4, 137.6 / 27.9,
                                          123.3 / 1.9 ps
transmit gate to leaf, SS                 208.3 ps (budget 230)
core_clk flops behind the gates           10,688 of 12,379, 86.3%
enable slack, worst gate, SS              +551.2 setup, +261.6 hold ps
enable slack, worst gate, FF              +725.5 setup, +139.2 hold ps
utilization on the L                      53.0%
SLVT share of cells                       3.0%
placed instances                          63,677 (MISS: 27.4% over 50,000)
scan chains shifted                       8 of 8
control outputs unknown after reset       0 of 11
global route overflow                     7 edges at the first route, 7
                                          after repair, 1 track each
router markers after detailed routing     0
flow's own setup / hold                   +61.9 ps (SS) / +7.3 ps (FF)
========================================  =================================

Not met or not run
------------------

- Placed instances are 27.4% over the plan's 50,000 (listed).
- Global routing ends 7 tracks over the adjusted capacity on 7 edges, each
  with free tracks (listed). They lie at the pin edges of the middle banks,
  at both edges of the transmit state SRAM near its foot and in the gap
  under it, the places found in runs 010 and 011. Detailed routing leaves 0
  markers.
- The design is therefore not signed off, although the sign-off command
  passed.
