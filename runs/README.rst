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
