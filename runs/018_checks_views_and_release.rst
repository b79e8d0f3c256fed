018 Own checks for the claimed targets, self-contained constraints, release 1.3
===============================================================================

Run 017 closed every target, but three of them were claimed without a check
that could fail: hold at FF of at least 15 ps, coverage and mutants at the
levels of run 013, and several items of the floorplan, enable and view
checks that had never been seen to fail. The hand-off constraints could not
be read without the sign-off command's port budget procedure, the
documents left out what the sign-off itself had not judged, and the bench
notes still listed three behaviours as not tested. This run adds the checks,
the self-contained constraints and the tests, and is the record and release
run of version 1.3. The RTL, the flow and the layout are those of run 017.

Bench
-----

Three cases were added, written from the interface notes and the
specification:

* ``sequence``: four ACKs and a NAK queued for connection 42 with mac_tx
  stopped, the connection closed and reopened over the ring with a new
  ``rcv_nxt`` (3c4000) and ``snd_nxt`` (b2c000), then mac_tx released.
  Exactly five frames come, the first three with the old ``rcv_nxt`` and the
  last two, the NAK among them, with the new one. The interface notes (Where
  requests meet) did not bound how many frames are built ahead of a stopped
  port, and now say at most three. The case cannot tell whether a queued
  frame waits for the open's state write: a copy of the RTL without that
  wait passes, because mac_tx stays stopped through the open. The RTL
  assertion ``control_after_write`` remains the only check of it.
* ``sequence``: the window shrink of connection 20 again, with mac_tx held
  off behind another connection's ACK and then taking 8 cycles in 16. Over
  12 offsets, 13 frames left on a replaced window up to 178.2 cycles after it
  changed, which only the held-off allowance of the Window lag bound keeps
  inside 96 cycles. The longest lag without held-off cycles was 11.9 cycles
  in Verilator and 10.6 in the team's simulator.
* ``errors``: the 48-byte DATA_WRITE of a 16-byte write, without padding.
  It is the only DATA_WRITE under 60 bytes (a 32-byte header and one
  16-byte block). The write lands at its address and the REPLY has status 0.

Each new check failed on a bad copy of the bench or the RTL in both
simulators (the bench notes, Checks seen to fail). The bench's reference
model now allows 11 ACK or NAK frames after a close (the 8 of the control
queue and 3 built ahead), where it allowed 8. All 11 runs passed in
Verilator and in the team's simulator on the merged bench, and
``bench-random`` with seeds 1 to 3 passed all 66 runs on the RTL and bench
of commit 968dead. Coverage (97.51%
of lines, 96.54% of branches) and mutants (27 of 30, 19 of 20) did not move:
the new cases reach no new line or branch.

Own checks
----------

* ``make hold-margin`` reads the sign-off's report, and fails when hold at
  FF in func or shift mode is under 15 ps, when the verdict is not SIGNOFF
  PASS, or when the report was not made from the build's final DEF. It is a
  step of ``make signoff`` after the sign-off. On the release report of run
  017 it read +15.98 ps in both modes. ``hold-margin-bad`` saw it fail on a
  figure of 12 ps, a missing figure, an OPEN verdict, another DEF and a
  missing report, each with its own MISS line.
* ``make bench-levels``, a CI step after the sign-off's function checks,
  holds line and branch coverage and both mutant shares at run 013's levels.
  ``signoff-rtl`` now writes its report inside the CI folder, so that the
  step cannot read an older report. ``bench-levels-bad`` saw it fail on
  97.07% of lines, on 90% of control mutants and on a missing figure.
* Eleven new floorplan cases in ``check-bad`` (a broken chain, a chain flop
  on the wrong clock, a synchronizer in a chain, a bad line and a short
  chain in the chain report, an SE pin off the tree, the scan_en port
  driving 65 pins, one port off each edge, mac_clk moved up the notch edge,
  a port in no group, a pin on M8), a hold case for the enable slack at FF
  in ``clock-reports-bad`` (the transmit gate's hub buffer moved to (3, 216)
  um, transmit hold -22.7 ps), and three cases of the view check in
  ``views-check-bad`` (a view with a hold check across clocks, a netlist
  whose ring_out_valid flop takes fab_clk, and check tables of nan, which
  sta drops). The view check's item "every slack parsed" still has no bad
  case: sta returns only numbers or infinities here.
* The clock reports and the early sign-off now run on ``NUM_CORES``
  threads.

Self-contained constraints
--------------------------

``make views`` now also writes ``func_{slow,typical,fast}.sdc`` and
``shift_{slow,typical,fast}.sdc``, in which each port budget's reference
register is written in, as the sign-off's procedure finds it with that one
corner loaded, so that a top level can read them without the sign-off
command. Each copy is written in an OpenROAD session with the corner's
libraries alone, the hand-off netlist and SPEF, and read back in sta, where
every port slack must equal the source constraints' and no warning may
appear. In shift mode OpenSTA passes no rising edge through a regional
gate whose SE is held at 1, because of the condition on the gate cell's
clock arcs, so both sessions read run-time copies of the sequential
libraries without that condition (the integration notes, Constraints).
``port-constraints-bad`` and ``port-constraints-check-bad`` saw the writer
fail on an unknown clock, on a call left in the copy and on an SRAM pin as
the reference, and the check fail on 40 port slacks that differ by up to
0.69 ps and on a warning.

The references of this run, the same in both modes and equal to those in
the sign-off's own constraints of run 017:

==========  ==========================================  ==========================================
clock       SS                                          FF
==========  ==========================================  ==========================================
core_clk    u_transmit_encapsulator.pad_last            u_connection_engine.stage_owed_free[6]
mac_clk     u_mac_rx_fifo.u_fifo.storage[5][68]         u_mac_tx_fifo.mac_tx_data[125]
fab_clk     u_fabric_port.staged_address[42]            u_payload_buffer.queue_data[1][32]
ring_clk    u_ring_node.in_data[1]                      u_ring_node.access_write_data[1]
==========  ==========================================  ==========================================

DRC draws
---------

The sign-off's DRC runs the deck on 129 of the die's 644 windows, drawn at
random. The release GDS of run 017, whose geometry is the same as this run's
(the files differ only in their date), was judged again with
``signoff run signoff/gibbon_toe.toml --only drc --seed N -j 4`` for seeds 2
to 4, each with its own output folder:

=====  ========  ==========  ========================================
seed   windows   violations  stock markers, not judged
=====  ========  ==========  ========================================
1      129       0           57,405 in 15 rules (run 017's release run)
2      129       0           58,686 in 16 rules
3      129       0           56,747 in 16 rules
4      129       0           58,374 in 15 rules
=====  ========  ==========  ========================================

The sixteenth rule is GATE.S.1, 11 markers at one place where a tap cell
abuts an OA332x1 at (22.2, 137.0) um, which seeds 2 and 3 both drew. The
draws overlap, so the four together judged fewer than 516 windows, and part
of the die has not been checked against the deck.

Documents
---------

The specification gained a targets table with the source of each bound,
the frozen outline derived in its floorplan section, the trunk table of run
017, the counting rule of placed instances (buffers left out; 71,240 with
them) and size sums that close. The design review has rows for the ACK
race, the SRAM clock buffers, the hold ECO, the levelling buffers and the
free rows. The integration notes list what the sign-off left out, which
flops are on no chain (168: the synchronizer and reset synchronizer
stages), and that the test top level of the abstract was not kept. The run
017 record gives the twenty worst hold endpoints before and after the ECO.

Record run
----------

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` ran in a clean checkout
of commit 968dead beside the locked limits, as one command in 66 minutes
while CI and DRC draws shared the machine::

    SIGNOFF STEP PASS gds
    SIGNOFF STEP PASS route-overflow
    SIGNOFF STEP PASS views
    SIGNOFF STEP PASS views-check
    SIGNOFF STEP PASS signoff-full
    SIGNOFF STEP PASS hold-margin
    SIGNOFF STEP PASS check
    SIGNOFF STEP PASS targets
    SIGNOFF STEP PASS scan-sim
    SIGNOFF STEP PASS xcheck
    SIGNOFF STEP PASS clock-reports
    signoff: 11 passed, 0 failed

The sign-off gave ``SIGNOFF PASS gibbon_toe: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record``, and ``runs/signoff.csv``
came out unchanged. The final DEF is the same file as run 017's, and of the
108 figures in the sign-off's report only the RTL simulation time differs
from run 017's release run (6.2 s against 5.4 s). The hold margin step
printed::

    PASS sign-off verdict SIGNOFF PASS
    PASS report made from build/signoff_run/results/asap7/gibbon_toe/base/6_final.def as it is (sha256 499b2b16bb38)
    PASS func hold at FF at least 15 ps (+15.98 ps)
    PASS shift hold at FF at least 15 ps (+15.98 ps)
    0 misses

Every figure of run 017's record therefore stands for version 1.3: setup
+56.2 ps at SS, hold +16.0 ps at FF, core_clk 264.3 / 26.9 ps at SS and
182.8 / 23.8 ps at FF, 86.3% of core_clk flops gated, the worst enable
slack +578.3 ps setup at SS and +121.8 ps hold at FF, IR drop 1.50% and
1.77%, 101.2 mW, 63,973 placed instances, 53.0% on the L and 2.4% SLVT.
``make ci NUM_CORES=4`` passed all 10 steps on commit 968dead in 11.7
minutes, beside the record run.


Release run
-----------

``make signoff SIGNOFF_ARGS=--release NUM_CORES=8`` then ran in a clean
checkout of commit 2779eec, the release commit of version 1.3, as one
command in 69 minutes on 8 threads, while the bad cases below shared the
machine. All 11 steps passed, its final DEF is the same file as the record
run's, and the hold margin step read +15.98 ps in both modes. Excerpt of
the sign-off command's output, notes left out::

    PASS  slack        42 of 42 items passed, 384 s
    PASS  lvs          7 of 7 items passed, 388 s
    PASS  bench        17 of 17 items passed, 533 s
    PASS  power        6 of 6 items passed, 944 s
    PASS  routing      5 of 5 items passed, 1185 s
    PASS  clocks       28 of 28 items passed, 1204 s
    PASS  ir           2 of 2 items passed, 1233 s
    PASS  gatesim      22 of 22 items passed, 1338 s
    PASS  drc          3 of 3 items passed, 1792 s
    PASS  mutants      2 of 2 items passed, 1834 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gibbon_toe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The other checks (lock, placement, size, structure, grid, design, coverage,
crossings, equiv, parasitics, electrical, corners, rtl, macros, constrained,
exceptions, sdc) passed too.

Bad cases
---------

On the build of the record run, ``make -k check-bad targets-bad
route-overflow-bad xcheck-bad equiv-bad views-check-bad scan-sim-bad
clock-reports-bad clock-report-bad hold-margin-bad port-constraints-bad
port-constraints-check-bad NUM_CORES=8`` passed: every check failed on its
bad inputs for its own reason, with 52 MISS lines in all, for example::

    MISS func hold at FF at least 15 ps (+12.00 ps)
    MISS shift hold at FF at least 15 ps (no hold_slack_shift_FF_ns in the report)
    MISS sign-off verdict SIGNOFF PASS (SIGNOFF OPEN)
    MISS report made from build/signoff_run/results/asap7/gibbon_toe/base/6_final.def as it is (sha256 differs)

Not met or not run
------------------

- Nothing of the targets is missed, and ``signoff/pending`` is empty.
- Hold at FF is +16.0 ps, 1 ps over the flow's margin. Flat timing at a top
  lost 4 to 6 ps of hold in the sign-off command's notes on closing; that is
  not a run of this block.
- DRC was judged on four overlapping draws of 129 windows, not on the whole
  die, and the SRAMs are black boxes in DRC and LVS. ASAP7 has no LVS deck,
  so LVS traced metal and vias to the cells' pins and extracted no device.
- That a queued ACK or NAK waits for an open's state write is checked only
  by an RTL assertion; the reopen case passes without it.
- The view check's "every slack parsed" item has never been seen to fail.
- Flat timing at the top level was not run, and figures through the SRAMs
  rest on their typical-only views and are estimates.
- The sign-off's extraction reads the trunk's wide wires at the resistance
  of minimum-width wires (run 016).
