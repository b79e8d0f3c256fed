019 Fanout limit, bad cases for the check items, settled port behaviours, release 1.4
======================================================================================

After release 1.3, a read of the repository against the requirements found
that the sign-off judged no fanout, because neither Liberty nor the SDC set a
limit, that about fifty items of the project's own checks had never been seen
to fail, that the interface notes still left five port behaviours open, that
the hand-off left out the register file view that the block was laid out
with, and that the DRC draws had reached less of the die than the documents
said. This run closes those points and is the record run of version 1.4. The
RTL, the flow and the layout are those of run 017.

Fanout
------

ASAP7's Liberty has no fanout limit and the constraints set none, so the
sign-off's electrical check printed that nothing limits fanout. We hold
every net to 64 loads, the bound to which the scan enable tree is built.

Given to synthesis and the layout as a line in both modes' constraints, the
limit changed the netlist: synthesis made 61,507 cells against 61,087 and
estimated core_clk 33 ps short where it had met it with 2 ps to spare. The
scratch layout of that netlist on commit c5b055f left global routing over
capacity (16 edges in the first route's report, the last route 11 edges over
by 12 tracks), which the overflow check fails. That netlist would have needed
the closure of runs 013 to 017 again, while the routed layout of run 018
already met the limit with 62 loads at worst (``rebuffer5352/Y``). The limit
therefore stands in ``constraints/fanout.sdc``, which the sign-off reads in
both modes and synthesis and the layout do not, and the sign-off
configuration sets ``max_fanout = 64`` so that the command checks that the
constraints carry it. On the build of run 018 ``signoff run --only
electrical,sdc`` passed (19 of 19 and 25 of 25 items), with::

    fanout/func/SS   0 pins over; worst rebuffer5352/Y 62 (at most 64)

A netlist ECO that adds loads to that net must split it.

Own checks
----------

Every item of the floorplan check, the placement gates, the abstract check,
the timing view and view delay checks, the read-back of the self-contained
constraints, the CI levels and the clock latency report was given a bad case
that misses it for its own reason, except three that only the timer's own
answers reach: the view check's "times in ps" (the session takes its units
from the kit's first library, so a view in ns still reads 1ps), its "every
slack parsed" (sta returns only numbers or infinities) and the timing view
check's "SPEF annotation report parsed". The clock latency report's
insertion item was not among them after all (After the release). The new
cases:

* ``check-bad``: a missing chain report, a die with the notch at the lower
  right and one edge moved out, an extra corner, no rows, rows moved in, an
  unknown master with an unplaced cell and a cell in the notch, supply and
  signal wires in the notch and one on M8, a cell in a macro's halo, turned
  SRAMs and register files, missing macros of each kind, moved banks, moved
  state SRAMs and register files, and settings with M8 and a macro script
  without halos.
* ``place-gates-bad``: a macro removed, a macro left unfixed, two banks that
  overlap.
* ``views-check-bad``: an abstract with another class and size, pins in the
  notch and on the wrong edge, an open layer, a blocked notch pin and a pin
  on M8; a timing view without its cell, without a port, with mac_clk not
  marked as a clock and ring_clk's hold checks on the falling edge, and
  with a hold check across clocks; a SPEF cut off; a view without
  ``test_mode``, with ``mac_rx_ready`` renamed, and without clock-to-output
  arcs.
* ``port-constraints-check-bad``: a copy without its generated line and with
  the sign-off's source line back, one with a command that sta does not
  know, and a slack table with a port that the netlist lacks.
* ``bench-levels-bad``: branch coverage one hundredth short, 26 of 30
  mutants.
* ``clock-reports-bad``: skew alone over its bound (ten of mac_clk's leaves
  behind hold buffers, 167.7 ps of skew at 290.2 ps of insertion), and a
  clock with no registers.

The floorplan check gained one item, ``no standard cell within 2 um of a
macro``, with the halo read from the macro placement script that the flow
settings name, and it fails when no halo can be read. The placed designs of
run 018 and of CI have no cell in a halo. ``make views`` now also hands over
the register file's LEF that the block was laid out with, as
``fakeregfile_128x64.lef``. In the release of version 1.3 that file was
written beside the hand-off folder and not into it.

Bench
-----

The five port behaviours that the interface notes left open were settled
there from what the RTL does, and each is checked:

* RX_ACCEPTED counts accepted CMD_READ, CMD_WRITE and DATA_WRITE frames,
  never ACK or NAK, and TX_FRAMES counts every frame built without
  mac_tx_error, ACK, NAK and replays included.
* An owed acknowledge falls due up to one tick before ACK_DELAY ticks after
  its commit, and the eight owed entries are scanned one a cycle, so with
  mac_tx idle the ACK's first word leaves no later than ACK_DELAY ticks plus
  48 core cycles after the frame's last word. The longest seen was 33.0
  cycles over the ticks in Verilator and 34.3 in the team's simulator. The
  bench allowed ACK_DELAY plus 1280 cycles before.
* A written 0 reads back as 1 in ADVERTISED_WINDOW and as 0 in
  TICK_DIVIDER, RETRY_LIMIT and ACK_EVERY, which act as 1. A read of
  CONN_COMMAND returns 0 and starts nothing.
* A NAK's value is its acknowledge field, and the sequence field of a host
  ACK or NAK is ignored.
* A frame that commits as a close takes effect leaves one owed entry that
  the close does not drop, so a closed connection sends at most 12 ACK or NAK
  frames (8 queued, 3 built ahead, 1 owed), not 11. A sweep of 24 offsets
  around a close draws that ACK at two of them in both simulators.

The protocol models' counterexample of a host that gives up at its retry
limit while the engine has nothing outstanding is now a case of ``ring``:
the connection stays open, an open for the next host is refused until
software closes it, and then succeeds. ``workload`` gained a phase after its
two measured windows in which both directions run at line rate together
with ring opens, which the cover of design review R10 asked for (115.4% of
line rate received and 99.7% of words sent in it). The protocol case files
now say what the bench runs, and the protocol models' document says that
the models came after the RTL and changed no RTL.

Each new check failed on a bad copy of the RTL or the bench (the bench notes,
Checks seen to fail). All 11 runs passed in both simulators, and
``bench-random`` with seeds 1 to 3 passed all 66 runs on commit 49fd9b2. A
probe on 49fd9b2 found that no run made an open displace a commit write, so
the second write register of the state store was never used. The open among
commit writes, added before the release (Record run), now uses it.

DRC draws
---------

The sign-off's DRC judges 129 of the die's 644 windows of 9.905 by 9.650 um
on each draw. Run 018 said only that its four draws together judged fewer
than 516. ``scripts/drc_windows.py`` places each window file of a draw on
the die's grid, from the shapes clipped to it, and counts the windows that
hold standard cells, fill and taps included, in the GDS that was judged.
Eight more draws (seeds 5 to 12, ``signoff run signoff/gibbon_toe.toml --only
drc --seed N -j 4`` on the GDS of run 018's release run, each with its own
output folder) all passed with no violation:

=====  ===========  ==========  ================  ==========
seed   new windows  violations  stock markers     run
=====  ===========  ==========  ================  ==========
1      129          0           57,405            018 release
2      69           0           58,686            018 draw
3      41           0           56,747            018 draw
4      31           0           58,374            018 draw
5      18           0           56,563            019 draw
6      20           0           58,334            019 draw
7      7            0           56,400            019 draw
8      6            0           57,842            019 draw
9      12           0           58,045            019 draw
10     7            0           56,780            019 draw
11     7            0           57,983            019 draw
12     4            0           57,937            019 draw
=====  ===========  ==========  ================  ==========

Together the twelve draws judged 351 of the 644 windows. Of the 413 windows
that hold standard cells, 318 were judged and 95 never drawn. The draw
returns to a subset: the last six draws added 43 windows. The windows that
no draw reached lie along the top edge, in the columns beside the register
files and the state SRAMs, and around the retransmit banks (``o`` below),
where cells stand next to macro pins. The notch and most of the SRAMs'
interiors hold no cell (``.``). ``$PYTHON_EXE scripts/drc_windows.py GDS 28
23 FOLDER...`` printed the map from the twelve draws' folders::

    #oooo##oooo####o#...........
    #oooooo#o##oooo##...........
    #o###o###o#######...........
    #o###.##########o...........
    #o##############o...........
    #o###.##..#######...........
    #o##o.##..#######...........
    #o###############...........
    #####.###.#######...........
    ########.########o##########
    #o###.###.################oo
    #o###o###################ooo
    #o#######################ooo
    #o#########o#############oo#
    #o########..####.....####...
    #o########.#.o##..#...##o..#
    #oo#######...o#o#..##.#oo...
    ##########.#.###...#.##oo...
    ##########...o#o.#....###...
    oo########..#ooo...#..#oo.#.
    #o#######o..#ooo..#...#oo...
    ooooo####o..#o##......#oo..#
    oo###ooo#o...o#o#.....#oo..#

The top row is the die's top edge and ``#`` a judged window. GATE.S.1, a
stock rule that the sign-off does not judge, gave 11 markers at each of
four places in the draws that reached them: (22.2, 137.0) um, seen in run
018, and (43.9, 197.5), (155.0, 89.5) and (155.9, 89.5) um, new in seeds 5
to 12.

Record run
----------

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` ran in a clean checkout
of commit fd191e8 beside the locked limits, as one command in 50 minutes
while CI, two DRC draws and the bench work shared the machine. All 11 steps
passed::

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
frozen, antenna, rebuilt, levels, faults, record``, with the lock compared.
The final DEF is the same file as runs 017 and 018 (sha256 499b2b16bb38),
so every figure of the layout stands: setup +56.2 ps at SS, hold +16.0 ps
at FF in both modes, core_clk 264.3 / 26.9 ps at SS and 182.8 / 23.8 ps at
FF, 86.3% of core_clk flops gated, the worst enable slack +578.3 ps setup
at SS and +121.8 ps hold at FF, 63,973 placed instances, 53.0% on the L and
2.4% SLVT. The figures that moved came from the bench:

===========================  =================  =================
figure                       run 018 (968dead)  run 019 (fd191e8)
===========================  =================  =================
line coverage                97.51%             97.82%
branch coverage              96.54%             96.91%
mutants, all / control       27 of 30 / 19/20   27 of 30 / 19/20
workload simulated           43.1 us            51.9 us
power at TT, workload        101.2 mW           105.3 mW
static drop, VDD / VSS       1.50% / 1.77%      1.55% / 1.83%
worst fanout                 not judged         62 of 64
===========================  =================  =================

The power and the drop rose with the workload's new phase, in which both
directions run at line rate together: the macros' share went from 82.0 to
83.8 mW and the flops' from 10.9 to 12.0 mW. Both stay estimates, because
the SRAMs' power is the configuration's per-macro figure added to what
their Liberty views give. ``runs/signoff.csv`` took the new power, 105.344
mW in place of 101.249, and no other figure changed. The hold margin step
printed::

    PASS sign-off verdict SIGNOFF PASS
    PASS report made from build/signoff_run/results/asap7/gibbon_toe/base/6_final.def as it is (sha256 499b2b16bb38)
    PASS func hold at FF at least 15 ps (+15.98 ps)
    PASS shift hold at FF at least 15 ps (+15.98 ps)
    0 misses

``make ci NUM_CORES=4`` passed all 10 steps on commit fd191e8 in 11
minutes (the steps took 649 s), in a clean checkout beside the record run.
Its early sign-off printed the lock as not applicable, because that
checkout did not stand beside the locked limits.

Two bench cases were added after the record run and before the release, on
the bench alone: an open that displaces a commit write in the state store
(``ring``), which runs the second write register that no run had used, and
a close by software during the connection's own NAK replay (``sequence``),
which reaches the purge during a replay on purpose. Each failed on bad
copies of the RTL in both simulators (the bench notes, Checks seen to
fail), and the RTL-level sign-off on commit 6b6c57a read 98.1% of lines
(2562 of 2612) and 97.1% of branches (1291 of 1329), with the same four
surviving mutants.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release NUM_CORES=8`` then ran in a clean
checkout of commit 8f70e15, the release commit of version 1.4 (tag
``v1.4``), beside the locked limits, as one command in 50 minutes on 8
threads while the bad cases below shared the machine. All 11 steps passed,
its final DEF is the same file as the record run's (sha256 499b2b16bb38),
the hold margin step read +15.98 ps in both modes, and the hand-off folder
holds 23 files, the register file's view among them. Excerpt of the
sign-off command's output, notes left out::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 261 s
    PASS  slack        42 of 42 items passed, 278 s
    PASS  bench        17 of 17 items passed, 395 s
    PASS  power        6 of 6 items passed, 872 s
    PASS  clocks       28 of 28 items passed, 882 s
    PASS  sdc          25 of 25 items passed, 882 s
    PASS  gatesim      22 of 22 items passed, 985 s
    PASS  routing      5 of 5 items passed, 988 s
    PASS  ir           2 of 2 items passed, 1036 s
    PASS  drc          3 of 3 items passed, 1360 s
    PASS  mutants      2 of 2 items passed, 1414 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gibbon_toe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The other checks (placement, size, structure, grid, design, coverage,
crossings, equiv, parasitics, electrical, corners, rtl, macros,
constrained, exceptions) passed too. With the two bench cases added after
the record run, coverage read 98.09% of lines and 97.14% of branches, the
mutants 27 of 30 and 19 of 20 with the same four survivors, and power
(105.3 mW), the drop (1.55% VDD, 1.83% VSS) and the throughput figures
(115.3 and 99.8) did not move.

Bad cases
---------

On the build of the record run, ``make -k check-bad targets-bad
route-overflow-bad xcheck-bad equiv-bad views-check-bad scan-sim-bad
clock-reports-bad clock-report-bad hold-margin-bad port-constraints-bad
port-constraints-check-bad BUILD=build/signoff_run NUM_CORES=8`` passed:
every check failed on its bad inputs for its own reason, with 113 MISS
lines in all, for example::

    MISS no standard cell within 2 um of a macro (1 found: PHY_EDGE_ROW_336_1_Right_3336 by u_read_buffer.u_ram.u_macro_low)
    MISS macro halo read from MACRO_PLACEMENT_TCL (/work/r19/build/signoff_run/floorplan_bad/macros.tcl: 0 set_macro_halo calls)
    MISS banks face each other in pairs (S S S FS)
    MISS rows under the state SRAMs kept free at global placement (0 soft blockages)

``make ci NUM_CORES=4`` passed all 10 steps again on commit cf38d7e, which
holds the release run's record, in a clean checkout beside the locked
limits (the steps took 699 s, the sign-off's bench, coverage and mutants
280 s of them).

After the release
-----------------

Three changes landed after the release commit, on the bench and the
project's checks alone. The RTL, constraints, flow and layout did not change.

* ``ring`` gained a second open among commit writes, with one read and one
  ACK connection, so that a frame's state read finds its connection's commit
  still in the second write register. A probe found 16 such reads, in two of
  the 12 rounds, and the RTL-level sign-off on commit 6aefb7b reached the
  bypass (98.16% of lines, 97.22% of branches, mutants unchanged). A copy of
  the RTL whose state read ignores the second register failed the case in
  both simulators. The ring read-back of a connection whose word waits there
  is still not reached.
* The same stream with the frames in back-to-back pairs failed on the frozen
  RTL: the assertion ``decision_in_time`` in connection_engine fires on the
  second of two 32-byte ACKs, decided one cycle past its bound, in both
  simulators, while every bench check passes. Two 32-byte frames back to
  back come faster than a MAC delivers frames of 64 bytes or more and faster
  than the one header every 4 cycles that the specification gives the
  engine. The case stays in as a listed miss, the run ``ring_pairs``, which
  is not among the sign-off's runs, and the interface notes say that the
  decision bound is not shown for such frames. The RTL was not changed.
* Bad cases were added for the items of the gated share, enable slack,
  clock latency, hand-off clock report, target, sign-off figure and overflow
  checks, 40 in all. One was wrong in this record before: the clock latency
  report's insertion item had never failed, because the slow transmit leaves
  of the existing case reached 349.9 ps against 350 ps and missed on skew
  alone. A clock entry slowed to 513.7 ps now misses it. The target check
  was found to give the utilization of a DEF with an unknown master or an
  unplaced instance, which it counts as no area, and now misses both first.

Nine items have no bad case, because no altered input reaches them: the view
check's "times in ps" (the session takes its units from the kit's first
library) and "every slack parsed" (sta returns numbers or infinities), the
timing view check's "SPEF annotation report parsed" (the timer's own
report), five items of the hand-off clock report (an arm without timed
pins, an untimed leaf pin, a region without its gate, an untimed gate clock
pin and a clock with no cell behind its pin, each of which the report's way
of finding pins rules out), and the target check's missing LEF, which only a
wrong option reaches.

The new bad cases passed on a copy of this run's build. A second pass of
the target, hold margin, overflow and clock cases on the build itself was
cut off with its machine before it ended, so no result is given for it.
``make ci NUM_CORES=4`` passed all 10 steps on commit a5be379, which holds
the target check's fix, in a clean checkout (the steps took 630 s; 98.16%
of lines, 97.22% of branches, mutants 27 of 30 and 19 of 20).

Not met or not run
------------------

- Nothing of the targets is missed, and ``signoff/pending`` is empty.
- The fanout limit is not read by synthesis or the layout. The routed
  layout meets it with 62 loads at worst, 2 under the limit, so a netlist
  ECO that adds loads to that net must split it.
- DRC judged twelve draws of 129 windows. 95 of the 413 windows that hold
  standard cells were never drawn, and the SRAMs are black boxes in DRC and
  LVS. ASAP7 has no LVS deck, so LVS traced metal and vias to the cells'
  pins and extracted no device.
- Nine items of the project's checks have never been seen to fail, because
  no altered input reaches them (After the release lists them).
- The bench leaves out the bypass of the state store's second write
  register into a frame's state read and into the ring read-back, an ACK or
  NAK queued while a displaced write of its connection waits (only the RTL
  assertion ``control_after_write`` holds it), the purge's cancel of the
  replay walk on its own (a copy of the RTL without it passes), and the ACK
  delay under load. The bench notes list each.
- The two bench cases added after the record run were judged by the
  RTL-level sign-off on commit 6b6c57a and by the release run, not by a
  record run. No figure of ``runs/signoff.csv`` rests on them.
- Hold at FF is +16.0 ps, 1 ps over the flow's margin, and flat timing at
  a top was not run. Figures through the SRAMs, the power and the static
  drop rest on the SRAMs' typical-only views and per-macro power, and are
  estimates.
- The sign-off's extraction reads the trunk's wide wires at the resistance
  of minimum-width wires, about three times the router's reading (run 016).
