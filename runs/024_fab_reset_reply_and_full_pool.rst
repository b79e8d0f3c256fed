024 A REPLY lost to a fab reset, a full wait pool, new layout
=============================================================

Two defects were seen at the ports of commit 5ca502b, the RTL of run 023's
signed-off layout (built at bf6a003), at MAC_FIFO_DEPTH 10 and 12, each with
an input that the specification and the interface notes allow:

- A ninth REPLY waiting for its window, with the eight entries of the wait
  pool taken, stays in command_translator's reply register, and every other
  REPLY waits behind it. Beside nine hosts that hold their acknowledges, four
  busy hosts completed no write and no read for 100 us each.
- A read whose beat carried SLVERR, whose DATA_READ had been sent in full and
  whose REPLY of status 1 was not yet built when a fab reset came, was never
  answered (at 16 and 17 core cycles after the R handshake in a sweep of a
  16-byte read).

This run mends the second at its cause and lays the block out again from an
empty folder. The first is not mended. Both have a bench case that fails on
bf6a003.

The REPLY lost to a fab reset
-----------------------------

The flush after a fab reset walks the read queue and replied only to reads
whose data had not been delivered. A delivered read with a beat not OKAY
builds its REPLY of status 1 when it retires, which waits for the reply
register and its turn, and the flush stops retiring. A reset between the
read's last data word and its retire walked past it.

The walk now answers a delivered read with status 1 when its completion with
a beat not OKAY was taken before the reset, and with status 2 when the reset
lost the completion. A delivered read that completed without error still ends
without a reply. The other sources of REPLYs that are built later than the
event that owes them were read for the same fault: a write response, a
poisoned DATA_WRITE and a bad command at the queue head each keep what they
need through the flush (the flight queue, the poison register and the command
queue), and are answered once after it or by it.

Answering delivered reads broke a rule that the reference model checks: a
DATA_READ that the reset cuts gives its sequence back, and the REPLY of status
2 of its own read must take it. A delivered read of the same connection ahead
of it in the queue would now be answered first. The cut read's REPLY is
therefore built as soon as the cut is taken, before the walk starts, and the
walk passes that entry without a second REPLY. The entry stops counting as a
read not yet sent once its REPLY is built, so that REPLY's window check does
not count its own read (commit 7fb0e7e).

The full wait pool
------------------

This defect is not mended. A REPLY that does not fit its window needs a place
to wait, and a fixed pool that every connection shares only moves the number
of slow hosts that stops the port. A connection may owe several REPLYs when
its host shrinks its window, so the waiting REPLYs must be held by the
connection itself, for example in the 60 spare bits of its transmit state
word, with the encapsulator offering them again once the window has room and
connection_engine counting them among the frames owed. That changes the
transmit state, the encapsulator's choice of frames and the window check of a
command, and it needs its own design review, so it was not started in this
run. The 60 bits hold three REPLYs, so such a design must still say what a
fourth does. The layout also has only about 85 um2 of cell area left under
the utilization band (57.8% of 58%), so a larger pool in flip-flops does not
fit either.

The flush after a fab reset also waits for the reply register, so with the
pool full and a REPLY held there, the REPLYs of the flush, and the DATA_WRITE
frames that find no room until they are sent, wait too. A REPLY of status 1
is still counted among the frames owed only once it is built.

Bench cases
-----------

- ``reset_fab``: the swept fab reset over a read with SLVERR followed by a
  1 KB read of the same connection, which ran only on request, now runs in
  every ``reset_fab`` run, and a new sweep puts the reset 0 to 63 core cycles
  after the R handshake of a 16-byte read's SLVERR beat. On bf6a003 the first
  fails in Verilator at 77.0 ns (connection 12 tag a10c not answered) and in
  the team's simulator at 76.0 ns; run alone, the second loses the read at 16
  and 17 cycles in both. On 7fb0e7e both pass: status 1 at 48 offsets, status
  2 at 0 to 15. The run's watchdog is now 1000 us.
- ``buffers +full_wait_pool``: nine slow hosts beside four busy ones, against
  one slow host. On 5ca502b and on this run's RTL the four complete 0 writes
  and 0 reads in 100 us each beside nine slow hosts, against 3224 and 4335
  beside one, and the bad command is answered after 105 us. It stays out of
  the sign-off's runs until the RTL mends the defect.

Before and after::

    figure                                           5ca502b         after
    reads unanswered, 0 to 63 cycle sweep            2 of 64         0 of 64
    reads unanswered, 0.5 ns sweep with SLVERR       5 of 60 (*)     0 of 60
    writes / reads beside nine slow hosts            0 / 0           0 / 0

    (*) Verilator, with +keep_going on a bench copy; 6 of 60 in the team's
    simulator. The 0 to 63 sweep was run alone on 5ca502b.

Layout
------

A trial layout of 7fb0e7e with 8 threads reached the final stage in about 4
minutes: no global route overflow, utilization 57.8%, and in the sign-off's
slack check setup +41.7 ps and hold +15.92 ps.

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` from a clean checkout of
commit bbb687c took 90 minutes and passed all 11 steps. The sign-off command
gave SIGNOFF PASS with 28 checks, the lock compared. Final DEF sha256
5069abf4f8e2. The mutant check took 2996 s against 2132 s in run 023,
because ``reset_fab`` now runs 822 us in place of 249 us. Excerpt, notes left
out::

    PASS  equiv        6 of 6 items passed, 276 s
    PASS  coverage     3 of 3 items passed, 838 s
    PASS  drc          3 of 3 items passed, 2790 s
    PASS  mutants      2 of 2 items passed, 2996 s
    SIGNOFF PASS gibbon_toe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS func hold at FF at least 15 ps (+15.92 ps)
    PASS utilization on the L within 54.0 +- 4.0%
    signoff: 11 passed, 0 failed

The hold ECO added 239 delay buffers in its first round and 1 in its second,
and the flow's worst setup at the slow corner alone was +41.0 ps before and
after it.

===========================  =================  =================
figure                       run 023 (bf6a003)  run 024 (bbb687c)
===========================  =================  =================
setup, SS                    +41.4 ps           +41.7 ps
hold, FF, func and shift     +15.92 ps          +15.92 ps
hold ECO buffers             233                240
core_clk SS insertion/skew   296.9 / 28.1 ps    291.9 / 31.3 ps
mac_clk SS insertion/skew    179.0 / 7.2 ps     117.9 / 6.2 ps
gated share of core_clk      86.6%              86.6%
synthesized cells            74,914             76,415
placed instances             79,530             79,967
utilization on the L         57.9%              57.8%
SLVT share                   3.9%               4.0%
power at TT, workload        108.0 mW           107.9 mW
static drop, VDD / VSS       1.56% / 1.85%      1.55% / 1.83%
line / branch coverage       98.14 / 97.02%     98.25 / 97.23%
mutants, all / control       27 of 30 / 19/20   27 of 30 / 19/20
DRC / router markers         0 / 0              0 / 0
===========================  =================  =================

Synthesis gave 1,501 more cells than in run 023. A scratch variant of the
same mend, which moved the data pointer past the cut entry in place of
leaving it out of the unsent count, gave 76,793, so most of the rise follows
synthesis's restructuring for timing rather than the mend's own logic. After
repair the placed count rose by 437. The placed count is 4.5% over the plan of 76,502, so the
plan stays. The record wrote its figures to ``runs/signoff.csv``. Mutants 13,
28 and 30 and control mutant 108 survive, as in run 023. The equivalence
rests 5 of 55,378 compare points, bits of ``evaluated_owed``, on 20,000
random cycles.

After the run
-------------

``make ci`` through ``.ci/run`` with an empty HOME passed all 10 steps on
commit d6dd732 in 15 minutes (``CI: 10 passed, 0 failed``), beside the bad
cases below. ``bench-random`` with seeds 1 to 3 passed all 72 runs on commit
bbb687c's content. The whole bench passed in both simulators on d6dd732, and
``+test=buffers +full_wait_pool`` failed there as on 5ca502b (0 writes and 0
reads beside nine slow hosts).

The bad cases of the checks that run on a sign-off build were run on run
024's build at 4 threads: ``hold-margin-bad``, ``equiv-bad``,
``scan-sim-bad``, ``xcheck-bad``, ``route-overflow-bad``,
``port-constraints-bad``, ``targets-bad``, ``clock-report-bad`` and
``port-constraints-check-bad`` passed. Two failed on a guard that names a
figure of the layout, while the check itself missed on the altered input:

- ``clock-reports-bad``, ten slow mac_clk leaves: insertion 423.0 ps, over
  the 350 ps that the case asks to stay within so that the miss is on skew
  alone (358.8 ps in run 023).
- ``views-check-bad``, ring_out_valid's flop clocked from fab_clk in the
  routed netlist: that flop now starts scan chain 7, so input scan_in[7]'s
  setup and hold move with it, and the check gave 5 misses where the case
  expects 3 (the ring_out_valid items and the crossing).

Neither expectation was changed in this run.

Not met or not run
------------------

- The full wait pool is not mended, and its case fails outside the
  sign-off's runs. It stands in ``signoff/pending``.
- A delivered read whose completion a fab reset lost gets a REPLY of status
  2 even when its beats were OKAY. The crossings' latency should keep that
  from happening; no run has shown it either way.
- The bench runs depth 10 alone; depth 12 was not run.
- No release run was made, and release 1.4 stays the last.
- ``clock-reports-bad`` and ``views-check-bad`` each fail one case on a
  layout figure (above).
- The open points of run 023 stand, but for the REPLY lost to a fab reset.
