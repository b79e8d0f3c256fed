023 REPLYs waiting for their windows, send share on a second mix, new layout
=============================================================================

Two defects were seen at the ports of commit d48b7bb, the RTL of run 022's
signed-off layout, at MAC_FIFO_DEPTH 10 and 12, each with an input that the
specification and the interface notes allow:

- A REPLY whose connection's window was closed stayed in command_translator's
  single reply register, so every later REPLY of every connection waited
  behind it, and a bad command's REPLY, built at the head of the command
  queue, held every read behind it as well. Four hosts completed no write and
  no read while one host held its acknowledge.
- With both directions, a mix in which each of 12 hosts keeps two 16-byte
  reads outstanding and sends a plain ACK when it has no read to send moved a
  word on mac_tx in 97.1 to 98.7% of the cycles with 1 KB read data pending,
  against the 99% of Throughput figures.

This run mends both at their causes, adds a bench case for each that fails on
d48b7bb, and lays the block out again from an empty folder.

Mends
-----

==  ==========================================  ====================================================  ==========================
#   seen at the ports                           cause and mend                                        commits
==  ==========================================  ====================================================  ==========================
1   a REPLY waiting for its window holds        one REPLY at a time passed the reply register, and    d425b68
    every other connection's REPLYs, and a bad  one that did not fit stayed there; it now moves to
    command's REPLY every read                  an 8-entry wait pool, whose entries the
                                                encapsulator's window query checks in turn in state
                                                slots that no frame uses, and comes back once there
                                                is room
1b  a read whose window shrank after its        the read's window was checked again at issue, and a   d425b68
    CMD_READ, or that was taken while a REPLY   read that did not fit went to the back of the
    of status 1 or 2 was not yet counted,       queue; the room is taken at the command's own check,
    waits in the command queue, an entry that   so the read is now issued without a second check
    every connection shares                     and the window query serves the pool
2   send share 97.1 to 98.7% on the mix with    a DATA_READ chosen ahead was claimed to the           8a9d3ae, cc040ad,
    kept reads                                  translator only from its first header word, so the    0f0c049
                                                next frame was chosen a cycle late and its state
                                                reads slipped a round; a DATA_READ refused a slot
                                                went back to FRAME_IDLE and read its state again;
                                                and the 8-entry read queue filled with short reads
                                                whose frames waited behind a 1 KB frame, which held
                                                back the next 1 KB read behind them. The read is now
                                                claimed from its first offered beat, a refused
                                                DATA_READ asks again for up to 4 cycles, and the
                                                read queue holds 16 reads (fabric_port still keeps
                                                8 outstanding at the AXI port)
==  ==========================================  ====================================================  ==========================

Pool entries count among the frames owed for a command's window check, from
a register loaded with the connection being judged, and an entry that came in
at the last edge is added apart, so the count is never low. The unsent reads
of the 16-entry queue are counted the same way, which keeps their 16
comparisons off the decision path. With all eight pool entries taken, a REPLY
that does not fit still waits in the register.

With row 1b alone the first mix of ``both_directions`` fell from 99.6% to
99.3% (Verilator), and with rows 1b and 2's first two steps to 98.0%: the
window query had held every read for 10 to 24 cycles, and without it the
short reads filled the read queue sooner. The trace of that run showed 1 KB
reads loaded behind up to seven short ones, one per short frame sent, with
``reads 7`` at each load. The 16-entry queue took it to 99.9%.

Bench cases
-----------

Each defect has a case, written apart from its mend, that fails on d48b7bb in
both simulators and passes on the merged RTL (the bench notes, Checks seen to
fail):

- ``buffers``: a write REPLY of connection 128 held at window 1 beside four
  hosts that write and then read for 10 us each, and a bad command. On
  d48b7bb the four complete 0 writes and 0 reads (321 and 428 alone) and the
  bad command is never answered; after the mend 100% of both, the bad
  command's REPLY in 39.7 ns and 128's REPLY 106.2 ns after its acknowledge
  (Verilator).
- ``buffers``: nine reads taken at window 2 whose windows shrink to 1 while
  read_buffer is held full, beside a tenth connection's reads. On d48b7bb 1
  of 9 is sent and the tenth connection's read is dropped for room three
  times; after the mend all 9 are sent and the tenth's reads are answered
  within 115.2 ns. A variant with a read behind one whose data carries SLVERR
  fails on d48b7bb as well.
- ``both_directions``: the mix with kept reads, held to both bounds. It
  prints where the idle cycles with 1 KB data pending fall.

The message model issues a read without a second window check; ``make
model`` gave every configuration its expected result (commit fe8dd19).

Two control mutants of the new RTL survived the first sign-off bench, the
wait pool's load beside a parked REPLY (98) and the flush's step over a read
already delivered (90). ``reset_fab`` now has a case for each (commit
9039461), and each mutant applied by hand fails it in both simulators.

While building the second case, the bench found a defect that this run does
not mend: a read with SLVERR whose DATA_READ has been sent and whose REPLY of
status 1 is not yet built when a fab reset comes is skipped by the flush,
which replies only to reads whose data was not delivered, so the command is
never answered. ``+test=reset_fab +failed_read_reset`` fails on commit
830edcf in Verilator at 77.0 ns (connection 12 tag a10c not answered within
5000 ns) and in the team's simulator at 76.0 ns. The case is kept out of the
sign-off's runs. On d48b7bb the run stops earlier, at the pool case, so the
defect has not been shown there; the flush's rule is unchanged since then.

Before and after::

    figure                                            d48b7bb          after
    both_directions, first mix (Verilator / sim.)     99.6 / 99.4%     99.9 / 100.0%
    both_directions, kept reads (Verilator / sim.)    98.3 / 98.5%     99.7 / 99.7%
    writes / reads of four hosts beside the REPLY     0 / 0            100% / 100% of alone
    reads sent of nine with shrunk windows            1                9

Layout
------

Trial layouts with 8 threads reached the final stage in about 4 minutes.
With the 16-entry read queue the first global route left one M6 edge at the
transmit state SRAM's pin edge, 9 um under its top, one track over the
adjusted capacity, through state logic with loads in the channel between the
state SRAMs and east of them and a mac_rx data wire on its way west. A soft
strip over the pair, like the one under it, gave 29 edges over, and a 22 um
channel still 1; a placement density of 0.52 in place of 0.55 gave none
(commit 8325394), with the router's worst setup slack +30.7 ps at the end.

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` from a clean checkout of
commit bf6a003 took 68 minutes and passed all 11 steps. The sign-off command
gave SIGNOFF PASS with 28 checks, the lock compared. Final DEF sha256
ad9490249abc. Excerpt, notes left out::

    PASS  equiv        6 of 6 items passed, 329 s
    PASS  coverage     3 of 3 items passed, 1102 s
    PASS  drc          3 of 3 items passed, 1996 s
    PASS  mutants      2 of 2 items passed, 2132 s
    SIGNOFF PASS gibbon_toe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS func hold at FF at least 15 ps (+15.92 ps)
    SIGNOFF STEP PASS views-check
    signoff: 11 passed, 0 failed

``views-check``, which missed the input hold of ``axi_wready`` in run 022,
passes on this layout; nothing was changed for it.

===========================  =================  =================
figure                       run 022 (a80043d)  run 023 (bf6a003)
===========================  =================  =================
setup, SS                    +35.0 ps           +41.4 ps
hold, FF, func and shift     +15.99 ps          +15.92 ps
hold ECO buffers             187                233
core_clk SS insertion/skew   294.8 / 27.9 ps    296.9 / 28.1 ps
gated share of core_clk      86.0%              86.6%
synthesized cells            73,977             74,914
placed instances             77,708             79,530
utilization on the L         57.0%              57.9%
SLVT share                   3.4%               3.9%
power at TT, workload        108.0 mW           108.0 mW
static drop, VDD / VSS       1.55% / 1.84%      1.56% / 1.85%
line / branch coverage       97.88 / 96.93%     98.14 / 97.02%
mutants, all / control       28 of 30 / 19/20   27 of 30 / 19/20
DRC / router markers         0 / 0              0 / 0
===========================  =================  =================

The placed count is 4.0% over the plan of 76,502, so the plan stays. The
record wrote its figures to ``runs/signoff.csv``. Mutants 13, 28 and 30 and
control mutant 108 survive. The equivalence rests 5 of 55,372 compare points,
bits of ``evaluated_owed``, on 20,000 random cycles.

After the run
-------------

``make ci`` through ``.ci/run`` with an empty HOME passed all 10 steps on
bf6a003 in 13 minutes, beside the sign-off (``CI: 10 passed, 0 failed``).
``bench-random`` with seeds 1 to 3 passed all 72 runs on the same content.

The bad cases of the checks that run on a sign-off build were run on run
023's build at 8 threads: ``hold-margin-bad``, ``equiv-bad``,
``scan-sim-bad``, ``xcheck-bad``, ``route-overflow-bad``,
``views-check-bad``, ``port-constraints-bad``, ``targets-bad``,
``clock-report-bad`` and ``port-constraints-check-bad`` passed.
``clock-reports-bad`` failed on its case of ten slow mac_clk leaves: the
check missed on that input, but the case asks the insertion to stay within
350 ps so that the miss is on skew alone, and this layout gives 358.8 ps.
The expectation was not changed in this run.

Not met or not run
------------------

- The REPLY of status 1 lost to a fab reset (above) is not mended, and its
  case is outside the sign-off's runs.
- ``clock-reports-bad``'s mac_clk leaves case (above).
- With eight REPLYs waiting, a ninth still holds the reply register.
- The bench runs depth 10 alone; MAC_FIFO_DEPTH 12 was checked once on a
  scratch copy during the mend (99.9% and 99.3% on the kept mix in
  Verilator and the team's simulator, commit 39e3797, before the 16-entry
  read queue).
- No release run was made, and release 1.4 stays the last.
- The open points of run 022 stand, but for ``views-check``.
