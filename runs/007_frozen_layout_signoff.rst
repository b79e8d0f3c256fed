007 Layout of the frozen RTL and the whole sign-off
===================================================

The RTL of commit 4eddfb4 with the planned clock tree and the 20% slew margin
(commit 459a1b4) was laid out from an empty folder to GDS on 8 threads in
about four minutes (``make gds BUILD=build/final``). A second build from
another empty folder gave a byte-identical final DEF and netlist, so the
project's own checks were run on that copy and the sign-off command on the
first. This outline is the one fixed at RTL freeze.

Layout
------

=====================================  =========================================
figure                                 value
=====================================  =========================================
die (bounding box)                     277.344 x 221.940 um, notch from
                                       (166.320, 133.380)
core area of the L                     49,583 um2
utilization on the L                   52.1% placed, 53.1% final
placed instances                       64,440 (buffers, taps and fill left out)
SLVT share of cells                    3.4%
setup / hold, flow's own               +91.8 ps (SS) / +10.8 ps (FF), TNS 0
global route overflow                  123 tracks on 118 edges, at the bank
                                       channel mouths
router markers after detailed routing  0
=====================================  =========================================

Clocks (``make clock-reports``, routed DEF with the flow's extracted SPEF)
--------------------------------------------------------------------------

========  ===================  ===================
clock     SS insertion / skew  FF insertion / skew
========  ===================  ===================
core_clk  291.4 / 51.1 ps      203.9 / 47.6 ps
mac_clk   153.7 / 9.5 ps       99.5 / 8.3 ps
fab_clk   127.9 / 23.7 ps      85.0 / 19.9 ps
ring_clk  80.1 / 1.3 ps        48.3 / 1.4 ps
========  ===================  ===================

Of 12,379 core_clk flops, 10,688 (86.3%) sit behind the four regional gates.
Enable slack against each gate's own clock arrival at SS, setup and hold:
command +574.6 and +274.6 ps, connection +550.3 and +298.5 ps, receive +585.4
and +260.3 ps, transmit +609.1 and +240.7 ps.

Sign-off
--------

``signoff run signoff/gibbon_toe.toml -j 8 -D build=build/final`` on the
layout of 459a1b4 (the RTL of 4eddfb4). Excerpt of its output, notes left out::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 82 s
    PASS  placement    4 of 4 items passed, 86 s
    PASS  structure    7 of 7 items passed, 97 s
    PASS  design       14 of 14 items passed, 121 s
    PASS  coverage     3 of 3 items passed, 130 s
    PASS  grid         7 of 7 items passed, 147 s
    PASS  crossings    8 of 8 items passed, 284 s
    PASS  equiv        6 of 6 items passed, 397 s
    PASS  lvs          7 of 7 items passed, 585 s
    FAIL  electrical   12 of 13 items passed, 652 s
            fail port_buffers: 7 ports meet logic with no buffer or pad between: mac_rx_data[108], mac_rx_data[13], ...
    PASS  parasitics   3 of 3 items passed, 654 s
    PASS  slack        42 of 42 items passed, 664 s
    PASS  corners      11 of 11 items passed, 665 s
    PASS  macros       15 of 15 items passed, 1024 s
    PASS  bench        17 of 17 items passed, 1098 s
    PASS  rtl          6 of 6 items passed, 1634 s
    PASS  routing      5 of 5 items passed, 1682 s
    PASS  constrained  19 of 19 items passed, 2220 s
    FAIL  clocks       26 of 28 items passed, 2220 s
            fail slew/func/TT: 70.864 ps (at most 60), u_payload_buffer.speculative_pointer[4]$_DFFE_PP_/CLK; 62 of 14897 pins over
    PASS  exceptions   3 of 3 items passed, 2220 s
    PASS  sdc          23 of 23 items passed, 2221 s
    PASS  gatesim      22 of 22 items passed, 2452 s
    PASS  power        6 of 6 items passed, 2537 s
    PASS  ir           2 of 2 items passed, 3035 s

Static drop at the workload's power, fed over every M9 strap (the command's
default, since no bump map is given): 9.92 mV (1.42%) on VDD and 11.4 mV
(1.63%) on VSS.

The rest of the run::

    FAIL  drc          3 of 5 items passed, 3437 s
            fail rule/M7.W.2: 180 of 'Max. horizontal width of M7 : 640nm' at (70.96, 207.87) ... and 177 more
            fail rule/V6.S.1-2-3: 2029 of 'Min. spacing between V6 : 45nm' at (74.00, 208.37) ... and 2026 more
    PASS  mutants      2 of 2 items passed, 3486 s
    PASS  goals        2 of 2 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL gibbon_toe (not signed off): 25 passed; failed: drc, clocks, electrical, record

Figures of the run: power 100.5 mW, setup slack +97.8 ps and hold slack
+10.8 ps over all modes and corners, 63,426 timed endpoints, 61,012 cells
after synthesis.

Both DRC rules fail in the grid's via stacks between the M6 straps and the
M8 and M9 mesh, which the flow's own checks do not see. The command's hint
for V6 is a wider cut pitch on that connection; the M7 markers are the
landing pads of the same stacks. This was not mended in this run.

Own checks
----------

The placement check passed all its items, the target check met utilization
and the SLVT share and missed the instance count (a listed open item), and
the clock reports met every target.

``make check targets clock-reports scan-sim xcheck views views-check`` on
the second, identical build::

    utilization on the L: 53.1% (cells, taps and macros; fill and decap left out)
    SLVT share: 2428 of 71836 cells, 3.4% (taps, fill and decap left out)
    placed instances: 64440 standard cells, buffers, taps and fill left out
    MISS placed instances within 10% of 50000
    Gated share: 10688 of 12379 core_clk flops, 86.3% (at least 85%) met
    SCAN 8 passed, 0 failed
    XCHECK 0 unknown samples on 0 of 11 control outputs

Every hand-off view was written and read back.

Not met or not run
------------------

- The clock-pin slew at the typical corner (62 pins of the receive tree at up
  to 70.9 ps against 60) and seven mac_rx_data ports without a buffer, whose
  buffers repair had folded into the gates behind them. Commit acec85d holds
  the tree to 70 ps at register pins at the slow corner and keeps port
  buffers from repair; its layout (run 008) was judged by part of the
  sign-off only.
- Global routing leaves overflow at the mouths of the bank channels, where
  1,046 bank pins meet, although detailed routing clears it. The bank read
  registers are not placed in the channels, as the plan intends.
- The placed instance count is 29% over the plan's estimate.
- The record check has no runs/signoff.csv: the whole run was not repeated
  with ``--record``.
- The router did not keep the trunk's double-width rule (run 003).
- ``make signoff`` as one command was not run; its steps were run one by one
  as above.

Run 008: slew aim and kept port buffers
---------------------------------------

Commit acec85d aims the tree at 70 ps at register clock pins at the slow
corner and keeps every buffer on a port's net from repair. Its layout was
built from an empty folder (``make gds BUILD=build/final3``) and judged by
part of the sign-off (``--only placement,routing,slack,clocks,electrical,equiv``):

::

    PASS  placement    4 of 4 items passed, 96 s
    PASS  equiv        6 of 6 items passed, 683 s
    PASS  electrical   13 of 13 items passed, 683 s
    PASS  slack        42 of 42 items passed, 686 s
    PASS  routing      5 of 5 items passed, 1443 s
    FAIL  clocks       26 of 28 items passed, 1724 s
            fail slew/func/TT: 92.079 ps (at most 60), u_read_buffer.read_pointer[2]$_DFFE_PP_/CLK; 93 of 14897 pins over

The port buffers are fixed, but the slew aim made the clock-pin slew worse:
92.1 ps on 93 pins, now at read_buffer's read side, which hangs on the
transmit gate 130 um from it (run 003 found the same branch latest). The aim
was taken out again (commit after acec85d), so the tree is the one of run
007; that combination has not been laid out and judged as a whole. The flow's
own setup slack fell from +91.8 to
+25.4 ps, because the kept port buffers can no longer be resized; sign-off's
slack still passes in every mode and corner. Global routing left 110 tracks
of overflow on 106 edges.
