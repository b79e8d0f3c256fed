gibbon_toe integration notes
============================

gibbon_toe is one flat hard block, the transport engine of one 100GbE port,
placed in an L around the MAC/PCS neighbour. It has one supply pair (VDD,
VSS), four asynchronous clock pins and one reset pin for each clock. Every
data port is registered at the pin in its own clock domain. Signals use M1
to M7, and M8 and M9 carry power only.

Run 022 (commit a80043d) mended four defects seen at the ports of run 021's
RTL and laid the block out again from an empty folder in a clean checkout.
Its ``make signoff`` gave SIGNOFF PASS, and every target of the
specification is met, the send share with both directions among them
(99.6% of the cycles with 1 KB read data pending, 99.4% in the other
simulator). One of the project's checks misses: the slow and typical timing
views read the hold of input ``axi_wready`` 15.4 ps and 10.3 ps more
pessimistic than flat timing, against a tolerance of 10 ps (see Views
against flat timing). The hand-off views of run 022 replace those of run 021
and of release 1.4, whose RTL holds the mended defects. Its headline
figures are setup +35.0 ps at SS, hold +15.99 ps at FF, core_clk insertion
294.8 ps and skew 27.9 ps at SS (latest arrival and spread), 77,708 placed
instances (86,138 with buffers), 57.0% utilization on the L, 108.0 mW at TT
in the workload and a static drop of 1.55% on VDD and 1.84% on VSS, the last
two estimates. The README's table gives the rest. The figures below come from
the release run of version 1.2, run 017 (commit 4248ebe), unless their table
names another run, and they describe the layout of releases 1.2 to 1.4. Where
a figure of run 022 differs, the views and reports of run 022 take precedence.

Outline
-------

The die is a rectilinear polygon of six corners, with the notch at the upper
right. The corners below are the routed DEF's DIEAREA, in um from the
block's origin at the lower left.

==================  ===============================================
item (run 017)      value
==================  ===============================================
bounding box        277.344 x 221.940
corners             (0, 0), (0, 221.940), (166.320, 221.940),
                    (166.320, 133.380), (277.344, 133.380),
                    (277.344, 0)
inner corner        (166.320, 133.380)
notch               x 166.320 to 277.344, y 133.380 to 221.940
                    (111.024 x 88.560)
area of the L       51,721 um2
core margin         2.16 on each edge of the L
==================  ===============================================

The MAC/PCS neighbour is placed in the notch, so the MAC streams are on the
two notch edges. The AXI4 master is on the left edge, and the ring, the test
ports and the core clock and reset are on the bottom edge. The top edge, the
right edge and the bottom edge right of core_clk carry no pins.

Abstract
--------

LEF describes a block by a rectangle, and the ASAP7 technology LEF has no
overlap layer, so the abstract ``gibbon_toe.lef`` is a CLASS BLOCK whose
SIZE is the bounding box, 277.344 x 221.940 um. Its obstructions cover the L
only (489 rectangles on 20 layers in run 017), and the notch from the inner corner
(166.320, 133.380) to the upper right corner is free on every layer. At each
of the 298 MAC pins the M4 or M5 obstruction is cut back from the pin to the
notch, 72 nm wider than the pin on each side, so that a router reaches the
pin from the notch: 150 pins on M4 on the notch's left edge and 148 on M5 on
its bottom edge. The real outline is the six-corner DIEAREA of the final DEF
and the layout in the GDS, and the top must take the L from there.

The top places gibbon_toe first and the MAC/PCS inside the notch, so the two
bounding boxes overlap. The top's placement check reports that overlap, so
both blocks are placed fixed and the overlap is allowed for this pair.

No routing of the MAC nets at a top level is on record. Earlier versions of
these notes said that a test top level with the abstract alone routed all
298 MAC nets from the notch side without a violation, and that its global
route overflowed in the gcell row of the notch's bottom-edge pins until the
block was moved by 0.24 um to put the notch edge on a gcell boundary. That
top level's script, log and figures were not kept. No run record holds
them, and the commit that added the sentence (16ca4d3) names neither the
run nor the abstract it used, so we do not rely on it. What every build
checks is pin access: ``make views-check`` places the abstract in a small
top level and finds an access point from the router at every signal pin
(see Hand-off views). The top must route the 298 MAC nets itself. Until its
own global route says otherwise, we suggest it puts the notch edge on a
gcell boundary.

Pins
----

Every signal pin is a 0.024 x 0.2 um rectangle on the nearest track of its
layer, reaching 0.2 um into the die. The pins on the two notch edges stand
0.1 um back from the notch, because the router treats the notch as an
obstruction and a pin on its edge is reported as a short. The table counts
the pins of the routed DEF of run 017. A span runs between the centres of
the first and last pin, and the pitch is the mean spacing. Each pin is
moved to the nearest 48 nm track, so neighbours are up to 0.05 um closer or
farther apart than the mean.

========================  =====  ====  =========================  ==================  =====
edge (run 017)            layer  pins  ports                      span (um)           pitch
========================  =====  ====  =========================  ==================  =====
left (x 0)                M4     428   ``axi_*``, fab_clk,        y 4.236 to 217.692  0.50
                                       rst_fab_n
notch left (x 166.320)    M4     150   mac_clk, rst_mac_n,        y 137.628 to        0.54
                                       ``mac_rx_*``               217.692
notch bottom (y 133.380)  M5     148   ``mac_tx_*``               x 170.652 to        0.70
                                                                  272.988
bottom (y 0)              M5     56    ``scan_in``, test_mode,    x 14.556 to 90.828  1.39
                                       scan_en, rst_ring_n,
                                       ring_clk, ``ring_*``,
                                       ``scan_out``, rst_core_n,
                                       core_clk
========================  =====  ====  =========================  ==================  =====

That is 782 signal pins, and the DEF adds the two supply pins. The order
along each edge is that of the pin script. On the left edge the AXI read
channels are lower (beside read_buffer) and the write channels higher
(beside payload_buffer). On the notch's left edge mac_clk and rst_mac_n come
first, next to the inner corner. The bottom edge runs from left to right in
the order of the table.

================  ===========  =====  ==========================
pin (run 017)     edge         layer  centre (um)
================  ===========  =====  ==========================
core_clk          bottom       M5     (90.828, 0.1)
rst_core_n        bottom       M5     (89.436, 0.1)
ring_clk          bottom       M5     (29.820, 0.1)
rst_ring_n        bottom       M5     (28.428, 0.1)
scan_en           bottom       M5     (27.036, 0.1)
test_mode         bottom       M5     (25.644, 0.1)
fab_clk           left         M4     (0.1, 106.716)
rst_fab_n         left         M4     (0.1, 106.236)
mac_clk           notch, left  M4     (166.120, 137.628)
rst_mac_n         notch, left  M4     (166.120, 138.204)
================  ===========  =====  ==========================

Power
-----

The block's supply pins are the M9 straps of its M8 and M9 mesh. The top
feeds the block at these straps, either from above or by M9 straps of its own
on the same pitch and offsets. The flow's grid script builds the whole
grid:

======  =====================================  =========  ==========
layer   use                                    width      pitch (um)
======  =====================================  =========  ==========
M1, M2  rails along the cell rows              0.018      rows
M5      straps                                 0.12       5.4
M6      straps                                 0.288      5.4
M7      straps under the M9 straps, joining    0.544      21.6
        M8 above to M6 below
M8      mesh                                   1.6        10.8
M9      mesh, the supply pins                  1.6        21.6
======  =====================================  =========  ==========

VDD and VSS are 1.6 um apart on M8 and on M9. Between the M7 straps, M7
carries signals. Over each SRAM macro, M5 straps every 2.7 um join the
macro's M4 supply bars to the M6 straps.

======  =======  ======================  ===================================
net     straps   x of the left edges     y extent (um, run 017)
======  =======  ======================  ===================================
VDD     13       8.56 + 21.6 k           2.151 to 219.789 (k 0 to 7),
                                         2.151 to 132.380 (k 8 to 12)
VSS     13       5.36 + 21.6 k           the same split
======  =======  ======================  ===================================

The five pairs over the lower arm, right of the notch, end at y = 132.380,
1 um below the notch.

The static drop limit is 3% per rail from the chip's supply to every cell of
the block (the specification, section Floorplan). The block's drop from its
M9 straps and the top's drop to those straps add, so the top must stay
within 3% less the block's figure. The sign-off measured the block's
part at 0.7 V, with the workload's power at TT (105.3 mW), and with each M9
strap of the rail held at the supply over its whole length. The power and
the drops below are estimates, because most of the power is in the SRAMs,
whose share is the configuration's per-macro figure added to what their
Liberty views give (see the end of this section).

======  ====================  ==============================  ===============
rail    block's worst drop    place                           top's share
        (run 019)                                             of the 3%
======  ====================  ==============================  ===============
VDD     10.8 mV, 1.55%        payload_buffer's upper macro,   10.2 mV, 1.45%
                              (16.3, 157.3)
VSS     12.8 mV, 1.83%        the same macro, (16.3, 157.0)   8.2 mV, 1.17%
======  ====================  ==============================  ===============

The share holds only where the top feeds all 13 straps of each rail along
their length. A top that feeds fewer straps, or only their ends, must count
the drop along the straps in its share.

Of the 105.3 mW, 83.8 mW is in the SRAM macros, 12.0 mW in the flops, 7.6 mW
in the clock trees and 1.8 mW in the other logic (run 019). It was 101.2 mW
in run 018, before the workload run gained its phase with both directions
at line rate together. The macros' figure is an
estimate. Their Liberty views give 29.8 mW in the workload, and the
specification's figures add 54 mW:

==================  =====  ============  ========
macro               count  each (mW)     total
==================  =====  ============  ========
fakeram7_256x256    4      9             36
fakeram_256x128     2      5             10
fakeregfile_128x64  4      2             8
==================  =====  ============  ========

Clocks
------

Each clock enters at its own pin and has a tree of its own inside the block.
core_clk runs through one trunk to four regional clock gates and a
free-running tree (the specification, section Clock plan). Each SRAM clock
pin has a BUFx12f of its own, as strong as a leaf buffer, so that a macro is
clocked with the registers that write it. The four clocks are asynchronous,
and every crossing inside the block is synchronized, so the top needs no
phase relation between them.

The hand-off clock report of each corner (``clock_report_CORNER.rpt``)
times the trees on the routed layout with the 5% derates and the parasitics
of the hand-off SPEF, which is extracted as the sign-off extracts the layout. Its arrivals are late arrivals of the rising edge at the
flop and SRAM clock pins, counted from the edge at the block's clock pin with
the BUFx4 that the constraints put in front of every input, so every figure
includes that driver. Skew is the latest arrival less the earliest. The
pin capacitance is the slow Liberty view's.

========  ==========  ===============  =====  ===============  =====  ========
run 017   pin         SS, ps (mean)    skew   FF, ps (mean)    skew   pin cap
========  ==========  ===============  =====  ===============  =====  ========
core_clk  bottom, M5  237.4 to 264.3   26.9   159.0 to 182.8   23.8   3.35 fF
                      (248.4)                 (167.4)
mac_clk   notch, M4   122.5 to 129.1   6.6    78.6 to 82.9     4.3    4.62 fF
                      (127.1)                 (80.8)
fab_clk   left, M4    117.2 to 126.0   8.8    74.9 to 82.6     7.6    5.13 fF
                      (120.5)                 (78.1)
ring_clk  bottom, M5  122.8 to 125.4   2.6    80.2 to 84.2     4.0    3.59 fF
                      (124.2)                 (83.1)
========  ==========  ===============  =====  ===============  =====  ========

The project's clock reports (``make clock-reports``) count the same way and
hold every domain to the specification's limits of 350 ps insertion and 80
ps skew, which run 017 met at SS and FF. The hand-off report also splits
each domain between the lower arm, below the foot of the notch (y = 133.380
um), and the upper arm. In each domain the two arms' means are within 2.1 ps
of each other (core_clk and mac_clk at SS), and every ring_clk sink is in
the lower arm.

The core_clk regions below are those of the specification (section Clock
plan). A region's leaves are its flop and SRAM clock pins, the gate arrival
is that at the regional gate's clock pin, and the enable slacks are those of
the enable flop into its gate, the worse corner of each, all in ps.

==========  =====  ====  ==============  ==============  =====  =====
run 017     flops  SRAM  gate SS / FF    leaf mean       setup  hold
                                         SS / FF         SS     FF
==========  =====  ====  ==============  ==============  =====  =====
receive     210    2     94.3 / 73.1     241.8 / 163.5   610.0  121.8
connection  2,323  0     86.5 / 65.7     255.2 / 169.0   586.5  135.3
transmit    5,910  6     84.8 / 64.3     248.5 / 168.8   578.3  140.5
command     2,245  0     87.0 / 66.2     242.2 / 163.4   623.9  125.3
free        1,691  2     hub             247.9 / 166.4   none   none
==========  =====  ====  ==============  ==============  =====  =====

That puts 10,688 of the 12,379 core_clk flops (86.3%) behind a regional
gate. The report closes with the trunk's routed length by layer and the
sites of the entry buffer, the five hub buffers and the four gates. Every
trunk net carries the trunk's non-default rule, and the four branches are 55
to 116 um long, almost all on M6 and M7.

The last table of the report gives the mean insertion at each clock pin:
the mean arrival at the rising-edge flops, midway between early and late,
with SRAMs and gates left out. Beside it stands the driver's share, the
arrival at the first cell behind the pin, in ps.

========  ================  ================  ================
run 017   SS mean / driver  TT mean / driver  FF mean / driver
========  ================  ================  ================
core_clk  228.5 / 5.9       179.5 / 4.1       154.6 / 3.3
mac_clk   117.7 / 10.3      89.9 / 7.0        75.3 / 5.6
fab_clk   111.5 / 11.2      85.7 / 7.6        72.6 / 6.1
ring_clk  115.9 / 8.8       90.4 / 5.8        77.5 / 4.4
========  ================  ================  ================

The port budgets count from this mean, with the BUFx4 in. The constraints
name the register nearest the mean arrival of each clock as the reference of
its port delays, and the tool that reads them takes the mean on its own
parasitics. The sign-off of run 017 read the same means as the report at
SS and FF, to 0.1 ps, because both extract the layout in the same way. Until
run 015 the report was timed on the router's own extraction, which put
core_clk's mean 10.1 ps (SS) and 14.2 ps (FF) earlier (see Estimates and open
points). The sign-off also holds each port register near its clock's mean
arrival, and in run 017 none was more than 13.2 ps away (core_clk at FF).

The Liberty views are written from the constraints without the driver, so
their arcs count from the edge at the block's clock pin, with the slew that
the top's own driver gives it, and the driver's share above is the part of
each mean that the top's driver replaces. Each view carries the clock's
insertion as the pin's ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs, so the top's tree builder can balance the block's clock pins with that
delay. What the top must balance is the top's interface registers against
the block's mean arrival. A top register that talks to a block port should
see the same clock edge at the block's mean arrival time, or the difference
comes out of that port's budget.

Constraints and port budgets
----------------------------

Two modes are handed off, func and shift, as the block's SDC files. Both
set 5% derates on cells and nets, 10% on the SRAM macros (typical views
only), a BUFx4_ASAP7_75t_R driver on every input and a load of 10 fF on
every output.

=====  ==========  ==========  =========================================
mode   test_mode   scan_en     clocks
=====  ==========  ==========  =========================================
func   0           0           core_clk 969.7 ps, mac_clk 1280 ps,
                               fab_clk 1000 ps, ring_clk 10 ns
shift  1           1           all four at 10 ns (100 MHz)
=====  ==========  ==========  =========================================

====================================  ========  ========================  =====
ports                                 clock     func budget (in and out)  shift
====================================  ========  ========================  =====
``mac_rx_*``, ``mac_tx_*``            mac_clk   450 ps                    4 ns
``axi_*``                             fab_clk   550 ps                    4 ns
``ring_in_*``, ``ring_out_*``         ring_clk  4 ns                      4 ns
``scan_in[0:4]``, ``scan_out[0:4]``   core_clk  40% of 969.7 ps           4 ns
``scan_in[5]``, ``scan_out[5]``       mac_clk   40% of 1280 ps            4 ns
``scan_in[6]``, ``scan_out[6]``       fab_clk   40% of 1000 ps            4 ns
``scan_in[7]``, ``scan_out[7]``       ring_clk  40% of 10 ns              4 ns
====================================  ========  ========================  =====

The shift budget is 40% of the 10 ns shift period. A budget is the part of
the cycle that the top may use outside the block, on the input side before
the block's register and on the output side after it. Every budget is
counted from the mean clock arrival at the block's registers of that clock,
not from the clock pin. An input with a 450 ps budget must be stable 450 ps
after the mac_clk edge as it arrives at the block's registers, which by the
clock report at SS is 450 + 117.7 = 567.7 ps after the edge at the pin. An
output with a 450 ps budget is valid 1280 - 450 = 830 ps after that same
mean arrival. The minimum delay of each port is 0, so an input must not
change before the mean arrival.

The block meets its side of each budget. The worst port paths in the
sign-off's func timing of run 017 are these, in ps:

========  ===============  ===============  ===============  ===============
run 017   input setup SS   output setup SS  input hold FF    output hold FF
========  ===============  ===============  ===============  ===============
AXI       +150.1           +144.2           +16.0            +62.0
          (axi_wready)     (axi_awaddr)     (axi_rdata)      (axi_rready)
MAC       +358.3           +520.2           +16.5            +61.9
          (mac_tx_ready)   (mac_tx_last)    (mac_rx_data)    (mac_tx_data)
ring      +5,306.3         +5,392.5         at least +16.3   +91.7
scan      +246.1           +195.7           +19.1            +87.5
========  ===============  ===============  ===============  ===============

For the ring inputs the sign-off's report gives only a bound, the worst hold
of any ring_clk path (inside ring_node), because it names one path for each
register input and at most ring input registers a path from inside the block
is worse than the one from the port. The scan ports' figures are func mode,
against 40% of their clock's period, and each scan input reaches only the SI
pin of its chain's first flop, through buffers.

``func.sdc`` and ``shift.sdc`` take each clock's reference register from the
sign-off's procedure ``at_mean_arrival``. They source
``/opt/signoff/sdc.tcl`` and call the procedure for each clock, and it picks
the register clock pin nearest the clock's mean arrival when the file is
read, on the parasitics of that session, so they can be read only where the
sign-off command is installed. The hand-off views therefore also hold a
self-contained copy for each mode and corner, ``func_slow.sdc`` to
``shift_fast.sdc``. In each copy every call is replaced by the ``-clock
CLOCK -reference_pin PIN`` that it gave on the routed block with that corner
alone loaded, as the sign-off reads each corner, and the source line by
``set_propagated_clock [all_clocks]``, which the procedure also does on a
built tree. The first line of each copy says which script wrote it and from
which inputs. On the hand-off netlist and SPEF of run 017 the copies name
these registers (each pin is the register's CLK):

========  ======  =====================================================
run 017   corner  reference register, func and shift
========  ======  =====================================================
core_clk  SS      ``u_transmit_encapsulator.pad_last$_SDFFE_PP0P_``
          TT      ``u_retransmit_manager.slot_length[28][7]$_DFFE_PP_``
          FF      ``u_connection_engine.stage_owed_free[6]$_DFFE_PP_``
mac_clk   SS      ``u_mac_rx_fifo.u_fifo.storage[5][68]$_DFFE_PP_``
          TT      ``u_mac_rx_fifo.u_fifo.storage[4][127]$_DFFE_PP_``
          FF      ``u_mac_tx_fifo.mac_tx_data[125]$_DFFE_PP_``
fab_clk   SS      ``u_fabric_port.staged_address[42]$_DFFE_PP_``
          TT      ``u_payload_buffer.queue_data[2][60]$_DFFE_PP_``
          FF      ``u_payload_buffer.queue_data[1][32]$_DFFE_PP_``
ring_clk  SS      ``u_ring_node.in_data[1]$_DFFE_PP_``
          TT      ``u_ring_node.message_data[23]$_DFFE_PP_``
          FF      ``u_ring_node.access_write_data[1]$_DFFE_PP_``
========  ======  =====================================================

The register is chosen anew at each corner, so it differs between corners,
and both modes choose the same one at a corner. These are the registers
that the sign-off's own timing of run 017 named in its constraints as read,
at SS, TT and FF in both modes.

Like the originals, the copies point the port delays at registers inside the
block, so they serve only where the block's netlist is timed flat, with the
block's instance path before each pin name at a top. They belong to the
netlist and SPEF of the build that wrote them, and a new layout needs new
copies. With the Liberty view the top writes its port constraints from the
figures above.

Two traps of OpenSTA bear on these files:

* Read in sta alone, without OpenROAD's database, the procedure cannot tell
  the SRAM clock pins from registers and counts them into the mean. On the
  slow SPEF of run 017 it then picked ``u_register_file.counters[5][14]``
  for core_clk in func, and the setup slack of scan_in[0] read 335.1 ps
  where the sign-off's register gives 334.4 ps. The copies hold the
  sign-off's register whatever reads them.
* OpenSTA passes no rising edge through a clock gate (ICGx1) whose SE is
  held at 1 by case analysis, because of the ``when`` condition on the
  cell's CLK to GCLK arcs. In shift mode the registers behind the four
  regional gates then see only the falling edge, and with the stock
  libraries the copies named another core_clk register at every corner. The
  copies were written, and are checked, with run-time copies of the
  sequential libraries that drop that condition from those arcs alone. A top
  that times shift mode in OpenSTA needs the same. The sign-off command's
  notes on closing describe this trap.

The four reset pins have no input delay. Each is bounded to one period of
its clock (one shift period in shift) by ``set_max_delay
-ignore_clock_latency`` and has no hold check. In func the crossings between
the clocks are bounded to one core_clk period (one shift period in shift)
and have no hold check.

Hold margin
-----------

The block leaves the top at least 15 ps of hold at FF, the flow's margin
(the specification, section Timing budget). The flow repairs hold to that
margin on estimated wires, and a hold ECO on the routed database then puts a
delay buffer in front of each endpoint under 16 ps at FF. The ECO times the
fast corner alone, on wires extracted as the sign-off extracts them and with
the port budgets read as the sign-off reads them, so the two agree. In run
017 the sign-off's worst hold at FF is +16.0 ps in func and in shift alike,
at the AXI read data inputs and inside the block, for example from one
register of connection_engine into the scan input of another. At the ports
the thinnest are the AXI inputs (+16.0 ps) and the MAC inputs (+16.5 ps) at
FF, as in the table above. Each of placer seeds 1 to 5 also ended at +16.0
ps in the sign-off's timing (the record of run 017, Fix), so a netlist ECO
that moves cells as much as a seed does should leave the same margin.

The sign-off command's notes on closing (the part for ASAP7 at 20,000 cells
and more) report that flat timing at a top read hold inside a block 4 to 6
ps worse than the block timed alone. That figure is from those notes, not
from a run of this project. Taken at face value, it would bring the AXI and
MAC inputs and the worst paths inside the block to 10 to 12 ps. The top must
therefore time the block's ports flat, at FF, with the block's netlist and
SPEF and the top's clock tree and wires, and must not take the Liberty
view's hold figures as final. The block's internal hold was timed with a
BUFx4 driving each clock pin, and should be read again in the same flat run,
with the top's clock edge at the pins.

Resets
------

Each reset is active low and reaches only the reset synchronizer of its own
domain. The top may assert it at any time and release it asynchronously,
because the release passes a two-flop synchronizer in that domain. Another
domain sees a reset only as a synchronized level. A reset of one domain
alone is allowed, and does the following (the specification, section Resets
and mode changes):

rst_mac_n alone
   Frames in flight are cut. Receive drops the partial frame. Transmit
   completes the frame in progress into its retransmit slot, discarding the
   words, and counts it as sent, so the peer's NAK or the timer replays it.

rst_core_n alone
   Every connection closes, and software must reopen them over the ring.
   Before mac_tx_valid goes low, a frame in progress on mac_tx is ended with
   ``mac_tx_error`` on a last word. fabric_port keeps its outstanding counts
   through the core reset. It finishes open W bursts with ``axi_wstrb`` zero
   and takes and discards the R beats and B responses still owed, and only
   then lets the fabric side of the crossings leave reset. The fabric must
   therefore keep fab_clk running and keep answering during a core reset. A
   ring access during a core reset returns with error set. Hosts learn of a
   core reset only by silence, so they must time out their outstanding
   commands before software reopens the connections.

rst_fab_n alone
   Commands in flight are completed with a REPLY of status 2, and a read
   whose DATA_READ was sent in full still gets the REPLY that it owes. A
   DATA_READ frame that is cut ends with ``mac_tx_error``. A DATA_WRITE frame
   that arrives before those replies have all been sent finds no room.

rst_ring_n alone
   The ring access in flight is lost. Register contents are kept.

No release order is required. Each crossing holds both of its halves in
reset until both have seen the request, so the domains may leave reset in
any order, and both ports tied to a crossing hold ready and valid low until
both halves are out. All four clocks must run while the resets are asserted
and released. The functional flops take reset synchronously, and the core,
MAC and fab domains leave reset only after the clock on the other side of
each of their crossings has run. The testbench releases core, MAC, fab and
ring in that order. The four-state reset check releases fab, MAC, core and
ring, and in run 017 it found none of the 11 control outputs unknown.

No port takes a transfer while the logic behind it is in reset.
mac_rx_ready, the AXI valid signals and ring_out_valid are low in the first
cycle after their domain's reset ends. Software configures the block over
the ring once rst_ring_n and rst_core_n are both released. The ring master
must send no flit before the third rising ring_clk edge after rst_ring_n
rises (the interface notes, section Corner cases).

Test
----

test_mode and scan_en are static in both modes. In shift both are high.
test_mode holds every synchronized reset released, and scan_en selects the
scan input of every flop and opens the four regional clock gates. The block
defines no capture mode.

The block has eight scan chains, each within one clock domain, so no chain
needs a lockup latch. The tester pulses each chain's own clock pin, all four
at 100 MHz, with the 4 ns port budget of the shift mode. The scan flops
(SDFH) have only an inverting output, so every flop inverts, and a chain
with an odd length delivers its data inverted at scan_out.

======  ===============  ========  ==========  ==============
chain   scan_in and out  clock     flops       scan_out
        (run 017)
======  ===============  ========  ==========  ==============
0       [0]              core_clk  2,457       inverted
1 to 4  [1] to [4]       core_clk  2,458 each  as shifted in
5       [5]              mac_clk   1,198       as shifted in
6       [6]              fab_clk   1,118       as shifted in
7       [7]              ring_clk  124         as shifted in
======  ===============  ========  ==========  ==============

The lengths are those of the chain report of run 017, on whose routed
netlist all eight chains shifted a walking 1 and a PRBS run in simulation
(``make scan-sim``). They change with the RTL and with placement, so the top
must take them, and the first and last flop of each chain, from
``scan_chains.txt`` in the hand-off views of the database it integrates.

The chains hold 14,729 of the block's 14,897 flops. The other 168 are
synchronizer stages. The scan swap leaves both stages of every synchronizer
as plain flops (DFFHQN), so no chain passes through a synchronizer. The
eight reset synchronizer flops could not be scan flops in any case, because
they reset asynchronously and no ASAP7 scan flop has an asynchronous reset.
The counts are those of the routed netlist of run 017:

=====================================================  =====  ==========
flops left off the chains (run 017)                    flops  cell
=====================================================  =====  ==========
pointer synchronizers of the crossing FIFOs and        124    DFFHQN
buffers (mac_rx_fifo 16, mac_tx_fifo 16, the three
fabric_port crossings 44, payload_buffer 32,
read_buffer 16)
reset handshake synchronizers in reset_control (4      32     DFFHQN
handshakes, 4 signals each, 2 stages)
register ring request and done synchronizers           4      DFFHQN
(register_file and ring_node)
reset synchronizers, two stages for each of the four   8      DFFASRHQN
clocks
total                                                  168
=====================================================  =====  ==========

A tester can neither load nor observe these flops through the chains. They
keep whatever their functional inputs give them while the chains shift, and
test_mode holds the synchronized resets released whatever the reset
synchronizers hold. A capture-mode pattern set, which the block does not
define, would have to take them as uncontrolled.

Hand-off views
--------------

``make views`` writes the views from ``$(BUILD)``'s final database into
``$(BUILD)/views/handoff``. The GDS, the netlist, the two SDC files, the
clock tree stage report, the chain report and the register file's view are
copies of the flow's and the project's files. The abstract is written from
the final database. The final DEF is extracted once in OpenROAD with the
platform's via resistance, as the sign-off extracts it, and the three SPEF
files are that extraction, because the kit has one set of extraction rules.
The timing view of each corner is written in a session of its own that reads
this SPEF, and so is the clock report of each corner, from the routed DEF,
as the project's clock reports are.

================================  ===========================================
file                              contents
================================  ===========================================
``gibbon_toe.gds``                the layout, the flow's merged GDS, with
                                  the ten SRAMs as empty cells
``gibbon_toe.v``                  the routed netlist, without taps and fill
``gibbon_toe.lef``                the abstract, the bounding box with the L
                                  obstructed and the notch free
``fakeregfile_128x64.lef``        the register file's view that the block
                                  was laid out with, the kit's view with
                                  its M4 supply bars moved in from the pins
``func.sdc``, ``shift.sdc``       the constraints of both modes, as the
                                  sign-off reads them (they source its
                                  procedure ``at_mean_arrival``)
``MODE_CORNER.sdc``               the constraints of each mode at each
                                  corner, self-contained, with the reference
                                  registers written in (see Constraints and
                                  port budgets)
``clock_tree_stage.rpt``          the report of the clock tree stage
``scan_chains.txt``               the chain report
``gibbon_toe_CORNER.lib``         timing view
``gibbon_toe_CORNER.spef``        parasitics of the final DEF
``clock_report_CORNER.rpt``       insertion and skew of each domain and arm,
                                  the core_clk regions, gates and enables,
                                  the gated share, the trunk's route and
                                  sites, and the mean insertion at each
                                  clock pin (see Clocks)
================================  ===========================================

CORNER is slow (SS), typical (TT) and fast (FF) and MODE is func or shift,
so there are 23 files. The sign-off also reads ``constraints/fanout.sdc``,
which holds every net of the block to 64 loads. It is left out of the
hand-off, because it bounds nets inside the block, which the top does not
time again, and the top sets its own limits for its nets. The clock report session writes its file only when
every section could be made. Otherwise it exits with an error, names each
missing section or row on a line of its own and leaves no file. ``make clock-report-bad`` must see it
fail on a routed DEF with one trunk branch unrouted, on one with the
transmit gate cut off its tree, and at a corner that has no libraries.

The kit ships no layout for its SRAMs, and the flow lets their cells stay
empty, so the GDS holds the four fakeram7_256x256, the two fakeram_256x128
and the four fakeregfile_128x64 as cells of those names with no shapes. The
top must put the macros' real layout into these cells.

The block was laid out against a copy of the register file's LEF, not
against the kit's view. In the kit's view of fakeregfile_128x64 the M4 pins
stand on the left edge at a 0.144 um pitch, and the 88 M4 supply bars run
from 0.048 um off that edge at a 0.384 um pitch, so three pins in eight
stand in line with a bar, or corner to corner with it, 24 nm from the bar's
end. Once such a pin is wired it breaks the spacing, corner and end-of-line
rules, and with the kit's view the four register files gave 1,258 router
markers (the record of run 002, Routing markers). The Makefile writes the
copy with every VDD and VSS bar starting at x = 0.120 um in place of
0.048 um. Pins, size and obstructions are the kit's. The router and the
sign-off's macro check both read this copy, and ``fakeregfile_128x64.lef``
in the hand-off is that file. The top must read the register files with it
wherever it reads the block, and must confirm from the macro's real layout
that its supply shapes keep the same clearance from the pins. A register
file whose bars reach to 0.048 um, as the kit's view draws them, will meet
the kind of markers that run 002 found, at the wired pins of all four
macros. In the release run of version 1.3 the copy was written beside the
hand-off folder, as ``views/fakeregfile_128x64.lef``, and not into it.

Each timing view is written in a session that has only its own corner
loaded, because with several corners loaded every view takes the slow
corner's clock-to-output, which hides hold at the top. The views are written
from a copy of the func constraints without the set_driving_cell line,
because the model would otherwise count the clock port's driver into every
arc, and the top would read hold better than flat timing does.

Each self-contained copy of the constraints is written in an OpenROAD
session of its own, with the corner's libraries, the hand-off netlist and
that corner's SPEF. The session reads the source constraints with every
call of the procedure passed through a wrapper that records what the call
gives, so it reads them exactly as written, and then writes the copy with
those words in place of the calls. The step fails, and puts no file into the
hand-off folder, when a call gives no clock pin of an edge-triggered
register that its clock reaches (an SRAM does not count), or when a call or
a source line is left in the copy. ``make port-constraints-bad`` must see
it fail on three bad copies of func.sdc, each for its own reason: a call
that names a clock the constraints do not create (mac_clock), a call whose
clock is an expression and so stays in the copy, and a replacement of the
procedure that answers core_clk with an SRAM clock pin. That replacement
stays in the last copy's text, so it fails for that line as well.

One net is renamed by the hold ECO. The tie net of the constant AXI outputs
kept the name ``scan_out[0]`` after the scan stitch gave that port a buffer,
and a SPEF reader would resolve that name to the net of the scan_out[0] port
and leave the tie net unannotated. The ECO renames it as the netlist writer
does (``net_scan_out_0_``), so the netlist, the DEF and the SPEF agree.

``make views-check`` reads each view back. The abstract is read in OpenROAD
and held to the final DEF in these items:

* class BLOCK, with the die's bounding box as its size
* as many pins as the final DEF, the signal pins on their planned edges and
  layers (M1 to M7) and the supply pins on M9
* the notch free on every layer, and no pin inside it
* the L obstructed on every routing layer but for the openings at the 298
  notch pins, and each notch pin open to the notch on its layer
* an access point from the router at every signal pin, with the block
  placed in a small top level

Each Liberty view is read in sta, with the netlist's ports, the four clocks
and setup and hold checks on each. Each SPEF is read in sta on the netlist,
and every loaded net must be annotated without a warning. ``make
views-check-bad`` must see the check fail on two bad copies, each for its
own reason alone: an abstract with the notch obstructed on M6, which holds
no pin, so that only the notch item fails, and a slow SPEF without the
parasitics of its first loaded net.

``make views-check`` then compares the delays of each Liberty view with flat
timing of the routed block, in one sta session per corner. The session times
a wrapper that holds one instance of the view, and then the routed netlist
with that corner's SPEF, under the same constraints in both runs:

* the four clocks at the func periods, propagated
* input and output delays of 0 from the clock at the port
* a 30 ps transition on every input and 10 fF on every output, both between
  the table points of the views
* test_mode and scan_en held low, and the func derates

The view's clock-to-output arcs are nominal and take the top's cell derate
as any cell does, while its setup and hold tables already carry the block's
derates. The two runs therefore agree only with the derates in both. The
clocks are propagated in the wrapper as well, because with an ideal clock
sta takes the view's clock tree path off every arc and check.

For each data port the session compares the worst setup and hold slack, rise
and fall, and the worst difference of each of four items (setup and hold, at
the inputs and at the outputs) must stay within 10 ps. The resets are left
out, because func bounds them in time only and does not check their hold,
and so are test_mode and scan_en, which func holds low. The 18 AXI outputs
driven by tie cells (the ID, size and burst of both address channels) and
the 9 AXI inputs that drive nothing (axi_bid, axi_rid and axi_bresp[0]) have
no path in either run, and the view must have no arc at them. No port path
may reach a register or port of another clock in either run. The table gives
the worst differences on the views of run 017, in ps, as the view's slack
less the flat slack.

=======  ============  ===========  =============  ============
run 017  inputs setup  inputs hold  outputs setup  outputs hold
=======  ============  ===========  =============  ============
SS       -0.6          -6.3         -0.7           -0.6
TT       +0.4          -4.1         -0.5           -0.5
FF       +0.4          -2.8         -0.5           -0.4
=======  ============  ===========  =============  ============

All 745 timed data ports agree within 1.1 ps but for the hold of
ring_in_valid, axi_arready and mac_rx_valid, which the view reads 2.7 to
6.3 ps worse than flat timing. The worst hold path of each of the three ends
in an AO32x1 that takes the port on two inputs (A1 and B2). The router's
timer, which writes the views, shortens a cell's early delay when two of its
inputs switch together from one launch, by 6.0 to 6.1 ps on these cells at
SS, and sta, which the flat run and the sign-off use, does not. Every other
cell on these paths reads within 0.3 ps in both timers (the record of run
017, Views against flat timing). The views are therefore pessimistic for
hold at these three ports by about that much, so a top that closes hold on
them also closes it in flat timing. No port path left its own clock.

On the views of run 022 the hold of ``axi_wready`` reads 15.4 ps (SS), 10.3
ps (TT) and 8.7 ps (FF) worse than flat timing, and ``make views-check``
misses its 10 ps at SS and TT. The falling paths from that port pass an
inverter that repair added in this layout, and on the one to the flop of
``axi_wvalid`` the D pin rises, whose hold time is -15.8 ps against +7.2 ps
for a falling D. The views are the more pessimistic here too, so a top that
closes hold on them has up to 15.4 ps to spare at this port in flat timing.
The next inputs, ``axi_arready``, ``axi_awready`` and ``ring_in_valid``,
read 6.0 to 7.4 ps worse at SS. ``make
views-check-bad`` also times a copy of the slow view renamed as the fast one
at the fast corner, and all four items must miss. On the layout of run 017
they missed by 115 to 245 ps, and the copy read hold at the inputs and
outputs 115 and 212 ps better than flat timing.

``make views-check`` also reads each self-contained copy of the
constraints in sta, with the hand-off netlist and that corner's SPEF. Any
warning from the netlist on fails the check, and so does a copy whose first
line does not say it is generated, or that still sources a file or calls
the procedure. Every port's worst setup and hold slack, rise and fall, must
equal what the source constraints gave in the session that wrote the copy,
to 0.001 ps. ``make port-constraints-check-bad`` must see it fail on a copy
of ``func_slow.sdc`` whose core_clk reference is the register that sta alone
picks, and on one with a load on a port that does not exist.

These copies and their check came after run 017, and ``make signoff`` of
run 017 did not run them. They were run afterwards on the hand-off netlist
and SPEF of run 017, in a build folder of their own. sta read all six copies
without a warning, and at every corner of both modes all 782 ports gave the
same slacks as the source constraints, with no difference in the six
decimals that both timers print. A few of them, in ps:

=====  ======  ==============  ======================  ====================
mode   corner  port            setup, rise / fall      hold, rise / fall
=====  ======  ==============  ======================  ====================
func   SS      axi_awready     257.147 / 261.312       61.723 / 80.881
func   SS      mac_rx_data[0]  618.836 / 612.232       87.770 / 76.748
func   SS      scan_in[0]      334.426 / 340.533       96.406 / 80.599
func   FF      axi_awready     340.080 / 340.700       22.348 / 31.440
func   FF      mac_rx_data[0]  707.397 / 709.128       33.872 / 21.590
func   FF      ring_out_valid  5,579.129 / 5,583.484   99.195 / 95.162
shift  SS      scan_in[0]      5,481.706 / 5,487.814   96.406 / 80.599
shift  FF      scan_in[0]      5,595.126 / 5,594.402   29.132 / 19.103
=====  ======  ==============  ======================  ====================

Each bad case failed as it must. The writing step exited with 1 on the
three bad copies of func.sdc, with these lines::

    MISS slow: call 1, at_mean_arrival mac_clock, fails (Error: unknown_clock_slow.probe, 57 STA-0138)
    MISS slow: no at_mean_arrival or source line left (1)
    MISS slow: core_clk refers to u_retransmit_manager.u_bank0.u_macro/clk, a register clock pin (fakeram7_256x256)

The last copy also gave the second line, for the line that replaces the
procedure. With the other core_clk register, 40 slacks of the ten core_clk
scan ports differed, by up to 0.69 ps, and the load on a missing port drew
``Warning 366: unknown_port.sdc line 179, port 'no_such_port' not found``.

In run 017 ``make views-check`` passed inside ``make signoff``: 11 items for
the abstract, 33 for the three Liberty views and SPEF files, with 31
drivers without a load not annotated (the nine unread AXI inputs among
them), and 12 for the delays of each view. The bad cases of the read-back
check and of the clock report are not steps of ``make signoff``. Both were
run on the same layout and failed on their bad inputs as they must (the
record of run 017, Bad cases).

What the sign-off left out
--------------------------

The sign-off of run 017 passed every check, but several checks judged less
than the whole block, and the notes in its report say what each left out.
We list them here, with what the top must do about each.

* DRC ran the deck on 129 of the die's 644 windows of 9.905 by 9.650 um, a
  random draw that another seed changes. 57,405 markers lie in 15 rules
  that stock ASAP7 blocks break too, and the sign-off does not judge them:
  V4.M5.AUX.2, V5.M6.AUX.2, V2.M3.AUX.2, V7.M8.AUX.2, M1.S.2, LIG.S.4-5,
  M4.S.5, V6.M7.AUX.2, LIG.LISD.S.7, M5.S.5, V0.S.1, V1.S.4, M4.S.3, M4.S.4
  and LIG.SDT.S.8. Eleven more draws on the same geometry (seeds 2 to 12,
  runs 018 and 019) found no violation either. Together the twelve draws
  judged 351 windows, among them 318 of the 413 windows that hold standard
  cells. The draw keeps returning to the same windows, and the 95 windows
  with cells that no draw reached lie along the top edge, beside the
  register files and the state SRAMs, and around the retransmit banks,
  where cells stand next to macro pins (the record of run 019, DRC draws,
  has the map). The top must run DRC on the whole top with the block's GDS
  merged, and judge the stock rules there as it judges its other blocks.
  Some draws also met a sixteenth stock rule, GATE.S.1, with 11 markers at
  each of four places, (22.2, 137.0), (43.9, 197.5), (155.0, 89.5) and
  (155.9, 89.5) um.
* The SRAM macros (fakeram7_256x256, fakeram_256x128 and
  fakeregfile_128x64) are black boxes in DRC and LVS, taken as their LEF
  pins, and the hand-off GDS holds them as empty cells. Their layout and the
  wiring over them were checked only against those pins, and the register
  files' pins against the edited copy of their view (see Hand-off views).
  The top must check them with the macros' real layout merged, and the
  register files' supply shapes against the wired pins.
* ASAP7 has no LVS deck. LVS traced the GDS's metal and vias to the cells'
  pins and found no short and no open among 73,239 nets, and every port
  labelled, but no device was extracted. No device-level comparison of the
  block has been made.
* Equivalence of the routed netlist with the RTL was proved only with
  scan_en = 0 and test_mode = 0, and scan_out[0] to scan_out[7] were not
  compared. The scan paths and the test mode rest on the shift simulation
  alone (see Test).
* The crossing check is structural. It found a synchronizer or a qualifying
  pointer or handshake at each crossing, and leaves Gray coding, pulse
  widths and the data's stability to the testbench. Shift mode was not
  searched, and crossings inside the register file macro
  (fakeregfile_128x64, which takes unrelated read and write clocks) are not
  seen. It also takes every input that the constraints time against a clock
  as synchronous to that clock, so the top must drive each data port from
  the clock that the port table gives it (see Constraints and port budgets).
* The power figure leaves glitch power out, because the activity comes
  from a simulation without cell delays. The macros' share is only what
  their Liberty views and the specification's estimates give (see Power).
* The static drop was analysed with each of the 13 M9 supply pin shapes of
  a rail held at the ideal supply over its whole length. The top's own drop
  to those straps comes on top (see Power).
* One set of RC rules serves the slow and the fast corner, so the three
  SPEF files are one extraction and the corners differ only in their cells.
* The routing check held the six nets of the core_clk trunk, which carry
  the non-default rule clock_trunk (0.16 um wide at 0.064 um spacing on M6
  and M7), to the LEF's spacing, not to the rule's own. A top-level check
  that holds the block's wires to the rule may find spacing that the
  sign-off did not judge.
* The kit has no antenna rules, so no antenna check was made, in the block
  or at its ports. The port nets grow longer at the top.
* The four resets are timed by their set_max_delay bound alone and have no
  port budget. The top must deliver each reset edge to the pin within that
  bound (see Constraints and port budgets).
* The 18 tied AXI outputs and 9 unread AXI inputs are listed as such in the
  sign-off's configuration, so it does not count them as faults (see
  Hand-off views).

Estimates and open points
-------------------------

* Top-level flat timing has not been run. The block was timed alone, with a
  BUFx4 driver on each input and 10 fF on each output.
* The SRAM macros have typical views only. Every view uses them at every
  corner with 10% derate, so paths through the macros are estimates, and so
  are the macros' power and the static drop that rests on it.
* The drop was analysed static only. Dynamic drop and electromigration were
  not checked.
* write_timing_model leaves out exceptions with ``-to``, which here are the
  crossing bounds between clocks. Each port is registered in its own
  domain, so no port arc should depend on them. In flat timing of the views
  of run 017 no port path left its own clock, and every port arc agreed with
  flat timing within 6.3 ps, the view the more pessimistic (see Hand-off
  views).
* The hand-off SPEF, like the sign-off's extraction, reads the trunk's
  0.16 um M6 and M7 wires at the resistance of a minimum-width wire, while
  the router's own extraction reads them at their drawn width. On the layout
  of run 015 the trunk's receive branch read 1,648 ohm against the router's
  543, about three times as much, and core_clk's mean arrival came 14 ps
  later at FF (the record of run 016, Cause). The views follow the
  sign-off. A top whose extraction reads wide wires at their drawn width
  will see core_clk arrive up to that much earlier than the views say.
* The scan chains were shifted in simulation only. There is no capture mode,
  no test pattern and no fault coverage.
