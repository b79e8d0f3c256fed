022 Defects left by run 021, send share with both directions, new layout
=========================================================================

Four defects were seen at the ports of commit 0f28906, the RTL of run 021's
signed-off layout, at MAC_FIFO_DEPTH 10 and 12, each with an input that the
specification and the interface notes allow. Two came with the mends of run
021, and two are defects of release 1.4 that run 021 had left as listed
misses. This run mends all four at their causes, adds a bench case for each
that fails on 0f28906, and lays the block out again from an empty folder.

Mends
-----

==  ==========================================  ====================================================  ==========================
#   seen at the ports                           cause and mend                                        RTL commits
==  ==========================================  ====================================================  ==========================
1   after a fab reset, a control frame chosen   a frame taken from the look-ahead after a rollback    f09abad
    ahead rolls back and writes another         never passed FRAME_IDLE and kept the ended frame's
    connection's sequence into its own          aborted and written flags, and a control frame
    ``snd_nxt``                                 loaded its sequence from another connection's port
                                                word; the take now clears both flags, and only a
                                                REPLY or DATA_READ loads a sequence from the port
2   a DATA_READ chosen before its data holds    the chosen frame gave way only to opens, re-arms and  6ac2e3f
    every control frame while mac_tx idles      rollbacks; a DATA_READ whose first beat has not
                                                come 8 cycles after the current frame ended now
                                                gives way to a waiting control frame, replay or
                                                REPLY and is chosen again behind it
3   one host waiting for its window stops       acceptance counted a connection's queued and          9981b31, 49a2c7f
    every other connection's reads              unsent reads only; a command is now taken only when
                                                the frames sent and not acknowledged and the
                                                frames still owed fit its header's window, so a
                                                host whose window is taken holds no queue entry
4   send share with both directions 95.5%       short frames behind short frames took 7 to 8 core     c3b9e43, 4835c40,
                                                cycles to set up; an ACK or NAK is now chosen ahead   df7d252, 0de3047
                                                behind a frame without payload while the crossing
                                                has room for the rest of that frame, a DATA_READ
                                                chosen ahead takes its slot and its read-ahead
                                                transmit word as it is taken, and a control frame
                                                goes from its receive read straight to its header
==  ==========================================  ====================================================  ==========================

Row 2's 8 cycles keep a first beat that is only just late in front of the
frames that wait. Giving way at once lowered the send share with both
directions to 94.0%, and giving way only in FRAME_NEXT to 95.1%. Row 3 counts
CMD_WRITE too, because a host whose window is taken could otherwise fill the
queue with bad CMD_WRITE frames. It follows every transmit write that lands
after connection_engine's read, and a DATA_READ or REPLY whose ``snd_nxt``
write is still pending, so that no frame drops out of both counts. Row 4's
first step (4835c40) made a combinational loop through the take of a word
read ahead, which the simulators settled and synthesis timed 342 ps over the
clock. 0de3047 removes it.

Gap between frames in ``both_directions`` (Verilator), frames of the pair,
mean core cycles from one frame's last word to the next one's first, and
mac_clk cycles lost, before row 4 and after it (A for ACK, N for NAK, S for a
16-byte DATA_READ, L for a 1 KB DATA_READ)::

    pair   before               after
    A>A    16 / 8.25 / 53       19 / 2.68 / 0
    A>N    15 / 8.27 / 59       13 / 4.08 / 0
    N>A    10 / 8.10 / 41       15 / 3.13 / 0
    A>L     9 / 5.67 / 18       13 / 0.69 / 0
    S>S    31 / 2.29 / 29       52 / 3.35 / 5
    S>L    41 / 4.10 / 23       28 / 3.82 / 20
    total  277 of 6102 lost     25 of 5965 lost

The loss left is mostly a 1 KB DATA_READ behind a short one, waiting for its
transmit word or its first read beat.

Bench cases
-----------

Each defect has a case, written apart from its mend, that fails on 0f28906
in both simulators and passes on the merged RTL. The bench notes (Checks
seen to fail) give every failure line. A few::

    connection 6: new sequence 000015, next new sequence is fffffd
    ACK beside a read waiting for AR, gap 0: CMD_READ 3c8041 of connection 65 neither acknowledged nor refused 348 cycles after its last word
    ACK_DELAY ffff, connection 16: the lone CMD_READ not acknowledged 65583 cycles after its last word
    the four hosts complete 0 reads beside it, 1662 alone, below 90%

The case of ACK_DELAY 0xFFFF in ``gating`` takes lone CMD_READ frames with AR
held again. The two window shrink cases of ``sequence`` now send their fifth
and sixth reads behind the ACK that frees two frames, because row 3 refuses
them when they come with the first four. ``both_directions`` joins the runs
of ``design.json``, so sign-off holds the send share. ``buffers`` runs the
window case for 40 us a phase rather than 100 us, ten rounds of the hosts'
4 us replay timer.

The message model now takes a command only within its header's window, with
an invariant that the frames sent and owed fit the window and a
configuration at window 1 that the old rule fails in 9 states. ``make
model`` passed all 16 configurations in 213 s on 4 threads (commit fd5c308).
It models one connection, so it cannot show one host holding the queue
against others.

Before and after, Verilator::

    figure                                   0f28906   after
    both_directions send share               95.5%     99.6%  (99.4% in the team's simulator)
    workload, phase with both directions     95.7%     99.3%
    rx_line_rate_pct / tx_word_pct / rx_word_pct   131.1 / 100.0 / 99.7 in both
    four hosts beside the window-8 host      0 reads   1662 (1661 alone), longest 285 ns

Layout and sign-off
-------------------

Trial layouts with 8 threads reached GDS in about 7 minutes each. The
router's worst setup slack after the hold ECO was +58.5 ps with rows 1 to 3
and +34.6 ps with row 4 as well (commit 462d3f5), hold +16.0 ps. Synthesis
estimated the clock missed by 3 ps, on a path from the captured receive word
to the count of frames outstanding in the encapsulator. No setup fix was
needed.

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` from a clean checkout of
commit a80043d took 71 minutes and passed 10 of its 11 steps. The sign-off
command gave SIGNOFF PASS with 28 checks, the lock compared. Final DEF sha256
c3e198e702a3. Excerpt, notes left out::

    PASS  equiv        6 of 6 items passed, 199 s
    PASS  slack        42 of 42 items passed, 300 s
    PASS  bench        18 of 18 items passed, 480 s
    PASS  power        6 of 6 items passed, 1546 s
    PASS  drc          3 of 3 items passed, 2025 s
    PASS  mutants      2 of 2 items passed, 2156 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS gibbon_toe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and of the project's steps::

    PASS func hold at FF at least 15 ps (+15.99 ps)
    PASS placed instances within 10% of 76502
    MISS slow view: inputs hold within 10 ps of flat timing (worst axi_wready -15.4 ps)
    MISS typical view: inputs hold within 10 ps of flat timing (worst axi_wready -10.3 ps)
    SIGNOFF STEP FAIL views-check
    signoff: 10 passed, 1 failed

``views-check`` compares the hand-off timing views with flat timing of the
routed netlist, port by port. At ``axi_wready`` the slow view reads a hold
slack of -9.8 ps for the falling edge and flat timing +5.5 ps, and the
typical view -14.5 against -4.3 ps. The fast view is within 8.7 ps. The
next inputs, ``axi_arready``, ``axi_awready`` and ``ring_in_valid``, read
6.0 to 7.4 ps more pessimistic in the slow view, and the setup of every port
and the hold of every output stay within 1.1 ps. In flat timing, the falling paths from the
port pass an inverter (``rebuffer3769``, a repair buffer of this layout).
On the path to the scan flop of ``axi_wvalid`` (slack +6.3 ps) the D pin
then rises, with a hold time of -15.8 ps against +7.2 ps for a falling D. A view that paired
the falling port edge with the falling D's hold would read about this much
less, but that has not been shown. The views are the more pessimistic, and
nothing in the layout was changed for this.

The sign-off's equivalence proved every compare point but 4 of 53,749,
bits of ``evaluated_owed`` in command_translator (row 3), which rest on
20,000 random cycles.

===========================  =================  =================
figure                       run 021 (8ae703e)  run 022 (a80043d)
===========================  =================  =================
setup, SS                    +45.9 ps           +35.0 ps
hold, FF, func and shift     +15.85 ps          +15.99 ps
hold ECO buffers             230                187
core_clk SS insertion/skew   303.9 / 37.4 ps    294.8 / 27.9 ps
gated share of core_clk      85.9%              86.0%
synthesized cells            72,796             73,977
placed instances             76,502             77,708
utilization on the L         56.8%              57.0%
SLVT share                   2.6%               3.4%
power at TT, workload        110.5 mW           108.0 mW
static drop, VDD / VSS       1.58% / 1.87%      1.55% / 1.84%
send share, both directions  95.5%              99.6%
line / branch coverage       97.79 / 96.71%     97.88 / 96.93%
mutants, all / control       26 of 30 / 19/20   28 of 30 / 19/20
DRC / router markers         0 / 0              0 / 0
===========================  =================  =================

The clock figures are the latest arrival and spread of the hand-off clock
report. The placed count is 1.6% over the plan of 76,502, so the plan
stays. The record wrote 16 figures to ``runs/signoff.csv``. Mutants 13 and
29 and control mutant 106 survive.

After the run
-------------

``make ci`` through ``.ci/run`` with an empty HOME passed all 10 steps on
a80043d in 13 minutes, beside the last steps of the sign-off and the first
bad cases below::

    CI PASS signoff-rtl (340 s)
    CI PASS check-bad (145 s)
    CI PASS equiv (15 s)
    CI PASS signoff-early (186 s)
    CI: 10 passed, 0 failed

On commit 82a5072, with the bad cases' expectations changed as below, CI
passed all 10 steps again in 11 minutes (``CI: 10 passed, 0 failed``).

``bench-random`` with seeds 1 to 3 passed all 72 runs on a80043d (the 12 runs
in each simulator at each seed).

The bad cases of the checks that run on a sign-off build were run on run
022's build. ``hold-margin-bad``, ``equiv-bad``, ``scan-sim-bad``,
``xcheck-bad``, ``route-overflow-bad``, ``views-check-bad`` and
``port-constraints-bad`` passed. Four failed on an expectation that named
the netlist or layout of run 021, not on a check that passed a bad input:

- ``targets-bad``: the unknown master's miss named its instance
  (``_062294_``, ``_075312_`` here). Commit 3d37c9c takes any name.
- ``clock-reports-bad`` and ``clock-report-bad``: the transmit enable flop
  was found by the suffix ``$_SDFF_PP1_``, which synthesis now writes as
  ``$_DFF_P_``, and ten slow mac_clk leaves had to keep the insertion 50 ps
  under its limit, where this layout gives 334.3 ps, a miss on skew alone
  (208.4 ps). Commit 802353a takes any suffix and holds the insertion to
  its limit.
- ``port-constraints-check-bad``: the copy with another core_clk reference
  replaced the reference of run 021's layout, so nothing changed here.
  Commit c98bc92 replaces whatever register the copy names with a counter of
  the register file read from the netlist.

Run again on the same build with these commits, all four passed (392, 1316,
1038 and 255 s), so on run 022's build each check that runs on a sign-off
build has failed on every one of its bad cases for its own reason.

The bad cases ran at thread counts other than the sign-off's 8. The count is
part of each stage's stamp, so the layout was redone from synthesis, at 6
threads and again at 4, and each time the final DEF had the sign-off's
sha256 c3e198e702a3. One redone layout ran beside another target on the same
folder, which stopped ``port-constraints-check-bad``'s first run.

Not met or not run
------------------

- ``views-check`` misses the input hold of ``axi_wready`` (above), listed in
  ``signoff/pending``.
- Mutants 13 and 29 and control mutant 106 survive.
- The bench runs depth 10 alone, and the bound on ACK or NAK frames built
  ahead at other depths, with mac_tx stopped inside a frame, or with an ACK
  chosen ahead behind a frame without payload, is reasoned.
- An ACK delayed by the 8 cycles of row 2 is reasoned to stay within its
  bound by about 2 cycles, and no case reaches that corner.
- The command decision now takes up to 7 of its 8 cycles.
- The equivalence of 4 of 53,749 compare points rests on random cycles.
- No release run was made, and release 1.4 stays the last.
- The open points of run 021 stand: flat top-level timing not run,
  estimates through the typical-only SRAM views, no device extraction in
  LVS, DRC on a draw of windows, scan mode left out of equivalence and the
  crossing search.
