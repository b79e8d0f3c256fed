003 Clock tree
==============

This run replaced the stock clock tree with the planned structure of the specification's clock plan
and took the layout to the routed and finished database. The synthesis, floorplan and placement are
those of the first layout run, rebuilt in ``build/cts`` by ``make place BUILD=build/cts`` from the RTL,
synthesis script and constraints of commit 6d52e90 (the stage sums say so), and placed to the same
66,277 cells. The tree stage, routing and finishing then ran with ``make cts`` and ``make final``
on 8 threads, with ``-o`` on the placed database so that later edits of the RTL by others did not
start a new synthesis. On the loaded machine the tree stage took 7 to 10 minutes, most of it in hold
repair, and routing with finishing 2.5 minutes.

What was built
--------------

``flow/clock_tree.tcl`` runs before the tree builder. It finds the four ICGs and their loads by query,
takes the ten core_clk SRAM clock pins and the four fab_clk ones off their nets, and places the
trunk: an entry buffer at the core_clk pin (90.1, 4.2) and five hub buffers at (90.1, 90.6), one for
each gate branch and one for the free-running tree. Each gate stands at the mean place of its region's
flops, with its enable flop and the inverter to ENA 1.5 to 4.5 um to its left. The trunk nets carry a
rule of double width and double spacing, and ``flow/clock_route.tcl`` routes clock nets that reach no
register pin on M6 and M7. The tree builder then makes one tree on each gate output, on the
free-running root and on mac_clk, fab_clk and ring_clk, and nothing on the trunk.

``flow/post_cts.tcl`` hangs each SRAM clock pin on the nearest leaf net of its own region's tree and
levels the five core_clk trees. It measures each region's mean arrival and adds one buffer after the
gate of every region more than 15 ps ahead of the latest, round by round. Three rounds of buffers
were needed:

::

    Clock levelling round 1: receive 179.0 connection 217.2 transmit 265.2 command 262.2 free 189.8
    Clock levelling round 4: receive 253.5 connection 257.3 transmit 265.2 command 262.2 free 256.9

The first tree was built of RVT buffers, as planned. Its transmit leaves came at 422 ps at SS on the
placed estimate, with six stages of 45 to 63 ps below the gate, and the levelling then chased the
latest region up to 428 ps. The trunk, the gates and the trees are now SLVT, and the levelling aims
at the latest region as it was before the first buffer. After the run, ``flow/post_cts.tcl`` was
changed to find a flop's timing pin by name, because OpenROAD lacks the command it had used. The tree
stage was run again with it in a copy of the build folder and wrote a database with the same sum
(6dfd4014) and the same log, but for run times. The 581 clock buffers and the four gates
are the only SLVT cells that the tree adds, of 79,102 standard cells without fill.

Results
-------

The clock figures are from ``make clock-reports`` (``scripts/clock_latency.tcl``,
``scripts/gated_share.tcl`` and ``scripts/enable_slack.tcl`` in openroad), on the routed DEF with the
flow's extracted SPEF (``6_final.spef``), one corner a session. The same scripts were run on the
stock tree of the first layout run (``build/flow_clean``). Insertion is the latest arrival at a
flop or SRAM clock pin and skew is the spread of those arrivals, both late arrivals with the 5%
derate. The slacks, overflow and markers are the flow's own, worst over both corners.

==========================================  ================  ================
Figure                                      stock tree        planned tree
==========================================  ================  ================
core_clk insertion, SS / FF                 358.6 / 202.5 ps  329.2 / 227.5 ps
core_clk skew, SS / FF                      30.4 / 31.6 ps    74.3 / 63.0 ps
pin to gate clock pin, SS                   91 to 196 ps      76 to 88 ps
gate to leaf, SS (worst, transmit)          268 ps            244 ps
mac_clk insertion and skew, SS              212.9 / 11.6 ps   163.6 / 12.7 ps
fab_clk insertion and skew, SS              167.7 / 10.2 ps   137.7 / 26.0 ps
ring_clk insertion and skew, SS             113.3 / 3.3 ps    78.3 / 1.8 ps
core_clk flops behind a gate                85.9%             85.9%
enable setup slack, SS (worst)              496.6 ps          553.3 ps
enable hold slack, FF (worst)               124.0 ps          133.4 ps
hold buffers, tree stage and global route   2,553 + 1,533     3,444 + 1,315
setup after tree repair (flow)              +17.2 ps          +35.6 ps
setup, routed (flow)                        +78.4 ps          +96.2 ps
hold, routed (flow)                         +4.6 ps           +3.5 ps
TNS, routed                                 0                 0
global route overflow                       119 tracks, 118   152 tracks, 151
                                            edges             edges
router markers                              0                 0
standard-cell area                          11,034 um2        11,021 um2
==========================================  ================  ================

From the reports, at SS:

::

    region         pins   earliest     latest   gate pin gate to leaf
    command        2201      263.6      269.3       82.9        186.4
    connection     2041      254.9      267.5       76.0        191.5
    free           1693      256.5      296.6          -            -
    receive         192      258.1      290.3       87.5        202.8
    transmit       5867      261.0      329.2       85.4        243.8

    core_clk  slow    11984     10      329.2      254.9     74.3  met
    Gated share: 10293 of 11984 core_clk flops, 85.9% (at least 85%) met
    connection  setup    553.3      260.4       63.2  u_clock_control.enable_connection$_SDFF_PP1_

The gated share is set by the RTL and is the same for both trees. The 1,691 free-running flops are
register_file (854), state_store (436), the open and closing flags in connection_engine (265),
payload_buffer's read-side pointers (48), the crossing synchronizers of fabric_port, read_buffer and
the MAC FIFOs (54), reset_control (26) and the eight enable and awake flops. Each is free-running on
purpose: the ring, the state SRAMs and the reset must work while the regions sleep.

The trunk meets its 100 ps budget at every gate (76 to 88 ps). The transmit tree misses the 230 ps
gate-to-leaf budget by 14 ps, but insertion stays 21 ps inside the limit of 350 ps, 9 ps above the
aim of 320.

Late branch and skew
--------------------

The latest core_clk pins are all on the transmit tree, at read_buffer's read side along the left edge:

::

    304.9 u_read_buffer.read_pointer[2]$_DFFE_PP_/CLK
    317.8 u_read_buffer.u_ram.u_macro_high/rclk
    329.2 u_read_buffer.u_ram.u_macro_low/rclk

That side is on the transmit gate, 130 um from it, and its register file's clock pin was hung on a
leaf whose driver stands 58 um away. The next latest pin off that branch is bank 3's clock at
300.0 ps, so without the branch core_clk would have about 45 ps of skew. Hanging each SRAM pin on the
leaf with the nearest sink, or giving the two register files a leaf buffer of their own, should bring
those pins near the branch's flops (305 ps) and the skew near 50 ps. This is an estimate, and it was
not tried in this run.

Not run or not met
------------------

- The transmit gate-to-leaf budget (230 ps) is missed by 14 ps, see above.
- The double width and double spacing of the trunk are not in the routed layout. The six trunk nets
  carry the rule in the database and run 85% or more of their length on M6 and M7, but the router
  wrote every segment of them as TAPER, at the default width:

  ::

      [INFO DRT-9922] 367 um of the wire of nets with a non-default rule are written as TAPER.

  Why the router tapers the whole net, and whether a rule on M6 and M7 alone would be kept, was not
  looked into.
- Global route still leaves 152 tracks over the adjusted capacity on 151 gcell edges, all with free
  tracks, against the target of no overflow. 129 of the 130 reported spots are the mouths of the
  bank channels at x = 150 to 160 um and x = 220 um, as in the first layout run, and only one clock
  net is among their nets. The 33 more tracks than with the stock tree came with 673 more hold
  buffers (4,759 in all), but that link was not checked. The channels belong to the floorplan and
  were not changed here.
- The hold repair added 16% more buffers than with the stock tree. The SRAM pins on leaves and the
  scan paths between regions were not examined one by one.
- ``signoff`` was not run on this layout, so extracted timing in both modes, clock slew, port skew,
  DRC, LVS and IR drop are unjudged here. The shift mode was not timed.
- The reports time func mode only. In shift mode scan_en opens every gate, and the enables are not
  checked there.
- The gated share counts flops by the clock that the timer gives them. A flop that loses its clock
  drops out of both counts, so the script also fails on any flop without a clock.

Reports on bad inputs
---------------------

``make clock-reports-bad`` runs each report on a copy of the routed DEF that breaks its own target
(``tests/cases/*.sed``) and requires exit code 1 and the miss line:

- Every leaf buffer of the transmit tree made a BUFx2 (134 cells): transmit leaves at up to 535.5 ps.

  ::

      core_clk  slow    11984     10      535.5      254.9    280.6  MISS

- The transmit gate's output taken off its tree: the 5,861 transmit flops lose their clock.

  ::

      MISS 5861 flops have no clock
      Gated share: 4432 of 6123 core_clk flops, 72.4% (at least 85%) MISS

- The transmit enable flop moved to (5, 5) um, about 260 um from its gate, with the wires
  estimated from the placement, because the SPEF keeps the old wire. The other three gates keep
  their slack within 6 ps of the extracted figures.

  ::

      transmit    setup   -100.2      400.5       73.3  u_clock_control.enable_transmit$_SDFF_PP1_  MISS

The check of flops without a clock was added after a first pass of these three cases, and
``make clock-share clock-reports-bad`` was run again with it. On the routed DEF itself it found no
flop without a clock.
