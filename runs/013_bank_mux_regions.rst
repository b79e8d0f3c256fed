013 Bank mux in its channels, state SRAMs lifted: no global-route overflow
===========================================================================

Runs 010 and 012 ended global routing one track over the adjusted capacity
on 7 edges, and run 011 found no setting that removed this on every seed of
the placer. This run studied the two places again, changed the floorplan,
and signed off the result.

Study
-----

Every layout of the study was built from the netlist of run 012 (commit
f8d12d6) to the routed database with ``make route`` in a build folder of its
own, on 4 to 8 threads, with ``GLOBAL_PLACEMENT_ARGS="-random_seed N"``. The
figures are the edges over the adjusted capacity at the first route and
after the repairs of the global route step, each one track over, and the
flow's own setup slack at the end of that step. The same settings gave the
same layout on 5 and 8 threads (seed 1: 0 edges, +81.4 ps on both). The
experiments set the floorplan through environment variables of a copy of
the macro script outside the repository; the settings that were kept are
in ``flow/macros.tcl`` at commit a71b2ea.

**Where the wires go.** On the layout of run 012 the bank mux's first level
takes bit i of banks 0 and 1 in one AO32 cell in their channel, and the
second level is an AO221 that takes bit i of banks 2 and 3 and the AO32's
output. The placer put most AO32 cells in the top 15 um of their channel,
and about two thirds of the AO221 cells at or above the top of the middle
banks, so the AO32 outputs, the read data
of banks 2 and 3 and the selects crossed the middle banks in their top
band, on M6, the only layer that crosses a bank. Five of the 7 edges sat in
the gcell column at the pin edge of bank 1 or bank 2 there. The other two
sat at the right edge of the transmit state SRAM near its foot, where the
read buffer's data on its way east and the state logic between the SRAMs'
channel and the logic east of them cross the SRAM, again on M6 alone.

**Results.** Edges at the first route / after repair.

========================================================  =======  =======  =======  =======  =======
settings                                                  seed 1   seed 2   seed 3   seed 4   seed 5
========================================================  =======  =======  =======  =======  =======
as in run 012                                             7 / 7    10 / 7
read register held in the channel of banks 2 and 3        31 / 31
the same, in bands of 32 bits beside the read pins        33 / 31
bank mux first level held in its channel in bands (B)     13 / 5   3 / 1
B, state channel 20 um                                    3 / 2
B, state pair's right edge at the row start               4 / 4
B, channel 20 um, right edge 4 um past the row start (C)  1 / 1    0 / 0    0 / 0
C, channel 24 um                                          6 / 3
C, foot 4 um higher                                       1 / 1    0 / 0
C, foot 8 um higher                                       5 / 5
C, foot 16 um higher (kept)                               0 / 0    0 / 0    0 / 0    0 / 0    2 / 2
C, foot 24 um higher                                      0 / 0    0 / 0             7 / 8    1 / 1
C, foot 16 um higher, bank mux not held                   0 / 0    1 / 1    5 / 5    7 / 7    3 / 2
C, foot 16 um higher, the two state SRAMs swapped         4 / 4                               0 / 0
========================================================  =======  =======  =======  =======  =======

Setup slack at the end of the step with the kept settings: +81.4, +78.5,
+56.2, +12.2 and +14.8 ps on seeds 1 to 5, against +67.4 and +68.2 ps on
seeds 1 and 2 as in run 012.

Diagnosis
---------

- Holding the read register in the channel of banks 2 and 3 moved the
  crowding to that channel's mouth: 25 of the 26 edges in the congestion
  report of the first such layout were vertical edges there, where the
  register's outputs leave the channel beside the write data coming in.
- Holding the first level of the bank mux instead, each cell in the band of
  32 bits beside its own read pins, spreads the crossing over the 37 um of
  read pins: bit i crosses at its own height. In 19 of the 20 layouts with
  these regions no edge was over at a bank. The other (foot 24 um higher,
  seed 4) overflowed at bank 2's pin edge below its read pins, where the
  placer had put about 100 bits of the read register in the lower part of
  the channel, beside the write data pins. Without the regions, on the kept
  state placement, seeds 2 to 5 overflowed at the pin edge of bank 1 or 2
  again. On the kept settings and seed 1 the placer put 121 bits of the read
  register in the lower part of the channel of banks 2 and 3 and the rest at
  its mouth and above bank 2, without overflow there.
- What was left lay at the edges of the transmit state SRAM. Wires cross
  it on M6 at 9.5 to 12 per um over the lowest 25 um of the SRAM (route
  guides through x = 89 um, seeds 1 and 5 with the kept settings), against
  about 12 tracks per um after the reserve, less the supply straps' share of
  about 14%. A 20 um channel holds more of the state logic
  between the SRAMs, and the foot 16 um higher (24 um above the bank row)
  opens a strip of rows under the pair through which the read buffer's data
  and the state logic pass east. 24 um higher moved the crossing up with the
  SRAMs instead and was worse on seed 4. Swapping the two SRAMs, so that
  the receive SRAM stands on the right, moved the residue from seed 5 to
  seed 1.
- Seed 5 still leaves 2 edges at the transmit state SRAM's right edge with
  the kept settings. The study did not find a floorplan that clears every
  seed; the flow runs with the placer's default seed 1, which was not chosen
  by this study.

Outcome
-------

Commit a71b2ea holds the first level of the bank mux in 16 placement
regions (8 bands of 32 bits in each channel), found from the read data nets
at the floorplan, which fails if a bit of a pair meets in more than one
cell. The state SRAMs stand with a 20 um channel, the right edge 4 um past
the start of the bank row and the foot 24 um above it. The floorplan check
holds every mux cell to its channel and band, and ``make check-bad`` shows
it failing on a placement with one such cell lifted 20 um. Commit 710b108
adds ``make route-overflow``, which reads the global route step's log and
fails on any edge over the adjusted capacity, to ``make signoff``; ``make
route-overflow-bad`` shows it failing on a copy of a log with 7 edges over.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` ran in a clean checkout
of commit 710b108, as one command, in 74 minutes on 8 threads while other
jobs shared the machine. It built every stage from an empty folder to GDS,
wrote and read back the hand-off views, ran the whole sign-off with
``--record``, and then the project's own checks::

    SIGNOFF STEP PASS gds
    SIGNOFF STEP PASS route-overflow
    SIGNOFF STEP PASS views
    SIGNOFF STEP PASS views-check
    SIGNOFF STEP PASS signoff-full
    SIGNOFF STEP PASS check
    SIGNOFF STEP FAIL targets
    SIGNOFF STEP PASS scan-sim
    SIGNOFF STEP PASS xcheck
    SIGNOFF STEP PASS clock-reports
    signoff: 9 passed, 1 failed

An earlier start of the same command on commit a71b2ea stopped when the
disk filled with the study's layouts; its build was deleted and the run
above started from an empty folder.

The new step's report::

    Global route overflow: 0 edges in the first route's report, 0 routes over the adjusted capacity, last 0 edges by 0 tracks
    PASS no gcell edge over the adjusted capacity in any route of the step
    0 misses

``make route-overflow-bad`` on the same build then failed the check on the
copy of the log with 7 edges over, as it must.

Excerpt of the sign-off command's output, notes left out::

    PASS  slack        42 of 42 items passed, 620 s
    PASS  equiv        6 of 6 items passed, 845 s
    PASS  bench        17 of 17 items passed, 884 s
    PASS  routing      5 of 5 items passed, 1841 s
    PASS  gatesim      22 of 22 items passed, 1969 s
    PASS  clocks       28 of 28 items passed, 2026 s
    PASS  ir           2 of 2 items passed, 2122 s
    PASS  drc          3 of 3 items passed, 2643 s
    PASS  mutants      2 of 2 items passed, 2659 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gibbon_toe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other checks (lock, size, placement, coverage, structure, design, grid,
crossings, lvs, electrical, parasitics, corners, rtl, macros, power,
constrained, exceptions, sdc, goals) passed too.

================================  ==========================================
figure                            run 012 (f8d12d6)  /  run 013 (710b108)
================================  ==========================================
setup slack, all modes, corners   +65.4 ps  /  +91.5 ps (func, SS, into the
                                  free stage mask of the retransmit
                                  manager)
hold slack, all modes, corners    +7.8 ps  /  +4.6 ps (func and shift, FF,
                                  from the line register into bank 0's
                                  write data pin)
clock-pin slew, TT                30.1 ps  /  29.6 ps (limit 60)
data slew, SS                     246.2 ps  /  241.1 ps (limit 320)
static IR drop                    1.47% VDD, 1.74% VSS  /  1.48%, 1.75%
power (workload, TT)              100.0 mW  /  100.1 mW
cell area                         10,943 um2  /  11,006 um2
wire length                       642,045 um  /  647,128 um
synthesized cells                 61,077  /  61,077
mutants, all / control            26 of 30, 19 of 20  /  27 of 30 (90%),
                                  19 of 20 (95%)
line / branch coverage            97.08% / 96.06%  /  the same
================================  ==========================================

Own checks
----------

========================================  =================================
figure                                    value
========================================  =================================
core_clk insertion / skew, SS             292.3 / 54.5 ps
core_clk insertion / skew, FF             189.7 / 43.0 ps
mac_clk, fab_clk, ring_clk, SS            120.8 / 7.3, 142.9 / 30.8,
                                          113.7 / 2.2 ps
transmit gate to leaf, SS                 219.8 ps
core_clk flops behind the gates           10,688 of 12,379, 86.3%
enable slack, worst gate, SS              +545.1 setup, +265.2 hold ps
enable slack, worst gate, FF              +721.3 setup, +144.0 hold ps
utilization on the L                      53.1%
SLVT share of cells                       3.1%
placed instances                          64,108 (MISS: 28.2% over 50,000)
scan chains shifted                       8 of 8
control outputs unknown after reset       0 of 11
global route overflow                     0 edges at the first route and
                                          after every repair
router markers after detailed routing     0
bank mux cells in their channel's band    512 of 512
flow's own setup / hold                   +84.0 ps (SS) / +5.5 ps (FF)
========================================  =================================

``make ci NUM_CORES=6`` passed all 8 steps on commit 710b108 in 17.3
minutes, beside this run; the floorplan check's new bad case failed as it
must (``check-bad``).

Not met or not run
------------------

- Placed instances are 28.2% over the plan's 50,000 (listed). The count
  rests on the RTL; this run changed only the floorplan.
- Hold is thinner than in run 012: +4.6 ps at FF, into a bank's write data
  pin. The flow keeps a hold margin of 15 ps on its own estimate, which read
  +5.5 ps here. After this run, layouts to the finished database with the
  kept floorplan and a hold margin of 25 ps (``make final
  HOLD_SLACK_MARGIN=25``) read +14.4, +13.4 and +13.1 ps of hold on seeds 1
  to 3, but the extra hold buffers left 2 and 4 edges over after the repairs
  of the global route step on seeds 2 and 3; with 30 ps seed 1 had 1 edge
  over. The margin stays at 15 ps, and no layout with 25 ps went through
  sign-off.
- Seed 5 of the placer leaves 2 edges over at the transmit state SRAM with
  the kept settings; seeds 1 to 4 leave none. No seed other than the
  default was run through sign-off.
