020 Close during a replay, rebuild on a new machine, record run
================================================================

The bench notes listed one weakness of the close path: a purge that lands in
the search cycle of its connection's replay walk, where only the walk's
cancel keeps a purged slot's frame from being offered. A copy of the RTL
without the cancel passed every run. This run adds a bench case that fails
that copy, settles in the interface notes what a close during its own replay
lets leave, and is the record run of the closing commit 017ed45 on a machine
that had none of the earlier builds. The RTL, the flow and the layout are
those of run 017.

Close during its own replay
---------------------------

The specification (Retry limit and close) says that a close frees the
connection's slots and completes once nothing of it is left, but not which
replayed frames may still leave, nor whether the close waits for the replay.
The interface notes (Where requests meet) now say that the frame begun when
the open flag clears is sent whole, that one more frame, the next in
sequence, can be chosen in the cycle after it, and that with nothing else of
the connection left the close completes within 8 core cycles of the flag,
whatever mac_tx does. A probe saw 7 cycles at every offset of the case below.
The notes also say that a reopen while such a frame still waits for a
held-off mac_tx was not shown, and that software should give the reopen
sequences apart from the closed connection's by more than the window.

The new case in ``sequence`` sweeps the close over 180 core cycle offsets of
a replay of six 512-byte frames on connection 36, with mac_tx stopped just
before the close frees the slots. It requires CONN_STATUS closed at the
first read, at most one replayed frame started after the close (the next in
sequence), replayed frames equal to their first copies, and a clean reopen.
Without the cancel the close waits for the replay, which waits for the
stopped mac_tx, so the copy fails at the first read::

    close swept over a replayed frame, offset 0: CONN_STATUS 4 at the first read after the close, with only its slots left

It failed so in Verilator (50456.777 ns) and in the team's simulator
(46486.777 ns), and at 179 of the 180 offsets with ``+keep_going``. The frozen
RTL passes in both. A probe that was not committed, because the sign-off's
bench rules fail a bench that reaches into the design, saw the purge land in
the search cycle at 4 offsets in Verilator and 2 in the team's simulator.
The frame that the cancel holds back there is one that the frozen RTL sends
anyway when the search comes a cycle earlier, so no port check can tell it
apart, and the bench notes keep that frame listed as not covered.

The case adds about 390 us to ``sequence`` and 3 to 4 s of Verilator time.
All 11 runs passed in both simulators on commit c703f61 (11.6 s in
Verilator, 13.3 s in the team's simulator), and the 66 random-start runs
(seeds 1 to 3, both simulators) passed on commit 017ed45. Coverage stays at
98.16% of lines (2564 of 2612) and 97.22% of branches (1292 of 1329), with
the mutants at 27 of 30 and 19 of 20 and the same four survivors.

Rebuild on a new machine
------------------------

The machine of this run held none of the earlier builds. ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` in a clean
checkout of commit 5f627f8 rebuilt the final DEF of runs 017 to 019 byte for
byte (sha256 499b2b16bb38) and reached GDS in about 11 minutes. That run was
stopped during the views step when the bench case landed, so it gives no
sign-off result. ``make ci`` passed all 10 steps on 5f627f8 beside it.

Record run
----------

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` then ran in a clean
checkout of commit 017ed45 beside the locked limits. All 11 steps passed in
2 hours 2 minutes, while ``make ci`` shared the machine for the first 28
minutes. The same steps had taken 50 minutes in run 019 on the earlier
machine, and the new bench case accounts for seconds of it, so most of the
difference is this machine's. The final DEF is again the file of run 017
(sha256 499b2b16bb38). Excerpt of the sign-off's output, notes left out::

    PASS  lvs          7 of 7 items passed, 466 s
    PASS  slack        42 of 42 items passed, 485 s
    PASS  bench        17 of 17 items passed, 778 s
    PASS  rtl          6 of 6 items passed, 1541 s
    PASS  clocks       28 of 28 items passed, 1828 s
    PASS  power        6 of 6 items passed, 2016 s
    PASS  routing      5 of 5 items passed, 2210 s
    PASS  gatesim      22 of 22 items passed, 2372 s
    PASS  ir           2 of 2 items passed, 2373 s
    PASS  drc          3 of 3 items passed, 3004 s
    PASS  mutants      2 of 2 items passed, 3085 s
    SIGNOFF PASS gibbon_toe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock was compared (2 of 2 items), and the other checks passed too. The
run wrote the 15 figures of ``runs/signoff.csv`` with the values that the
file already held, so it did not change. Every figure of run 019 stands:

===========================  =================  =================
figure                       run 019 (fd191e8)  run 020 (017ed45)
===========================  =================  =================
setup, SS                    +56.2 ps           +56.2 ps
hold, FF, func and shift     +15.98 ps          +15.98 ps
core_clk SS insertion/skew   264.3 / 26.9 ps    264.3 / 26.9 ps
core_clk FF insertion/skew   182.8 / 23.8 ps    182.8 / 23.8 ps
gated share of core_clk      86.3%              86.3%
placed instances             63,973             63,973
utilization on the L         53.0%              53.0%
SLVT share                   2.4%               2.4%
power at TT, workload        105.3 mW           105.3 mW
static drop, VDD / VSS       1.55% / 1.83%      1.55% / 1.83%
line / branch coverage       97.82 / 96.91%     98.16 / 97.22%
mutants, all / control       27 of 30 / 19/20   27 of 30 / 19/20
DRC / router markers         0 / 0              0 / 0
===========================  =================  =================

The target step printed::

    PASS utilization on the L within 54.0 +- 4.0%
    PASS SLVT share at most 35.0%
    PASS placed instances within 10% of 64108
    0 misses

and the hold margin step::

    PASS report made from build/signoff_run/results/asap7/gibbon_toe/base/6_final.def as it is (sha256 499b2b16bb38)
    PASS func hold at FF at least 15 ps (+15.98 ps)
    PASS shift hold at FF at least 15 ps (+15.98 ps)

Bad cases
---------

On the build of the record run, ``make -k check-bad targets-bad
route-overflow-bad xcheck-bad equiv-bad views-check-bad scan-sim-bad
clock-reports-bad clock-report-bad hold-margin-bad port-constraints-bad
port-constraints-check-bad BUILD=build/signoff_run NUM_CORES=8`` passed in
82 minutes: every check failed on its bad inputs for its own reason, with 155
MISS lines in all (113 in run 019, before the 40 cases added after its
release), for example::

    MISS notch left edge holds its ports (first off: mac_rx_data[0])
    MISS no signal wire in the notch (1 nets: mac_tx_data[0])
    MISS fast view: wrapper links, 782 ports on 781 pins of the view
    MISS the die outline is no L, so the pins can't be split by arm

This is the pass on the record build itself that run 019 did not finish.
The CI levels' bad cases ran in CI, which has the RTL-level report they need.

CI
--

``make ci`` passed all 10 steps on commit 017ed45 twice in clean checkouts.
With ``NUM_CORES=4`` beside the record run the steps took 1,664 s (28
minutes). Alone on the machine, through ``.ci/run`` with an empty HOME and
the default of 8 threads, they took 1,111 s and the whole command 1,115 s
(19 minutes), against about 20 minutes asked for CI::

    CI PASS signoff-rtl (345 s)
    CI PASS place (99 s)
    CI PASS check-bad (234 s)
    CI PASS signoff-early (337 s)
    CI: 10 passed, 0 failed

It held coverage at 98.16% of lines and 97.22% of branches and the mutants at
27 of 30 and 19 of 20. On commit 5f627f8, beside the stopped run above, the
10 steps also passed.

Not met or not run
------------------

- Nothing of the targets is missed, and ``signoff/pending`` is empty.
- No release run was made on commit 017ed45. Version 1.4 (commit 8f70e15,
  run 019) stays the release, and the bench case and the interface notes'
  new entry came after it.
- The frame that the replay walk's cancel holds back when a purge lands in
  its search cycle cannot be told apart at the ports, so the bench notes list
  it as not covered. A reopen while a replayed frame of the closed
  connection still waits for a held-off mac_tx is not run either.
- The run ``ring_pairs`` (back-to-back 32-byte frames) still fails the RTL
  assertion ``decision_in_time`` and stays a listed miss outside the
  sign-off's runs. On commit 017ed45 it failed so again in both
  simulators (Verilator at 178674 ns).
- The DRC of this run judged its own draw of 129 windows (the sign-off's
  default seed). No further draws were made, so 95 of the 413 windows with
  standard cells remain unjudged, as in run 019.
- CI on this machine takes 19 minutes alone, close to the 20 asked for, and
  28 minutes beside a sign-off run.
- The open points of run 019 stand: hold at FF 1 ps over the flow's margin,
  flat top-level timing not run, estimates through the typical-only SRAM
  views, no device extraction in LVS, scan mode left out of equivalence and
  the crossing search, and the nine check items that no altered input
  reaches.
