005 CI and equivalence of the placed netlist
============================================

CI now takes gibbon_toe from the RTL through global placement on every landing. It proves the placed
netlist equal to the RTL, holds the placed database to the placement gates and the floorplan check,
and runs the early sign-off on the placed DEF. ``make ci`` is all of it, and ``.ci/run`` installs the
packages that it uses and calls it.

What CI runs
------------

``make ci`` empties ``build/ci`` and runs each step there, so it never reuses a developer's results.
Every step runs even after an earlier one has failed, so that one run reports them all. The last
line counts the steps (``CI: 7 passed, 1 failed``), and a single failure fails CI.

The times are those of one run of ``bash .ci/run`` with an empty HOME, on the default 8 threads, in
a copy of the work tree on top of commit 8a0639a that included changes not yet committed then.

=================  ==========================================================  ======  ========
Step               What it holds                                               Result  Time (s)
=================  ==========================================================  ======  ========
signoff-rtl        ``signoff run --only lock,design,bench``                    PASS    69
place              synthesis and the flow through placement, from empty        PASS    139
place-gates        the placed database against the func constraints            FAIL    8
place-gates-bad    four altered inputs, each failing its own item              PASS    41
check              floorplan and scan targets on the placed DEF                PASS    12
check-bad          a mirrored bank fails the floorplan check                   PASS    12
equiv              placed netlist against the RTL                              PASS    37
signoff-early      ``signoff run --early`` on the placed DEF                   PASS    480
=================  ==========================================================  ======  ========

The whole run took 812 s (13 min 32 s), package installation included. The early sign-off spent
475 s in its timing checks, while a whole sign-off of another build ran on the same machine, so it
may be shorter on a quiet one. The equivalence check has a budget of 300 s, so CI stays within about
18 minutes when a proof runs to its limit.

Equivalence
-----------

The netlist is written from ``3_place.odb``, so it has the scan chains stitched and the port and
repair buffers in. Taps are left out, and so are the ``scan_out`` ports, which the reference lacks
as well because the RTL ties them low. The reference is the RTL as synthesis reads it. The check
runs in func mode, with scan_en and test_mode held at 0, and takes the inner stages of the same
synthesis run as hints. With four clocks, glitches on clocks and resets are not looked for.

The placed netlist of the CI run was proved equal in 37 s::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with
    registers free (not paired one to one), assuming inputs held at constants: scan_en=0,
    test_mode=0; the golden powers up in whatever state serves; control_rule: off (glitches on
    clocks and resets are not looked for); boxes, compared at their pins alone: 10

The reference holds one x (a constant of gibbon_toe). The netlist had to agree whatever value it
takes.

``make equiv-bad`` turns one AND2 of the placed netlist into an OR2 and requires exit 1. Our first
choice, the first AND2 in the file, sat before the write enable of the receive state SRAM. Its
effect reaches a port only after many cycles, and the check ran out of its budget of 900 s without
an answer. Exit 2 also fails the check, but we moved the planted fault to the AND2 before bit 6 of
the registered ``axi_arlen`` output, so that the case fails for the reason it is meant to show.

=========================================  ====  ======  ============================================
Planted fault                              Exit  Time    Report
=========================================  ====  ======  ============================================
AND2 before the state SRAM write enable    2     807 s   INCONCLUSIVE: budget-exhausted, no-proof
AND2 before ``axi_arlen[6]``               1     197 s   Found difference for PO: axi_arlen[6]
=========================================  ====  ======  ============================================

The first row ran on an earlier placement of the same flow, the second on the placement of
``build/equiv/flow`` with the budget of 300 s that CI uses.

Placement gates
---------------

``make place-gates`` reads the placed database with the func constraints and the slow and fast
libraries, and checks these items:

- no unconstrained endpoint, and every port has a delay or a bound, every register a clock (the
  four reset pins have only their set_max_delay)
- ten macros, legal placement, every macro inside the die polygon, on the site and row grid, fixed
  and apart from the others
- every supply pin of every instance on VDD or VSS, and each grid net in one piece
- no warning of a constraint that matches nothing, in the logs of every stage up to placement and
  in the check's own reading of the constraints

On the CI placement eleven items passed and one missed::

    MISS every supply pin on VDD or VSS (96 not: scan_in_buffer_0/VDD scan_in_buffer_0/VSS
    scan_out_buffer_0/VDD scan_out_buffer_0/VSS)

The 96 pins belong to the 48 buffers that the scan stitch adds after global placement: 16 on the
scan ports and 32 on other ports. They are made after the flow has joined every supply pin to its
net, so they stay off VDD and VSS until the finishing step joins them again. An earlier routed
build showed the same, with 82 such pins in the placed, clock tree and routed databases and none
in the final one. The fix belongs to the stitch, which should join the new instances to the supply
nets once it has made them. It is not made here, so CI fails on this item until then.

Each altered input must change exactly the items named, and each to a MISS, against the run on the
placed database as it is:

=====================  ==========================================  ==========================================
Case                   Input                                       Items that turned to MISS
=====================  ==========================================  ==========================================
``no_output_delay``    constraints without the delays of           no unconstrained endpoint, every port
                       ``mac_rx_ready``                            delayed or bounded
``unmatched_clock``    constraints naming ``ring_clock`` in the    every constraint matches an object
                       hold uncertainty of ring_clk
``macro_in_notch``     bank 3 moved up into the notch, on grid     placement legal, macros inside the die
                                                                   polygon, grid of VDD and of VSS
``cut_supply``         VDD of the first scan flop disconnected     every supply pin on VDD or VSS (96 to 97)
=====================  ==========================================  ==========================================

A macro in the notch also fails the legality check (outside the die) and leaves its supply pins off
the grid, so that case names four items.

Sign-off configuration
----------------------

The paths of ``signoff/gibbon_toe.toml`` now follow a ``build`` variable, so CI gives
``-D build=build/ci``. The synthesis path already named the file that the flow writes for the
default build folder. The register file macro now points at the run-time copy of its view, which
the Makefile writes under ``views/``. The early run passed with it, and its report does not show
whether that run read the view.

Not run or not covered
----------------------

- CI fails today on the supply pins of the stitch's buffers, as described above.
- Equivalence covers func mode only. The scan path is left to the scan shift simulation, and
  glitches and crossings to the crossing check of sign-off.
- The routed netlist is not compared in CI. Sign-off compares it in its own equivalence check.
- ``make equiv-bad`` is not part of CI, because it takes over three minutes.
- The check for constraints that match nothing rests on the warnings in the logs, so a name that is
  dropped without a warning would pass.
- CI was timed once, and the time of the early sign-off depends on the load of the machine.
