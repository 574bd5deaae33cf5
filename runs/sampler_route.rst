Top routing
===========

This record covers runs sampler-5 to sampler-13, which took the top from the
repaired placement through the clock tree, global and detailed routing,
filler cells and the final database to a GDS that holds the partitions' own
GDS. The partitions are hard macros, timed by the views of their final
databases. You rebuild the top with ``make final-sampler`` once
``make final-lane final-filter views-lane views-filter`` has run.

The clock at the partition boundaries
-------------------------------------

Every boundary path runs from a register in one block to a register in
another, so the top's tree has to bring the registers on both sides to the
same mean arrival. A partition's registers arrive at its clock pin's
arrival plus the mean of its own tree, which its routed run reports:

.. list-table::
   :header-rows: 1

   * - Partition
     - Mean register arrival behind its pin, SS
     - FF
   * - lane
     - 210.2 ps
     - 110.6 ps
   * - filter
     - 155.3 ps
     - 86.2 ps

sampler-5: the tree builder's own balance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Given the partitions as sinks with the insertion delay of their views, the
tree builder clocked the top's registers 487 ps after the root at SS, in 13
levels, and left the lanes' clock pins between 143 and 279 ps, 136 ps apart.
Only lane 2 and the filter were balanced with the top.

The flow now takes the five clock pins off the clock before the tree is
built, so that the builder balances the top's 1,518 registers alone. Behind
the tree, each pin hangs on a chain of its own from a root buffer beside the
clock port, along the strips and the channel east of the lanes, with no
wire over 100 um. The top's tree is then delayed at its root until it
reaches the latest partition, and the other partitions get pad buffers at
their pins. The chains and pads are dont_touch, so that repair leaves them.

sampler-6: estimates put the top's tree 32 ps late
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Balanced on placement estimates, the partitions were within 5 ps of the
top after the tree. On the routed and extracted wires the top's registers
came 32 ps earlier than estimated and the chains only 3 to 19 ps earlier,
so every partition was late, by 12.9 to 31.5 ps at SS.

The flow now trims the balance after detailed routing. A session of its own
extracts the routed wires and steps the threshold voltage of the chain and
pad buffers, pads first, until each partition is within 2 ps of the top at
SS, and the routing session applies the swaps. A swap keeps the cell's
outline and pins, so no wire moves. The extraction runs apart because it
would drop the router's patches from the database that the routing step
writes.

sampler-8: a partition early
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With RVT chains, lane 3 came out 12.2 ps early and nothing could slow it.
The chains and pads are now LVT, so that the trim can step each cell either
way.

Global route
------------

From sampler-6 to sampler-12 the global router left one to four gcell edges
a track over the capacity that its reserve leaves, each with free tracks.
A reserve of 15% or 10% in place of the platform's 25%, and a placement
density of 0.5 in place of 0.6, moved them but did not remove them. The
edges that came back in every run lay where the lane chains had a buffer,
3 um from the lanes' pin rows, in the strips that also carry the texels. In
sampler-13 the chains keep 6 um from the pin rows, and the first route and
every incremental route after repair end with no overflow. With the
platform's 25% reserve and the moved chains, the repair's routes still left
three edges a track over at the west edge's pins and in the weight delay
line, so the top keeps a 10% reserve. Detailed routing left no violation in
any run.

At global route, with its parasitics, sampler-13 met setup by 31.9 ps at SS
and hold by 10.2 ps at FF.

Reset pins in shift mode
------------------------

The sign-off run on sampler-7 failed hold in shift mode, at every corner::

    fail hold/shift/SS: -0.013768 ns, rst_n to u_core_reset.u_synchronizer.stage1$_DFF_P_/D

The flow times the functional mode alone, where hold from the reset pins is
cut, so no repair padded the direct path into the synchronizer's first
stage. In the flow, the top constraints now give each reset pin the
shift mode's earliest input delay of 0 in place of the cut, and sign-off
reads the constraints as before. The configuration reset had 10.6 ps left
and gets the same.

The power grid
--------------

The sign-off configuration feeds each rail from bumps on the M9 straps, at a
43.2 um pitch for each rail with the two rails staggered, each bump centred
between two straps of its rail and feeding both at four points along its
16 um pad. With the first grid, straps of 1.6 um at a 21.6 um pitch on M8
and M9, sampler-10 dropped 4.88% on VDD and 4.12% on VSS, against the top's
2.4%::

    fail drop/VDD: 4.8773 % (at most 2.4), 30.7 mV at u_lane3 (163.164, 47.053)

M8 and M9 carry no signals, so their straps are now 2.0 um, the widest that
the rules allow, at the 10.8 um pitch of M7. A whole sign-off run on that
layout (sampler-11) read 2.32% on VDD and 1.75% on VSS. It passed every
check but two: the record of sign-off figures, which has no row for the top
yet, and one rule of the DRC deck::

    rule/V6.S.1-2-3: 19656 of 'Min. spacing between V6 : 45nm' at (15.10, 74.79) in sampler

The stacked vias from the M2 rails to the M7 straps had their V6 cuts at a
66 nm pitch, 34 nm apart. They now have a 78 nm pitch, as the partitions'
M6 to M7 vias already had (sampler-12).

sampler-13
----------

The routed top, one corner a session with extracted parasitics::

    Worst slack SS: setup 60.2 ps, hold 24.3 ps
    Overflow: 0 horizontal, 0 vertical, 0 total
    Router violations: 0
    Worst slack FF: setup 246.4 ps, hold 6.5 ps
    Arrival clk SS registers  1518 pins: min  363.7, max  396.9, mean  384.4, skew  33.2 ps
    Arrival clk FF registers  1518 pins: min  200.3, max  228.5, mean  219.3, skew  28.1 ps
    Arrival cfg_clk SS registers    83 pins: min   57.5, max   59.3, mean   58.5, skew   1.8 ps

The balance across the boundaries, from ``build/sampler/boundary.txt``:

.. list-table::
   :header-rows: 1

   * - Partition
     - Pin, SS
     - Registers against the top's, SS
     - Registers against the top's, FF
   * - u_lane0
     - 175.5 ps
     - +1.4 ps
     - -0.4 ps
   * - u_lane1
     - 175.6 ps
     - +1.4 ps
     - -3.7 ps
   * - u_lane2
     - 174.6 ps
     - +0.5 ps
     - +4.6 ps
   * - u_lane3
     - 172.9 ps
     - -1.2 ps
     - +0.8 ps
   * - u_filter
     - 229.5 ps
     - +0.4 ps
     - +2.6 ps

The trim balances the slow corner. The fast corner follows within 5 ps,
though the long wires of the chains speed up less from SS to FF than the
cells of the top's tree, so it can drift: in sampler-10 the partitions were
9 to 17 ps late at FF. The boundaries keep their margins:

.. list-table::
   :header-rows: 1

   * - Boundary
     - Worst setup, SS
     - Worst hold, FF
   * - into the lanes
     - +104.8 ps (``scan_en`` to lane 2)
     - +18.9 ps (lane 2)
   * - out of the lanes
     - +65.2 ps (lane 1 coefficient read-back)
     - +63.9 ps (lane 2)
   * - into the filter
     - +144.7 ps
     - +54.4 ps
   * - out of the filter
     - +60.5 ps (filter scan output to ``scan_out[16]``)
     - +47.5 ps

The worst setup path of the top is ``pix_ready`` into the entry clock gates
of the skid buffer, with 60.2 ps to spare. The lane 1 coefficient
read-back into ``u_config`` in the west strip, about 200 um of wire, keeps
65.2 ps. The configuration clock reaches only the west strip (its registers
end at x = 5.6 um, the strip at 21.6 um), on a tree of three buffers.

No wire or via of the top lies on M1 to M6 inside the keep-out. Only the M7
supply straps cross it. The GDS holds the four lanes and the filter from
their own final GDS. The SRAM cells inside the lanes are the kit's empty
stubs.

Sign-off, with slack, clocks, electrical, routing, placement, macros,
grid, crossings, constrained, sdc and exceptions, passed all eleven::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    figures: die_area_um2=59347 core_area_um2=58790 cell_area_um2=1453.2 wire_length_um=1.9509e+05
             period_ns=0.941 setup_slack_ns=0.065808 hold_slack_ns=0.006576 timed_endpoints=8216

Its report also gives a clock latency of 381 ps, a skew of 35.5 ps, a port
skew of 20.6 ps (at most 47.05 ps) and no router violation.

A second run, with power, drop and DRC, passed all three. The drop on VDD
comes within 0.08 points of the top's share::

    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 126 of the die's 630 windows; --seed draws others
    figures: power_mw=103.13
    drop/VDD 2.3224 % (at most 2.4), 14.6 mV at u_lane3 (163.164, 47.053)
    drop/VSS 1.747 % (at most 2.4), 11 mV at u_lane3 (163.164, 47.437)

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement (all-5)
     - Clock tree, estimates (sampler-13)
     - Global route (sampler-13)
     - Routed (sampler-13)
   * - Setup worst slack, SS
     - +100.8 ps, ideal clock
     - not reported
     - +31.9 ps
     - +60.2 ps (sign-off +65.8 ps)
   * - Hold worst slack, FF
     - not judged
     - not reported
     - +10.2 ps
     - +6.5 ps (sign-off +6.6 ps)
   * - Insertion delay, top registers, SS
     - none
     - 405.4 ps
     - not reported
     - 384.4 ps
   * - Skew at the top registers, SS and FF
     - none
     - 24.6 ps and 28.4 ps
     - not reported
     - 33.2 ps and 28.1 ps
   * - Worst partition balance, SS and FF
     - none
     - 4.6 ps, not reported
     - not reported
     - 1.4 ps and 4.6 ps
   * - Overflow
     - 0.098 (placement density)
     - none
     - 0
     - 0
   * - Router violations
     - not routed
     - not routed
     - not routed
     - 0
   * - Design area
     - 31,384 um²
     - not reported
     - not reported
     - 31,697 um²

Repair added 846 hold buffers behind the tree and 665 at global route, most
of them on the texel inputs, the skid buffer's inputs from the filter and
scan paths. Repair at global route put 3,878 buffers on 3,682 nets, most of
them nets that run over or into the partitions.

Not checked
-----------

The whole sign-off ran on sampler-11 only. On sampler-13 the equivalence,
RTL, structure, LVS, bench and level checks were not run, and the DRC deck
saw 126 of the die's 630 windows. The flow's final report, with M8 and M9
given the resistance of the extraction rules and the grid fed over its M9
pins, read a worst drop of 0.57% on VDD and 0.55% on VSS, far under the
sign-off's figure from the bumps. Timing is by the partitions' views, not
flat.
