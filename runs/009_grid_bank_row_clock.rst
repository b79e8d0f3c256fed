009 Grid, bank row and clock-pin slew
=====================================

This run took the open items of run 007 one by one: the grid's DRC markers,
the clock-pin slew at the typical corner, the global-route overflow, the
trunk's rule and, found on the way, a scan enable slew. Twelve layouts were
built on 8 threads (about 3 to 5 minutes each to GDS), each from the previous
one's stage results where its inputs allowed (the stage sums decide). The
first, 009a, was built from an empty folder at commit 165f7b7, the state of
run 007's flow with the port buffers kept.

Clock-pin slews at the typical corner were read in openroad with the TT
Liberty of the cells and the flow's extracted SPEF, every clock pin of every
cell. Sign-off extracts on its own; on the one net read both ways (the scan
enable net of 009h at SS) the flow's SPEF gave 333.1 ps and sign-off's 326.9.
Slacks are the flow's own.

Layouts
-------

=====  ===========================================  ==========  ========  ==============================
name   change                                       overflow    setup     what it showed
                                                    (first      (flow)
                                                    route)
=====  ===========================================  ==========  ========  ==============================
009a   none (commit 165f7b7)                        110         +25.4     four leaf nets over 55 ps at
                                                                          TT, worst 111.4 ps, each with
                                                                          SRAM clock pins on it 8 to
                                                                          75 um from the leaf driver
009b   M7 straps in the grid; bank channels 24 um;  209         +93.1     overflow at the foot of the
       a buffer for each SRAM clock pin                                   channels, on M6 over the banks
009c   009b and the trunk rule at 160 nm on M6      232         +107.0    the trunk's 86 um M7 run is
       and M7                                                             drawn at the rule's width, no
                                                                          longer as a taper
009d   009c and the banks upside down (commit       30          +57.2     overflow on M6 over the top of
       f37b1fc)                                                           bank 1; worst TT clock-pin
                                                                          slew 39.2 ps
009e   009d, read register fenced above the middle  44          +45.9     overflow moved to bank 2's
       banks, state SRAMs 4 um higher                                     edge and the state SRAMs; not
                                                                          kept
009f   009d with 100 rounds of congestion repair    30          \-        unchanged: the router stops
                                                                          once every edge over the
                                                                          adjusted capacity has free
                                                                          tracks
009g   009d with 15% of M6 in reserve               7           +56.3     3 edges after repair
009h   009g and design repair after global          7           +56.3     commit ca602c6; 0 router
       routing                                                            markers
009i   009h and the bank mux's first level fenced   8           +90.8     4 edges after repair
       in its pair's channel
009j   009i and the read register fenced above      21          \-        13 edges after repair; not
       the middle banks                                                   kept
009k   009i and the held ports released for the     8           +91.2     no slew over a limit, but the
       last repair                                                        fences keep every other cell
                                                                          out of the channels: the bank
                                                                          clock buffers were pushed to
                                                                          the mouths, 84 um from their
                                                                          pins, and reached 95.8 ps at
                                                                          TT; fences dropped
009l   009h and the held ports released for the     7           +58.0     commit 2526cba: 3 edges after
       last repair                                                        repair, 0 router markers,
                                                                          worst slew 253 ps at SS,
                                                                          worst TT clock-pin slew
                                                                          39.2 ps
=====  ===========================================  ==========  ========  ==============================

Diagnosis
---------

- **DRC.** In run 007 the grid joined the M9 straps to the M6 straps by via
  stacks whose M7 pads were as wide as the M9 strap (1.6 um, past M7's
  0.64 um maximum), and pdngen's M6 to M7 bars stood 34 nm apart. M7 straps
  of 0.544 um now run under the M9 straps, M6 joins them with a cut pitch of
  0.34 by 0.08 um, and M8 runs every 10.8 um.
- **Clock-pin slew.** Every leaf net over the limit had SRAM clock pins
  joined to it after the tree, up to 75 um from its driver. Each SRAM clock
  pin now has its own buffer beside it, on the net above the nearest leaf
  buffer.
- **Overflow.** The overflow of run 007 was not at the channel mouths: it was
  on M6 over the foot of the banks, where the read data pins were. The bank
  mux's first level joins the two banks of a pair, and the second level joins
  the pairs, so about 256 wires cross from one channel to the other, and over
  a bank M6 is the only horizontal layer. Turned upside down, the banks bring
  the read pins to the top of the row; the crossing then runs over the top
  37 um and overflowed by 30 tracks, each edge with free tracks. With 15% of
  M6 in reserve rather than 25% (M6 has no cell pins), 3 edges stay 1 track
  over. Fences for the mux and the register moved the crossing but did not
  end it, and kept all other cells out of the channels, so they were dropped.
- **Trunk rule.** M6 and M7 allow widths of 32, 160, 288, 416 and 544 nm, and
  the deck forbids even multiples of the minimum width, so the router had
  drawn the whole trunk as a minimum-width taper under the double-width rule.
  At 160 nm the rule holds.
- **Scan enable slew.** The flow holds scan_en and test_mode by case
  analysis, and repair leaves a held net's slew alone, so an INVx2 left by
  timing repair drove 12 SE pins over 94 um. Sign-off read 326.9 ps against
  320 there on layout 009h. Design repair after global routing now runs with
  both ports released.

Sign-off of layout 009d
-----------------------

``signoff run signoff/gibbon_toe.toml -j 8 -D build=... --out ...`` on layout
009d (commit f37b1fc), 49 minutes. Excerpt, notes left out::

    PASS  placement    4 of 4 items passed, 122 s
    PASS  equiv        6 of 6 items passed, 412 s
    FAIL  electrical   11 of 13 items passed, 621 s
            fail slew/func/SS: 10 pins over; worst u_reset_control.u_tx_handshake.far_request_out$_DFF_P_/SE 0.3426 ns (at most 0.32), ...
            fail slew/shift/SS: 10 pins over; worst u_reset_control.u_tx_handshake.far_request_out$_DFF_P_/SE 0.3426 ns (at most 0.32), ...
    PASS  slack        42 of 42 items passed, 637 s
    PASS  lvs          7 of 7 items passed, 742 s
    PASS  routing      5 of 5 items passed, 1535 s
    FAIL  clocks       28 of 29 items passed, 2019 s
            fail pending/slew/*/TT: nothing fails under the pending row gibbon_toe:clocks:slew/*/TT: remove the row
    PASS  ir           2 of 2 items passed, 2244 s
    FAIL  drc          3 of 5 items passed, 2941 s
            fail pending/rule/M7.W.2: nothing fails under the pending row gibbon_toe:drc:rule/M7.W.2: remove the row
            fail pending/rule/V6.S.1-2-3: nothing fails under the pending row gibbon_toe:drc:rule/V6.S.1-2-3: remove the row
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL gibbon_toe (not signed off): 25 passed; failed: drc, clocks, electrical; open: record

The other 21 checks passed. DRC and the clock-pin slew at the typical corner
are clean: only their pending rows failed, since nothing failed under them.
Figures of the run: setup slack +64.5 ps, hold slack +6.6 ps over all modes
and corners, cell area 11,050 um2.

``signoff run ... --only electrical,slack`` on layout 009h (commit ca602c6):
electrical failed with 6 SE pins of the reset handshakes at up to 326.9 ps at
SS (the repair after global routing had not seen them, for the reason
above); slack passed, setup +64.0 ps and hold +8.8 ps.

Own checks on layout 009h
-------------------------

``make clock-reports targets``: core_clk insertion 289.5 ps and skew 55.3 ps
at SS, 179.1 and 31.1 ps at FF; mac_clk 145.6 / 6.3, fab_clk 154.2 / 30.5,
ring_clk 89.2 / 2.7 ps at SS; transmit gate to leaf 199.8 ps at SS (budget
230); 86.3% of core_clk flops gated; enable slack at SS at least +582.0 ps
setup and +236.5 ps hold; utilization on the L 53.2%, SLVT 3.1%, placed
instances 64,168 (a miss against the plan's 50,000, listed).

Not run or not met
------------------

- The whole sign-off of layout 009l is run 010.
- Global routing still ends 3 tracks over the adjusted capacity on 3 edges.
- The layouts 009e, 009f, 009i, 009j and 009k were judged by their
  global-route and flow reports only.
