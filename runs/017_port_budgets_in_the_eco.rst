017 Port budgets in the hold ECO, every placer seed through sign-off timing
===========================================================================

Run 014 took placer seeds 1 to 5 to global routing only, and run 016 left
the hold of three ports in the timing views 2.7 to 6.3 ps worse than flat
timing without a cause. This run takes every seed through the hold ECO,
detailed routing and the sign-off's timing and routing checks, finds why
the ECO's hold and sign-off's differed at the ports, fixes the ECO at that
cause, and traces the view difference. It ends with the record run of
version 1.2.

Seeds 1 to 5 through the ECO
----------------------------

Each seed was built from commit c856d26 in a build folder of its own with
``make gds route-overflow NUM_CORES=3 GLOBAL_PLACEMENT_ARGS="-random_seed
N"``, and its final DEF was judged by ``signoff run signoff/gibbon_toe.toml
-D build=... --only slack,routing -j 3``. Seed 1 is the flow's default: its
final DEF is the same file as run 016's. A second build of seeds 1 to 4 gave
the same final DEF again. Every seed routed globally with no edge over the
adjusted capacity, at the first route and after every repair, and detailed
routing left no router marker.

=====  ===============  ========  =================  ========  ==============================
seed   ECO buffers      flow      sign-off setup     sign-off  worst port hold at FF, sign-off
       (rounds 1 + 2)   hold FF   SS / hold FF (ps)  markers   (ps)
=====  ===============  ========  =================  ========  ==============================
1      172 + 3          +16.0     +56.2 / +15.6      0         +15.6, axi_rdata
2      226 + 2          +16.0     +92.9 / +15.3      0         +15.3, mac_rx_data[92]
3      213 + 3          +16.0     +54.6 / +16.0      0         +16.0, mac_rx_data[81]
4      165 + 3          +16.0     +123.3 / +14.5     0         +14.5, scan_in[0]
5      119 + 1          +16.0     +53.3 / +15.8      0         +15.8, mac_rx_data[48]
=====  ===============  ========  =================  ========  ==============================

The ECO read every seed at +16.0 ps, its aim, and sign-off read four of them
lower, seed 4 below the flow's margin of 15 ps. Each of those four worst
endpoints is a port path. Inside the block the worst endpoint read +16.0 ps
in sign-off on every seed, as in the ECO.

Cause
-----

The port budgets of the constraints count from the clock arrival of one
register, the one nearest the domain's mean arrival, and the constraints
choose it when they are read. The ECO read the flow's written SDC, in which
that choice was made at the tree step from both corners at once and on
estimated wires, and which names the slow library's BUFx4 as the driver of
every input at both corners. Sign-off reads the constraints at each corner
alone on the extracted wires, so it takes another register and the fast
library's BUFx4. On seed 4 it took ``u_payload_buffer.queue_data[0][106]``
for fab_clk at FF, against ``u_payload_buffer.queue_data[1][5]`` in the
flow's SDC.

On the ECO's result for seed 4, a session in the router with the fast
libraries alone, the SPEF and then the project's constraints, as sign-off
reads them, gave +13.9 ps at the scan input where the ECO had read +16.0
and sign-off +14.5. The 0.6 ps of slack left between that session and
sign-off comes from the two timers. On the final layout of seed 4 both read
the same path with the same SPEF and constraints, and every cell of its
data and capture paths reads within 0.1 ps in both. The router's timer has
the clock edge 0.5 ps earlier at the output of the BUFx4 that drives the
core_clk port, and so takes another register as the one nearest the mean.
The reference arrival that the port budget counts from is then 146.1 ps in
the router against 146.8 ps in OpenROAD, 0.7 ps apart, which with the
cells' differences of up to 0.1 ps accounts for the 0.6 ps.

Fix
---

``flow/corner_session.tcl`` opens a session with one corner, as sign-off
times it: that corner's libraries, the routed database, and after each SPEF
the project's constraints, read again. The ECO now runs in such a session
at the fast corner alone (``CORNERS=fast`` on its step), and setup is read
at the slow corner alone before and after it by ``flow/hold_eco_setup.tcl``.
The Makefile also removes the ECO's database before the step and fails when
the step has not written it, because the flow's run step passes the
router's output through ``tee`` and so hides a crash.

The same seeds, built again with the flow of commit 5725612:

=====  ===============  =============  =================  ========  ==============================
seed   ECO buffers      flow setup SS  sign-off setup     sign-off  worst port hold at FF, sign-off
       (rounds 1 + 2)   before /       SS / hold FF (ps)  markers   (ps)
                        after (ps)
=====  ===============  =============  =================  ========  ==============================
1      176 + 3          55.8 / 55.8    +56.2 / +16.0      0         +16.0, axi_rdata[24]
2      233 + 1          87.0 / 86.9    +92.9 / +16.0      0         +16.0, axi_rdata[106]
3      218              53.2 / 54.3    +54.6 / +16.0      0         +16.2, mac_rx_data[119]
4      156 + 2          122.9 / 122.9  +123.3 / +16.0     0         +16.2, axi_rdata[120]
5      121 + 1          52.7 / 52.8    +53.3 / +16.0      0         +16.1, axi_rdata[112]
=====  ===============  =============  =================  ========  ==============================

Sign-off now reads +16.0 ps at FF on every seed, the ECO's own figure, in
func and shift alike, and setup did not move. The ECO puts buffers on a few
more port paths than before (176 in the first round of seed 1, against
172) and on fewer elsewhere (156 on seed 4, against 165), because the
driver and the reference register now match sign-off.

Views against flat timing
-------------------------

The three ports whose view reads hold worse than flat timing were traced on
run 016's views at SS. Each port's worst hold path ends in an AO32x1 that
takes the port on A1 and B2. On those cells the router's timer gives a
shorter early delay than sta, 20.1 against 25.8 ps on the cell after
axi_arready, and its delay report puts the whole gap on two inputs that
switch together, -6.0 to -6.1 ps at SS. Every other cell on the three paths
read within 0.3 ps in both timers. The views, which the router writes, are
therefore pessimistic for hold at those ports, and the flat run of the view
check, which uses sta, is not. The integration notes say so.

Random initial values
---------------------

``make -f tools/bench.mk bench-random RANDOM_SEEDS="1 2 3"`` ran on commit
c856d26: all 66 runs passed, 11 runs for each of three seeds in Verilator
and in the team's simulator. The RTL and bench are those of run 016.

Record run
----------

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` ran in a clean checkout
of commit 0d07a61 beside the locked limits. Its final DEF is the same file
as that of seed 1 above. The hold ECO printed::

    Hold ECO before: 80 endpoints under 15 ps at the fast corner
    Hold ECO before: worst hold 10.2 ps at the fast corner
    Hold ECO round 1: 176 delay buffers added
    Hold ECO round 2: 3 delay buffers added
    Hold ECO after: 0 endpoints under 16 ps at the fast corner
    Hold ECO after: worst hold 16.0 ps at the fast corner
    Hold ECO before: worst setup 55.8 ps at the slow corner
    Hold ECO after: worst setup 55.8 ps at the slow corner

The sign-off gave ``SIGNOFF PASS gibbon_toe: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record`` and wrote the figures
that commit 4248ebe holds in ``runs/signoff.csv``: hold at FF 15.98 ps in
place of 15.60, cell area 10,954.8 um2 in place of 10,954.5 and wire length
641,890 um in place of 641,885. Every other figure of the whole sign-off is
that of run 016 to four places. The steps gds, route-overflow, views,
views-check, signoff-full, check, targets, scan-sim and xcheck passed. The
last step, clock-reports, had passed its insertion, skew and gated-share
reports when it was stopped in its enable-slack report, together with a
bad-case run that had been started in the same build folder with another
thread count and would have rebuilt the layout. That run therefore did not
end as one passing command. The release run below ran all ten steps, and so
did a second record run at the end.

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` ran again in a clean
checkout of commit 704126a, which adds only documents to the release
commit, as one command in 57 minutes. All ten steps passed, the sign-off
gave ``SIGNOFF PASS gibbon_toe: 28 passed`` with the same figures, the
final DEF is the same file as the release run's, and ``runs/signoff.csv``
came out unchanged.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release NUM_CORES=8`` then ran in a clean
checkout of commit 4248ebe, the release commit of version 1.2, as one
command, in 50 minutes on 8 threads::

    SIGNOFF STEP PASS gds
    SIGNOFF STEP PASS route-overflow
    SIGNOFF STEP PASS views
    SIGNOFF STEP PASS views-check
    SIGNOFF STEP PASS signoff-full
    SIGNOFF STEP PASS check
    SIGNOFF STEP PASS targets
    SIGNOFF STEP PASS scan-sim
    SIGNOFF STEP PASS xcheck
    SIGNOFF STEP PASS clock-reports
    signoff: 10 passed, 0 failed

Its final DEF is the same file as the record run's. Excerpt of the sign-off
command's output, notes left out::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 280 s
    PASS  equiv        6 of 6 items passed, 311 s
    PASS  bench        17 of 17 items passed, 798 s
    PASS  power        6 of 6 items passed, 915 s
    PASS  clocks       28 of 28 items passed, 992 s
    PASS  ir           2 of 2 items passed, 1103 s
    PASS  routing      5 of 5 items passed, 1159 s
    PASS  gatesim      22 of 22 items passed, 1260 s
    PASS  drc          3 of 3 items passed, 1483 s
    PASS  mutants      2 of 2 items passed, 1556 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gibbon_toe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The other checks (placement, size, structure, grid, design, coverage,
crossings, lvs, parasitics, electrical, corners, macros, rtl, constrained,
exceptions, sdc) passed too.

==============================  =========================  =========================
figure                          run 016 (66e1018)          run 017 (4248ebe)
==============================  =========================  =========================
setup slack, all modes and      +56.2 ps (func, SS)        +56.2 ps (func, SS)
corners
hold slack, all modes and       +15.6 ps (func and shift,  +16.0 ps (func and shift,
corners                         FF, AXI read data inputs)  FF, AXI read data inputs
                                                           and inside the block)
hold ECO buffers                175                        179
port hold at FF, AXI / MAC /    +15.6 / +16.8 / +19.0 ps   +16.0 / +16.5 / +19.1 ps
scan inputs
core_clk insertion / skew, SS   264.3 / 26.9 ps            264.3 / 26.9 ps
core_clk insertion / skew, FF   182.8 / 23.8 ps            182.8 / 23.8 ps
enable slack, worst gate        +578.3 setup (SS),         +578.3 setup (SS),
                                +121.8 hold (FF) ps        +121.8 hold (FF) ps
static IR drop                  1.50% VDD, 1.77% VSS       1.50% VDD, 1.77% VSS
power (workload, TT)            101.2 mW                   101.2 mW
cell area                       10,954.5 um2               10,954.8 um2
wire length                     641,885 um                 641,890 um
placed instances                63,973                     63,973
utilization on the L, routed    53.0%                      53.0%
SLVT share of cells             2.4%                       2.4%
line / branch coverage          97.51% / 96.54%            97.51% / 96.54%
mutants, all / control          27 of 30, 19 of 20         27 of 30, 19 of 20
router and DRC markers          0 / 0                      0 / 0
==============================  =========================  =========================

Own checks
----------

``make check``, ``targets``, ``scan-sim``, ``xcheck`` and
``clock-reports`` passed inside the release run: utilization 53.0% on the
L, SLVT 2.4%, 63,973 placed instances (-0.2% of the plan), all eight chains
shifted, no control output unknown after reset, 86.3% of the core_clk flops
behind the gates, and every domain within 350 ps and 80 ps at SS and FF.
The clock reports match run 016's to 0.1 ps. ``make views-check`` passed
with 11 items for the abstract, 33 for the read-back of the Liberty views
and SPEF files, and 12 for the delays of each view, whose differences from
flat timing are those of run 016. ``make ci NUM_CORES=6`` passed all 8
steps on commit 0d07a61 in 8.2 minutes, beside the record run.

Bad cases
---------

On the build of the release run each own check was run on its bad inputs
and failed on them for its own reason, as it must (``make check-bad
targets-bad route-overflow-bad xcheck-bad equiv-bad views-check-bad
scan-sim-bad clock-reports-bad clock-report-bad``, all passed). The cases
are those of run 016, and the slow view read as the fast one missed by the
same amounts as there (115 to 245 ps).

Twenty worst hold endpoints
---------------------------

Before the ECO, the twenty worst hold endpoints at FF as the ECO's session
read them on the detailed-routed database of the release run (its log,
slack in ps, endpoint pin and startpoint). It reads the func constraints,
in which the hold check at a scan flop's SI input still stands, so the
chains' paths into SI count too::

    10.2  u_state_store.receive_word[25]$_DFFE_PP_/SI from u_transmit_encapsulator.port_word[4]$_DFFE_PP_/QN
    10.6  u_register_file.counters[6][5]$_SDFFE_PP0P_/SI from u_transmit_encapsulator.frame_receive_word[93]$_DFFE_PP_/QN
    11.2  u_connection_engine.open_flags[110]$_SDFFE_PP0P_/SI from u_mac_rx_fifo.out_word[75]$_DFFE_PP_/QN
    11.4  u_register_file.counters[11][8]$_SDFFE_PP0P_/SI from u_read_buffer.queue_data[2][14]$_DFFE_PP_/QN
    11.9  u_state_store.receive_word[28]$_DFFE_PP_/SI from u_transmit_encapsulator.port_word[51]$_DFFE_PP_/QN
    12.6  u_read_buffer.u_ram.u_macro_low/wdata_in[30] from u_fabric_port.beat_data[30]$_DFF_P_/QN
    12.8  u_state_store.rearm_connection[0]$_DFFE_PP_/SI from u_transmit_encapsulator.deadline_value[13]$_DFF_P_/QN
    12.8  u_register_file.counters[3][12]$_SDFFE_PP0P_/SI from u_read_buffer.queue_data[2][34]$_DFFE_PP_/QN
    12.9  u_fabric_port.beat_data[45]$_DFF_P_/D from axi_rdata[45]
    12.9  u_register_file.counters[8][11]$_SDFFE_PP0P_/SI from u_read_buffer.queue_data[0][11]$_DFFE_PP_/QN
    13.0  u_fabric_port.beat_data[50]$_DFF_P_/D from axi_rdata[50]
    13.0  u_mac_rx_fifo.in_word[58]$_DFFE_PP_/D from mac_rx_data[58]
    13.1  u_register_file.ack_delay[2]$_SDFFE_PP0P_/SI from u_connection_engine.done_rcv_nxt[6]$_DFFE_PP_/QN
    13.1  u_register_file.byte_full[6][2]$_SDFF_PP0_/SI from u_transmit_encapsulator.held_word[53]$_DFFE_PP_/QN
    13.2  u_fabric_port.beat_data[54]$_DFF_P_/D from axi_rdata[54]
    13.3  u_clock_control.awake_receive$_SDFF_PP1_/SI from u_receive_parser.state[2]$_SDFFE_PP0P_/QN
    13.3  u_state_store.receive_word[116]$_DFFE_PP_/SI from u_transmit_encapsulator.deadline_value[12]$_DFF_P_/QN
    13.3  u_fabric_port.beat_data[84]$_DFF_P_/D from axi_rdata[84]
    13.3  u_register_file.counters[8][5]$_SDFFE_PP0P_/SI from u_read_buffer.queue_data[1][112]$_DFFE_PP_/QN
    13.4  u_state_store.u_receive_state_ram.u_macro/wd_in[52] from u_connection_engine.request_data[52]$_DFFE_PP_/QN

After the ECO, the twenty worst at FF in func mode as the sign-off read
them in the release run (its report timing/func/FF/hold.rpt, read with
scripts/hold_paths.py; launch and capture are the clock arrivals at the
start and end registers, "port" a path from an input). Shift mode at FF
gives the same twenty::

      slack  launch  capture   hold  endpoint / startpoint (ps)
       16.0   142.6    171.4    6.4  u_connection_engine.stage_snd_nxt[7]$_DFFE_PP_ / u_connection_engine.frame_ack[1][5]$_DFFE_PP_
       16.0   138.1    165.6    7.5  u_connection_engine.open_flags[158]$_SDFFE_PP0P_ / u_connection_engine.decision_accept$_SDFFE_PP0P_
       16.0   141.5    167.3    7.3  u_retransmit_manager.fifo_data[0][23]$_DFFE_PP_ / u_transmit_encapsulator.tx_data[59]$_DFFE_PP_
       16.0   137.1    164.6    5.5  u_fabric_port.u_request_crossing.storage[3][44]$_DFFE_PP_ / u_fabric_port.u_request_crossing.storage[2][33]$_DFFE_PP_
       16.0    port     76.0    4.3  u_fabric_port.beat_data[76]$_DFF_P_ / axi_rdata[76]
       16.0    port     76.0    4.0  u_fabric_port.beat_data[24]$_DFF_P_ / axi_rdata[24]
       16.1   141.4    170.4    6.5  u_connection_engine.frame_word[0][3]$_DFFE_PP_ / u_connection_engine.owed_time[2][2]$_DFFE_PP_
       16.1    port     76.0    4.0  u_fabric_port.beat_data[2]$_DFF_P_ / axi_rdata[2]
       16.2    port     77.1    5.5  u_fabric_port.read_beat_valid$_DFF_P_ / axi_rvalid
       16.2    port     76.3    5.0  u_fabric_port.beat_data[48]$_DFF_P_ / axi_rdata[48]
       16.2    68.5     81.4    7.3  u_mac_rx_fifo.in_word[32]$_DFFE_PP_ / u_mac_rx_fifo.in_word[30]$_DFFE_PP_
       16.3    71.8     83.8    6.3  u_ring_node.access_address[15]$_DFFE_PP_ / u_ring_node.access_address[6]$_DFFE_PP_
       16.5    port     80.7    6.6  u_mac_rx_fifo.in_word[111]$_DFFE_PP_ / mac_rx_data[111]
       16.6    68.5     81.3    7.3  u_mac_rx_fifo.in_word[101]$_DFFE_PP_ / u_mac_rx_fifo.in_word[34]$_DFFE_PP_
       16.6    port     80.0    7.0  u_mac_rx_fifo.in_word[126]$_DFFE_PP_ / mac_rx_data[126]
       16.6    port     80.7    6.6  u_mac_rx_fifo.in_word[105]$_DFFE_PP_ / mac_rx_data[105]
       16.6    71.7     83.7    6.2  u_ring_node.ring_out_data[11]$_DFFE_PP_ / u_ring_node.ring_out_data[9]$_DFFE_PP_
       16.9    71.5     82.8    6.3  u_ring_node.ring_out_data[2]$_DFFE_PP_ / u_ring_node.ring_out_data[14]$_DFFE_PP_
       17.5    71.6     83.7    6.1  u_ring_node.access_address[13]$_DFFE_PP_ / u_ring_node.in_data[12]$_DFFE_PP_
       18.3    70.8     80.2   11.3  u_reset_control.u_reset_ring.stage2$_DFF_PN0_ / u_reset_control.u_reset_ring.stage1$_DFF_PN0_

The ECO added 179 delay buffers. Setup at SS read 55.8 ps before and after
it in the ECO's own session, and the sign-off read +56.2 ps, as in run 016,
so the ECO cost no setup.

Not met or not run
------------------

- Nothing of the targets is missed, and ``signoff/pending`` is empty.
- The seed study judged each seed with the sign-off's slack and routing
  checks only. The whole sign-off ran on the default seed alone.
- Hold at FF is +16.0 ps, 1 ps over the flow's margin of 15 ps, in the
  block and at the AXI and MAC inputs. The 4 to 6 ps that flat timing at a
  top lost against a block alone, in the sign-off command's notes on
  closing (not a run of this block), would take them to 10 to 12 ps.
- The probes of the cause and of the view difference (sessions on seed 4's
  database and on run 016's views) were run by hand and not kept.
- The sign-off's extraction still reads the trunk's wide wires at the
  resistance of minimum-width wires (run 016).
- Flat timing at the top level was not run, and figures through the SRAMs
  rest on their typical-only views and are estimates.
- The flow's own final report still reads one SPEF for both corners with
  the router's extraction. No figure in the documents is taken from it.
