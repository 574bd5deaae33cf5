Compact floorplan runs
======================

This record covers the runs that took the compact derivative from its
floorplan to a signed-off layout: compact-lane-1 and -2, and compact-top-1
to -7. The floorplan is derived in the specification's compact floorplan
section, and its review (D1 to D5 in the design review) changed it before
the first placement. You rebuild both levels with
``make final-lane_compact views-lane_compact final-sampler_compact``.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.0 die
     - Compact die
     - Core
     - Utilization
   * - lane
     - 91.26 x 73.44 um, 6,702.13 um²
     - 109.728 x 63.18 um, 6,932.62 um²
     - 107.568 x 61.02 um
     - 55.3% placed, 57.4% routed, cells over the free core
   * - sampler
     - 344.52 x 172.26 um, 59,347.02 um²
     - 303.48 x 151.74 um, 46,050.06 um²
     - 302.40 x 150.66 um
     - top's own cells 5.4% of the area left beside the partitions

The compact top is 13,296.96 um² (22.4%) smaller. The compact lane is
230.5 um² larger than release 1.0's, because its blocked corner is 35.2 um
wide instead of 10 um; its cells and SRAMs take the same area.

The lane
--------

compact-lane-1 (commit dd108c5) placed with the ideal clocks at +33.7 ps
worst setup slack, 17.3% SLVT and 55.3% of the free core, and the floorplan
check passed (two SRAMs MY on the west edge, one R0 on the east edge, the
35.208 x 10 um corner clear, all 256 pins north, four chains through all
2,538 scan flip-flops). The layout picture is ``runs/lane_compact/placed.png``.
It routed with no overflow and no router violation. Its views wrote no
files at first, because the views' copy of the constraints sources
``lane.sdc`` beside itself: the views folder now gets a copy.

The repair keeps 30 ps of setup margin in the compact lane, planned for the
top's flat timing with the router's joint-input timing on, which read a
release 1.0 lane path about 25 ps later than the lane's own run did.

compact-lane-2 (commit 5e0f57e) widened the lane's M6 supply straps from
0.288 um to 0.576 um to lower the top's drop (below). Nothing else moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - compact-lane-1
     - compact-lane-2
   * - setup at SS, router
     - +44.3 ps
     - +47.9 ps
   * - hold at FF, router
     - +9.2 ps
     - +8.7 ps
   * - index cycle at SS, full period
     - +157.7 ps
     - +103.9 ps
   * - overflow, router violations
     - 0, 0
     - 0, 0
   * - global route wire length
     - 140,053 um
     - 142,737 um
   * - sign-off setup and hold
     - +51.9 ps, +8.7 ps
     - +53.0 ps, +9.3 ps
   * - register clock arrival, SS and FF
     - 208.3 ps, 109.3 ps
     - 211.0 ps, 110.2 ps

The index cycle's slack moved by 54 ps between two runs of the same netlist,
since the placer put the east SRAM's index logic elsewhere. Both keep more
than the 120 ps that the closed lane held back, less the clamp's cells.

The top
-------

compact-top-1, the reviewed floorplan with a placement blockage over the
filter channel, stopped in detailed placement::

    [WARNING DPL-9532] 428 of them are fixed and lie under a placement blockage,
    first PHY_EDGE_ROW_172_3_Right_172.
    [ERROR DPL-0033] detailed placement checks failed during check placement.

The tap step had put end caps on the channel's short rows before the
blockage mattered. The floorplan now cuts the rows out of the channel over
the filter's height instead, 214 of them, so that the channel holds neither
end caps nor cells.

compact-top-2 (commit dd108c5) placed with every path met, routed with no
overflow and no violation, and passed every sign-off check but ``ir``,
``levels`` (no sign-off report of the filter in that folder yet) and
``record`` (no row yet)::

    fail drop/VDD: 2.4376 % (at most 2.4), 15.4 mV at u_lane3 (186.042, 42.193)
    fail drop/VSS: 2.45 % (at most 2.4), 15.4 mV at u_lane1 (186.042, 109.163)

The worst nodes lie at the lanes' centres, 12 um from a bump, not between
bumps, so the drop is in the joints into the lanes. The die carries the same
power as release 1.0's on 22% less area. Three grids were tried on that
finding, each judged by ``signoff run --only ir``. That run has no bench
activity and read 1.83 mW in all, against 97 mW in a whole run, so its
figures rank the grids against each other and are not the drop at the
limit:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Drop VDD, VSS
     - Routing
     - Decision
   * - compact-top-3
     - top's M7 straps at 5.4 um instead of 10.8 um
     - 1.35%, 1.80%
     - global route: one M3 gcell over, by the rails' via stacks in the
       north strip
     - not taken, for the overflow
   * - compact-top-4
     - M7 straps between the mesh's in the partitions' grid only
     - 2.58%, 11.80%
     - clean
     - not taken: the new VSS straps over the lanes were not joined to M8
   * - compact-top-6
     - lane M6 straps twice as wide (compact-lane-2), top as in
       compact-top-2
     - 0.43%, 0.41%
     - clean
     - taken

compact-top-5, M7 at 5.4 um with 5% of M3 reserved instead of 10%, still
overflowed one gcell and read -1.7 ps of hold at FF, and was dropped.

compact-top-6, the top rebuilt with compact-top-2's settings on
compact-lane-2's views, read -14.2 ps of setup at SS in
the flow's own report, from lane 1's coefficient read data into the
configuration block, whose registers the top's tree clocks 40 ps before its
mean. At global route the repair had left +16.9 ps there, so routing and the
clock trim took 31 ps. Sign-off read +10.1 ps of setup and +3.0 ps of hold.
compact-top-7 (commit 5e0f57e) keeps 30 ps of setup margin in the top's
repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - compact-top-2
     - compact-top-6
     - compact-top-7
   * - setup at SS, router
     - +25.6 ps
     - -14.2 ps
     - +12.7 ps
   * - hold at FF, router
     - +8.3 ps
     - -20.6 ps
     - -11.0 ps
   * - setup and hold, sign-off
     - +48.7 ps, +8.7 ps
     - +10.1 ps, +3.0 ps
     - +36.8 ps, +2.7 ps
   * - flat timing, setup and hold
     - +21.3 ps, +8.3 ps
     - not run
     - +14.0 ps, +8.7 ps
   * - global route overflow
     - 0
     - 0
     - 2 (one M3 gcell)
   * - router violations
     - 0
     - 0
     - 0
   * - global route wire length
     - not kept
     - not kept
     - 209,936 um
   * - drop VDD, VSS, whole sign-off run
     - 2.44%, 2.45%
     - not run whole
     - 1.57%, 1.52%

The router's own report of compact-top-7 reads -11.0 ps of hold at FF on
the texel inputs into the input register, where sign-off, which counts each
port budget from a register near the mean clock arrival, reads +2.7 ps at
the worst endpoint, and flat timing +8.7 ps. Sign-off judges, and the
difference is left as it stands.

The global route of compact-top-7 left two gcell edges of M3 over capacity
in the north strip above lane 0 (x = 90.6 um), among the texel inputs' hold
buffers. Detailed routing was started on it and finished with no violation,
and sign-off's routing and DRC checks passed on the result. This is the one
run in the project that was routed in detail with an overflow; it is listed
as an open item.

The pictures are ``runs/sampler_compact/placed.png`` and
``runs/sampler_compact/routed.png``, and those of the lane are beside them in
``runs/lane_compact/``.

Not run
-------

No run tried a 4 um filter channel, which the specification's arithmetic
shows would allow a 224-row lane but would leave no room for the clock chain
buffers, nor a lane with an odd row count.
