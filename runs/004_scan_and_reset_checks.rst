004 Scan shift and reset checks
===============================

We laid out the RTL of commit 6d52e90 again in a build folder of our own (``make gds BUILD=build/scan
NUM_CORES=4``, 6 minutes 30 seconds on 4 threads) and ran three of the project's own checks on it: a
shift simulation of the routed netlist through all eight scan chains, a four-state simulation of the
RTL through reset, and the script for the targets that sign-off does not measure. The routed netlist
is bit for bit the one of the first layout, and the scan report gives the same eight chains with
14,222 scan flops.

Scan shift
----------

``make scan-sim`` simulates ``6_final.v``, the netlist written from the final database, on the kit's
Verilog cell models with their specify blocks off, so the netlist has no delays. The kit models only
RVT cells, so the LVT and SLVT cells run on renamed run-time copies of the same models. The macros
run on the models in ``tb/models``. The testbench holds test_mode and scan_en at 1 and the resets
released, and runs all four clock pins at 100 MHz with different phases. Each chain gets a walking 1
between 16 zeros on either side, then a PRBS-23 run 64 bits longer than the chain. scan_out is
compared on every falling edge after exactly the chain's length of rising edges, inverted when the
chain report gives an odd number of inversions. The output must also be unknown before the pattern
has flushed the chain, which shows that the run started from unknown flops.

=====  ========  =====  ==========  ============  ==========
Chain  Clock     Flops  Inversions  Bits checked  Mismatches
=====  ========  =====  ==========  ============  ==========
0      core_clk  2378   2378        2475          0
1      core_clk  2379   2379        2476          0
2      core_clk  2379   2379        2476          0
3      core_clk  2379   2379        2476          0
4      core_clk  2379   2379        2476          0
5      mac_clk   1086   1086        1183          0
6      fab_clk   1118   1118        1215          0
7      ring_clk  124    124         221           0
=====  ========  =====  ==========  ============  ==========

The run took about 5 seconds and ended ``SCAN 8 passed, 0 failed``.

``make scan-sim-bad`` swaps the SI nets of the two flops in the middle of chain 3 in a copy of the
netlist, which takes one flop out of the chain and loops it on itself. The simulator exited with 1,
and only chain 3 failed::

    chain 3: SI of u_retransmit_manager.replay_next[5]$_DFFE_PP_ (net13277) and u_retransmit_manager.queue_sequence[2][17]$_DFFE_PP_ (_012926_) swapped
    SCAN chain 3 bit 0: scan_out 0, expected 1
    SCAN chain 3 on core_clk, 2379 flops, 2379 inversions: 2476 bits checked, 1294 mismatches
    SCAN 7 passed, 1 failed

Reset from an unknown start
---------------------------

``make xcheck`` runs the RTL in four states, with every register and memory unknown at the start and
all four resets asserted from time 0. The pins are released one at a time (rst_fab_n, rst_mac_n,
rst_core_n, rst_ring_n, about 100 ns apart), and then each reset is asserted alone for 20 cycles of
its clock and released again. After every release the testbench waits at least 400 cycles of that
domain's clock. Inputs stay idle. These one-bit outputs are sampled on every falling edge of their
clock, from the first release of their domain's reset to the end of the run:

========  ==============================================================  ======
Domain    Outputs                                                         Cycles
========  ==============================================================  ======
mac_clk   mac_rx_ready, mac_tx_valid, mac_tx_last, mac_tx_error           7,626
fab_clk   axi_awvalid, axi_wvalid, axi_wlast, axi_arvalid, axi_bready,    9,862
          axi_rready
ring_clk  ring_out_valid                                                  957
========  ==============================================================  ======

No sample was unknown, and the run took under a second. We ran it on the RTL of commit 6d52e90 and
again on the working tree of the same day with its uncommitted RTL changes, with the same result.

``make xcheck-bad`` patches a copy of the RTL and must see an unknown output. Both cases failed as
they should, on both RTL versions:

- ``xcheck_no_tx_last_reset`` removes the reset of mac_tx_last. ``XCHECK mac_tx_last is x at
  301.171 ns, mac domain``, and it stayed unknown in all 7,626 samples.
- ``xcheck_gates_shut_in_reset`` brings back the fault of finding R7 of the design review. The enables
  of the regional gates clear in reset and ignore the crossing resets, so the gated flops get no edge
  while in reset.
  ``XCHECK mac_rx_ready is x at 407.411 ns, mac domain``, just after the core reset ends, because the
  receive crossing's core half is still unknown.

Targets
-------

``make targets`` runs ``scripts/check_targets.py`` on the final DEF, or on the placed DEF where no
final one exists. Utilization is computed by the placement check's own code on the core area of the
L, and is judged against 54% with that check's band of 4 points. The SLVT share counts every
standard cell except taps, fill and decap. An instance is counted when it is a standard cell placed
in the layout, except buffers (BUF and HB masters), taps, fill and decap, and the ten macros are
counted apart. The plan's estimate is about 50,000 placed instances, which the script reads as
within 10%. Note that the record of the first synthesis counted repair buffers in. The script prints
that count too.

==========================  ==============  ==============  ==============  =======
Target                      Bar             Placed          Final           Verdict
==========================  ==============  ==============  ==============  =======
Utilization on the L        54 +- 4%        52.4%           53.7%           met
SLVT share of cells         at most 35%     1.9%            4.5%            met
Placed instances            50,000 +- 10%   63,125 (+26%)   63,470 (+27%)   missed
==========================  ==============  ==============  ==============  =======

With buffers the placed count is 66,277, beside 3,152 buffers, 7,596 taps and the 10 macros. The
count was already 20% over the plan after synthesis, and every MAC FIFO depth in the accepted range
is over it, so the miss stands in ``signoff/pending``.

``make targets-bad`` gives the script three altered copies of the DEF, each of which must miss its
own target alone:

- ``def_units_1100`` reads the layout at 1,100 database units a micron, so the L shrinks and the
  cells, sized in the LEF, do not.
- ``def_all_slvt`` swaps every RVT and LVT cell for its SLVT twin.
- ``def_half_cells`` removes every standard cell on an even line of the component list.

All three missed, each with exit code 1 and one miss::

    utilization on the L: 65.0% (cells, taps and macros; fill and decap left out)
    MISS utilization on the L within 54.0 +- 4.0%
    SLVT share: 71378 of 71378 cells, 100.0% (taps, fill and decap left out)
    MISS SLVT share at most 35.0%
    placed instances: 31737 standard cells, buffers, taps and fill left out
    MISS placed instances within 10% of 50000

Commands
--------

The working tree held other engineers' uncommitted RTL and flow changes during these runs. To keep
the content stamps from starting a new layout, the checks on the layout were run with make's ``-o``
on the database that they read. The RTL of commit 6d52e90 was copied out with ``git show`` into
``build/scan/rtl_head``.

::

    make gds BUILD=build/scan NUM_CORES=4
    make scan-sim scan-sim-bad BUILD=build/scan NUM_CORES=4 -o build/scan/results/asap7/gibbon_toe/base/6_final.odb
    make xcheck xcheck-bad BUILD=build/scan RTL="$(ls build/scan/rtl_head/*.sv)"
    make xcheck xcheck-bad BUILD=build/scan
    make targets targets-bad BUILD=build/scan NUM_CORES=4 -o build/scan/results/asap7/gibbon_toe/base/6_final.odb
    make def BUILD=build/scan NUM_CORES=4 -o build/scan/results/asap7/gibbon_toe/base/3_place.odb
    make targets BUILD=build/scan NUM_CORES=4 TARGETS_DEF=build/scan/gibbon_toe_placed.def \
      -o build/scan/results/asap7/gibbon_toe/base/3_place.odb

Not covered
-----------

- Only shift was simulated. No capture cycle ran, so the functional D paths through the scan flops,
  the scan_en switch and the test_mode path through the reset synchronizers are not exercised.
- The netlist ran without delays, so hold on the shift paths (QN to SI) is not judged here. Shift
  mode timing is sign-off's, and was not run on this layout.
- The shift simulation was not tried in Verilator, which does not take the primitive tables of the
  kit's cell models.
- The reset simulation keeps every input idle. Unknowns that only traffic would carry to an output,
  and the wide data outputs, are not judged.
- The reset simulation ran on the RTL only, not on a netlist.
- The instance band of 10% is the project's reading of "about 50,000". The figure is a miss under
  any band narrower than 26%.
