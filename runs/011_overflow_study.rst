011 Global-route overflow against the placer's seed
===================================================

Run 010 left global routing 7 tracks over the adjusted capacity at the first
route and 3 after repair, one track on each edge. This study asked whether a
change of floorplan or router setting removes that residue, and how much of
it is chance. Every layout was built from the netlist of run 010 to global
routing with ``make route`` in a build folder of its own, on 7 threads, with
``GLOBAL_PLACEMENT_ARGS="-random_seed N"``. Seed 1 is the placer's default:
with it the settings of commit 4114363 gave 7 and 3 edges, as run 010 did on
8 threads. The last line of each run's global-route log gave the figures.
No layout of this study went on to detailed routing or sign-off.

Results
-------

Edges over the adjusted capacity, at the first route and after the repair
at global route, each one track over.

==========================================  =========  =========  =========
settings                                    seed 1     seed 2     seed 3
==========================================  =========  =========  =========
as in run 010                               7 / 3      0 / 0      18 / 13
routes not weighted by timing               1 / 1      5 / 4      11 / 3
the same, state SRAMs 4 um higher           4 / 4      1 / 1      4 / 3
bank channels 28 um, state SRAMs 4 um       4 / 3      5 / 3      not run
higher
the same, routes not weighted by timing     2 / 2      3 / 2      not run
the same, channel tops at 30% density       1 / 1      0 / 0      12 / 12
during global placement
outer banks upright, inner banks upside     59 / 54    not run    not run
down
the same, channels 28 um, state SRAMs       34 / 26    51 / 46    not run
4 um higher
==========================================  =========  =========  =========

The placer's routability target of 0.9 in place of 1.0 gave the same figures
as without it, on seed 1, both with the settings of run 010 and with 28 um
channels and unweighted routes.

Four ideas were tried on the tree database of run 010 in global routing
alone, from a script outside the flow that counts 12 edges on the unchanged
database (the flow's run has 7, as the repair and timing of the flow's step
are missing there):

- M6 straps and their vias taken off the middle banks over the read band
  (y 45 to 86): 7 edges. Taken off from y 2 to 86: 9. Every other M6 strap
  taken off the whole die: 9.
- M6 with 10% or 5% in reserve rather than 15%: no edge over, but the
  router then finds the tightest 2.3 um window at 119% of what detailed
  routing can fill and 0.9% of the die over 100% (105% and 0.1% at 15%).
  This moves the bound rather than the wires, so it was not taken.
- A lower M6 reserve over the macros alone, written as region adjustments:
  region adjustments add to the layer's own, so this cannot lower it.

Diagnosis
---------

- The residue sits in two places. The first is the pin edge of the middle
  banks (bank 1's left edge, bank 2's right edge) in the upper 20 um of the
  row. Over a bank M6 is the only horizontal layer, and the gcell column at
  the pin edge carries the pin wires (about four pins in each 0.57 um row),
  the bank mux's wires between the two channels, and wires that leave the
  channel sideways because its pin side is full on M3, M5 and M7. Over the
  middle of bank 1 the M6 guides in 4 um bands number 31 to 37 from y 68 to
  88, near the capacity of about 40, against 1 to 16 from y 48 to 60. The
  second place is the right edge of the transmit state SRAM near its foot,
  where traffic between the state channel and the right arm squeezes
  through the 8 um under the state SRAMs.
- The router stops its repair once each edge over the adjusted capacity
  still has free tracks, so it never spreads the wires of the upper band
  into the free rows below.
- The router rounds each edge's adjusted capacity down to whole tracks. A
  gcell is 0.57 um, so an M6 edge holds 8 or 9 tracks, and 15% in reserve
  leaves 6 or 7 of them. Its resource table shows M6 reduced by 23.0% in
  all, and M7 by 32.5% for a reserve of 25%.
- Each change that eased one place moved the last edges to the other. The
  changes that helped on one seed lost on another, and the spread between
  seeds on unchanged settings (0 to 13 edges after repair) is larger than
  any difference between settings.
- Turning the outer banks upright brings bank 0's read pins and bank 1's
  control pins to the foot of the row, where the die edge leaves no way
  round: 26 to 54 edges.

Outcome
-------

No change of this study went into the flow, whose settings stay as in run
010. Choosing the seed that gives no overflow was not counted as a fix. The
overflow stays open in ``signoff/pending``. A lasting cure needs the upper
band of the middle banks relieved by more than the seed-to-seed spread,
for example a bank mux whose second level the placer can put above the row.
That is an RTL change, and none was made for it.
