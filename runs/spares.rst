Spare pool of the compact design
================================

This record covers the runs that placed the spare pool of the specification's
spare cell section in the compact lane and the compact top and closed both
again: spares-lane-1, spares-top-1 and spares-top-2. The pool was reviewed
before the first
placement with spares (F1 to F6 in the design review). You rebuild both
levels with ``make final-lane_compact views-lane_compact final-sampler_compact``;
``flow/scripts/spare_pool.tcl`` runs as the flow's hook after global
placement.

The runs
--------

spares-lane-1 (commit 975c796) placed 18 clusters in the lane. Of the 20
grid points, (97.89, 39.22) um moved from the east SRAM and (11.84, 54.47) um
from the west SRAMs' halo to within half a pitch of a cluster already placed,
and were dropped. Each cluster's flip-flop went into the chain link nearest
to it, all on ``clk``. The lane then ran through the tree, routing and the
final reports unchanged, and closed at the first run.

spares-top-1 (commit 975c796) placed 27 clusters in the top from 50 grid
points: ten in the south strip and around the filter's south side, six in
the west strip, eleven in the north strip and around the filter's north
side. All 27 flip-flops went into the two chains on ``clk``, the register
block's shadow registers on ``clk`` being the nearest links in the west
strip too. The top closed at the first run as well (+32.0 ps of setup, +9.4 ps
of hold at sign-off), and its global route, which left two M3 gcell edges
over capacity in release 1.1, now has none.

spares-top-1 had been built against partition views that a change of the
view rules had altered: the view sessions read their extracted parasitics
back from another path than they wrote them to, where the router parses the
SPEF's rounded values instead of taking its own extraction. Its hold buffers
rose from 1,775 to 2,558, and the closed top, rebuilt the same way in a first
release run, came out with another layout and 40 ps less setup than release
1.0's. With the sessions reading back their own file again (commit d4f0918),
the closed top was rebuilt bit for bit, and spares-top-2 rebuilt the compact
top with its pool against views of release 1.1's kind: 1,870 hold buffers
and 2,632 of timing repair, against 1,775 and 2,466 in release 1.1.

.. code-block:: text

   Spare pool: 18 clusters, 36 inv, 36 nand2, 36 nor2, 36 aoi21, 36 aoi22, 18 oai21, 18 oai22, 18 xor2, 18 flop, 18 tiehi, 18 tielo
   Spare pool: 27 clusters, 54 inv, 54 nand2, 54 nor2, 54 aoi21, 54 aoi22, 27 oai21, 27 oai22, 27 xor2, 27 flop, 27 tiehi, 27 tielo

The spare check of ``make verify-compact`` on the final layouts:

.. code-block:: text

   Spares: 18 clusters, 18 tielo, 36 inv, 36 nand2, 36 nor2, 36 aoi21, 36 aoi22, 18 oai21, 18 oai22, 18 xor2, 18 flop, 18 tiehi
   Spares: largest distance from a standard cell to its nearest cluster 21.1 um (output167)
   Spares: 33.33 um2 of cells against 2099.4 um2 of free row space (1.59%), rows 4918.6 um2
   Spares: 27 clusters, 27 tielo, 54 inv, 54 nand2, 54 nor2, 54 aoi21, 54 aoi22, 27 oai21, 27 oai22, 27 xor2, 27 flop, 27 tiehi
   Spares: largest distance from a standard cell to its nearest cluster 27.6 um (output358)
   Spares: 50.75 um2 of cells against 9548.5 um2 of free row space (0.53%), rows 11105.1 um2
   spare-check-compact: PASS

The lane's farthest cell is an output buffer at the north edge, 21.1 um from
the clusters of the top row, and the top's an output buffer at its south
edge, 27.6 um from a cluster (spares-top-2).
Repair swapped 10 of the lane's 18 spare flip-flops from LVT to RVT, and in
the top 10 to RVT and 10 more to RVT at x2 or x4, which the check accepts for
flip-flops, since they are not dont_touch and the chains and the tree drive
them.

Before and after
----------------

Sign-off figures, release 1.1 (commit 8cfb421) against the compact design
with the pool (spares-lane-1 and spares-top-2, signed off with ``--record``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane, 1.1
     - Lane, pool
     - Top, 1.1
     - Top, pool
   * - cells placed (spares)
     - 18,723
     - 19,024 (288)
     - 11,180
     - 12,314 (432)
   * - cell area, utilization
     - 2,796.6 um², 59.5%
     - 2,830.3 um², 60.0%
     - 1,435.2 um², 71.4%
     - 1,539.2 um², 71.7%
   * - setup at SS
     - +53.0 ps
     - +50.1 ps
     - +36.8 ps
     - +65.3 ps
   * - hold at FF
     - +9.3 ps
     - +10.2 ps
     - +2.7 ps
     - +9.7 ps
   * - global route overflow
     - 0
     - 0
     - 2
     - 0
   * - DRC, router markers
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - static IR drop (VDD)
     - 0.47%
     - 0.47%
     - 1.58%
     - 1.58%

Utilization here is sign-off's, the placed cells over the core less the
SRAMs. The lane's setup moved by less than 3 ps and its hold by less than
1 ps. The top gained 702 logic cells besides its 432 spares, 95 of them hold
buffers and 166 repair buffers, and its setup at SS rose from +36.8 ps to
+65.3 ps. What placed the top's worst path better was not traced.

What was not run
----------------

No cluster grid other than the specification's was placed, and the pool was
not tried at other sizes.
