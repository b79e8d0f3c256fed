Runs
====

One row for each run that decided something. Slacks are the flow's own at the
slow corner (setup) and fast corner (hold), func mode, unless the record says
otherwise. Area is standard-cell area in um2 from the layout database
(synthesis area for synthesis-only rows). Each record gives its commands and
what went unchecked.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area
   * - `001 <001_first_synthesis.rst>`_
     - f447ce9
     - synthesis
     - -25 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 59,616
     - \-
   * - `002 <002_first_layout.rst>`_
     - f447ce9
     - GDS
     - +52 placed, +78 routed
     - 0
     - +4.6
     - 119 tracks at global route, routed clean
     - 0 router markers
     - 66,277 placed
     - 11,034 (standard cells and taps)
   * - `003 <003_clock_tree.rst>`_
     - 6d52e90
     - routed and finished
     - +96 routed
     - 0
     - +3.5
     - 152 tracks at global route, routed clean
     - 0 router markers
     - 66,277 placed
     - 11,021 (standard cells and taps)
   * - `004 <004_scan_and_reset_checks.rst>`_
     - 6d52e90
     - scan and reset checks
     - \-
     - \-
     - \-
     - \-
     - \-
     - 63,125 placed
     - \-
   * - `005 <005_ci_and_equivalence.rst>`_
     - 8a0639a
     - CI through placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `006 <006_bench_and_rtl_fixes.rst>`_
     - 4eddfb4
     - bench, coverage, mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - 61,012 synthesized
     - \-
   * - `007 <007_frozen_layout_signoff.rst>`_
     - 459a1b4
     - GDS, whole sign-off
     - +91.8 flow, +97.8 sign-off
     - 0
     - +10.8
     - 123 tracks
     - 2,209 DRC markers, 0 router markers
     - 64,440 placed
     - 11,024
   * - `008 <007_frozen_layout_signoff.rst>`_
     - acec85d
     - GDS, part of sign-off
     - +25.4 flow
     - 0
     - +9.6
     - 110 tracks
     - not run
     - 80,475 with taps
     - \-
   * - `009 <009_grid_bank_row_clock.rst>`_
     - f37b1fc to 2526cba
     - GDS (12 layouts), whole sign-off of one
     - +57.2 flow, +64.5 sign-off (f37b1fc)
     - 0
     - +6.6 sign-off (f37b1fc)
     - 232 to 7 tracks at the first route
     - 0 DRC markers (f37b1fc), 0 router markers
     - 64,168 placed
     - 11,050
   * - `010 <010_make_signoff.rst>`_
     - f871db0
     - make signoff from a clean checkout, GDS and whole sign-off
     - +58.0 flow, +65.6 sign-off
     - 0
     - +8.4 flow, +8.1 sign-off
     - 7 tracks at the first route, 3 after repair
     - 0 DRC markers, 0 router markers
     - 64,168 placed
     - 11,055
   * - `011 <011_overflow_study.rst>`_
     - 4114363
     - global route (21 layouts, seeds 1 to 3)
     - \-
     - \-
     - \-
     - 0 to 18 edges at the first route, 0 to 13 after repair, on unchanged settings
     - \-
     - \-
     - \-
   * - `012 <012_ack_fix_signoff.rst>`_
     - f8d12d6
     - make signoff from a clean checkout, GDS and whole sign-off
     - +61.9 flow, +65.4 sign-off
     - 0
     - +7.3 flow, +7.8 sign-off
     - 7 tracks at the first route, 7 after repair
     - 0 DRC markers, 0 router markers
     - 63,677 placed
     - 10,943
   * - `013 <013_bank_mux_regions.rst>`_
     - 710b108
     - global route (32 layouts, seeds 1 to 5), then make signoff from a clean checkout, GDS and whole sign-off
     - +84.0 flow, +91.5 sign-off
     - 0
     - +5.5 flow, +4.6 sign-off
     - 0 at the first route and after repair (kept settings, seeds 1 to 4; 2 edges on seed 5)
     - 0 DRC markers, 0 router markers
     - 64,108 placed
     - 11,006
   * - `014 <014_hold_and_seed_five.rst>`_
     - 43bff39
     - global route (18 layouts, seeds 1 to 5, five of them stopped in placement), ECO and sign-off timing on the default seed, then make signoff from a clean checkout, GDS and whole sign-off
     - +51.2 flow, +56.3 sign-off
     - 0
     - +23.0 flow, +16.2 sign-off
     - 0 at the first route and after repair on seeds 1 to 5
     - 0 DRC markers, 0 router markers
     - 63,973 placed
     - 11,137
   * - `015 <015_release.rst>`_
     - a6ca75e
     - release 1.0: make signoff from a clean checkout, GDS, hand-off views read back and whole sign-off
     - +51.2 flow, +56.3 sign-off
     - 0
     - +23.0 flow, +16.2 sign-off
     - 0 at the first route and after repair
     - 0 DRC markers, 0 router markers
     - 63,973 placed
     - 11,137
   * - `016 <016_extraction_and_release.rst>`_
     - 66e1018
     - release 1.1: the hold ECO and the views on sign-off's extraction, make signoff with the release bars from a clean checkout, GDS, hand-off views read back and timed against flat timing, whole sign-off
     - +55.8 flow, +56.2 sign-off
     - 0
     - +16.0 flow, +15.6 sign-off
     - 0 at the first route and after repair
     - 0 DRC markers, 0 router markers
     - 63,973 placed
     - 10,955
   * - `017 <017_port_budgets_in_the_eco.rst>`_
     - 4248ebe
     - seeds 1 to 5 through the hold ECO and the sign-off's timing, the ECO at the fast corner alone; make signoff with the record and then with the release bars from clean checkouts, GDS, hand-off views read back, whole sign-off
     - +55.8 flow, +56.2 sign-off
     - 0
     - +16.0 flow, +16.0 sign-off
     - 0 at the first route and after repair, on seeds 1 to 5
     - 0 DRC markers, 0 router markers
     - 63,973 placed
     - 10,955
   * - `018 <018_checks_views_and_release.rst>`_
     - 968dead
     - own checks for hold at FF and coverage levels, self-contained constraints, three bench cases, DRC draws on seeds 2 to 4; make signoff with the record from a clean checkout, then release 1.3 with the release bars
     - +55.8 flow, +56.2 sign-off
     - 0
     - +16.0 flow, +16.0 sign-off
     - 0 at the first route and after repair
     - 0 DRC markers (four draws), 0 router markers
     - 63,973 placed
     - 10,955
   * - `019 <019_fanout_checks_and_release.rst>`_
     - fd191e8
     - fanout limit of 64 in the sign-off (a scratch layout with the limit in synthesis overflowed), bad cases for the items of eight checks but three, settled port behaviours and new bench cases, DRC draws on seeds 5 to 12; make signoff with the record from a clean checkout, then release 1.4 with the release bars
     - +55.8 flow, +56.2 sign-off
     - 0
     - +16.0 flow, +16.0 sign-off
     - 0 at the first route and after repair (the scratch layout: 11 edges over at the last route)
     - 0 DRC markers (twelve draws), 0 router markers
     - 63,973 placed
     - 10,955
   * - `020 <020_close_sweep_and_rebuild.rst>`_
     - 017ed45
     - bench case for a close during its own replay (a copy without the walk's cancel fails); the same final DEF rebuilt on a new machine; make signoff with the record from a clean checkout of the closing commit
     - +55.8 flow, +56.2 sign-off
     - 0
     - +16.0 flow, +16.0 sign-off
     - 0 at the first route and after repair
     - 0 DRC markers, 0 router markers
     - 63,973 placed
     - 10,955
   * - `021 <021_port_defects_and_new_layout.rst>`_
     - 8ae703e
     - eleven defects at the ports of release 1.4 mended with a bench case each, MAC_FIFO_DEPTH 10 for the receive word rate, new layout; make signoff with the record from a clean checkout (SIGNOFF PASS, the send share with both directions missed at 95.5%)
     - +45.9 flow and sign-off
     - 0
     - +16.0 flow, +15.85 sign-off
     - 0 at the first route and after repair
     - 0 DRC markers, 0 router markers
     - 76,502 placed
     - 12,847
   * - `022 <022_window_hold_and_send_share.rst>`_
     - a80043d
     - four defects at the ports of run 021's RTL mended with a bench case each (a control frame rolled back after a fab reset, a DATA_READ chosen before its data holding control frames, one host's window holding the command queue, the send share with both directions raised to 99.6%), new layout; make signoff with the record from a clean checkout (SIGNOFF PASS, 10 of 11 steps, views-check misses the input hold of axi_wready)
     - +34.6 flow, +35.0 sign-off
     - 0
     - +16.0 flow, +15.99 sign-off
     - 0 at the first route and after repair
     - 0 DRC markers, 0 router markers
     - 77,708 placed
     - 12,961
   * - `023 <023_reply_pool_and_read_queue.rst>`_
     - bf6a003
     - a REPLY waiting for its window moved to an 8-entry wait pool, reads issued on their command's room, read queue of 16, send share with both directions on a second mix; new layout at placement density 0.52; make signoff with the record from a clean checkout (SIGNOFF PASS, 11 of 11 steps)
     - +30.7 flow, +41.4 sign-off
     - 0
     - +15.92 sign-off
     - 0 at the first route and after repair
     - 0 DRC markers, 0 router markers
     - 79,530 placed
     - 13,393
   * - `024 <024_fab_reset_reply_and_full_pool.rst>`_
     - bbb687c
     - a read with SLVERR whose REPLY was lost to a fab reset now answered by the flush, the cut read's REPLY built first; the full wait pool not mended, its case outside the sign-off's runs; new layout; make signoff with the record from a clean checkout (SIGNOFF PASS, 11 of 11 steps)
     - +41.0 flow, +41.7 sign-off
     - 0
     - +16.0 flow, +15.92 sign-off
     - 0 at the first route and after repair
     - 0 DRC markers, 0 router markers
     - 79,967 placed
     - 13,352
