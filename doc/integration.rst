Integration notes
=================

The sampler is delivered as a hardened block: a GDS with its two hardened
partitions merged in, a LEF abstract, Liberty views for the slow, typical and
fast corners, the final netlist, SPEF and the SDC of each mode. This page
tells you what the chip must provide and what you can expect at the
boundary. The ports, registers and their behaviour are given in the
Calicuta-TS interface document.

Four designs are delivered. The revised design is the closed design with
the late change, the clamp ahead of the segment index, made as an ECO of the
lane. The closed design is the database before that change. Both have the
same outline, ports, pins, registers, clock structure and port timing, and
the top's own layout is identical in both. Only the lane's layout inside its
outline, and so the merged GDS and the lane's timing views, differ. The
compact design is the revised RTL laid out afresh in a smaller outline, with
the same ports, registers, pin edges, clock structure and port timing as the
revised design, but other pin positions and its own layout, and it carries
a pool of spare cells in its lane and top. The compact ECO design is the
compact design with the 10-bit full-range luma fix made in those spares: it
has the compact design's outline, pins, cells and top, and only the lane's
wiring on M1 to M4, and so the merged GDS and the lane's timing views,
differ. Integrate the compact ECO design where the chip's floorplan is made
for the compact outline, and the revised design where it is made for
release 1.0's. Everything below holds for all four unless a design is
named.

Placement on the chip
---------------------

The outline is a 2:1 rectangle, 344.52 x 172.26 um for the closed and
revised designs and 303.48 x 151.74 um for the compact design. The pins lie
on these edges in all three:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - north
     - ``tex_valid``, ``tex_ready``, ``tex_data``, ``clk``, ``rst_n``
   * - south
     - ``pix_valid``, ``pix_ready``, ``pix_data``
   * - west
     - register port, ``cfg_clk``, ``cfg_rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``

The block routes signals on M1 to M7, and M8 and M9 carry its power mesh.
Leave the thermal and process monitor's 20 x 20 um keep-out free of your own
wiring below M7. It is centred at one third of the width from the west edge
and at half the height, and the block places and routes nothing on M1 to M6
and their cuts there. The sensor wiring may cross the block on M7 over the
keep-out only, on the tracks that the table gives for the design. Each of
these is free of the block's M7 shapes, with the layer's spacing, from the
south edge to the north edge. M7 tracks lie at x = 0.016 + 0.064n um from
the block's origin. Elsewhere over the keep-out's width M7 carries the
block's VDD and VSS straps and some of its signal wires, which the abstract
shows as they are. In the compact design the keep-out lies inside the
blocked corners of ``u_lane0`` and ``u_lane2``, and the pins stand at other
positions along the same edges.

.. list-table::
   :header-rows: 1

   * - Design
     - Keep-out
     - M7 tracks for the sensor wiring
   * - ``closed``
     - (104.858, 76.13) to (124.858, 96.13) um
     - x = 104.912 to 106.000 um, 18 tracks
   * - ``revised``
     - (104.858, 76.13) to (124.858, 96.13) um
     - x = 104.912 to 106.000 um, 18 tracks
   * - ``compact``
     - (91.142, 65.87) to (111.142, 85.87) um
     - x = 104.336 to 107.024 um, 43 tracks
   * - ``compact_eco``
     - (91.142, 65.87) to (111.142, 85.87) um
     - x = 104.336 to 107.024 um, 43 tracks
   * - ``grade_1200``
     - (94.382, 68.3) to (114.382, 88.3) um
     - x = 107.920 to 109.264 um, 22 tracks
   * - ``grade_1200_eco``
     - (94.382, 68.3) to (114.382, 88.3) um
     - x = 107.920 to 109.264 um, 22 tracks
   * - ``grade_1200_sync``
     - (94.382, 68.3) to (114.382, 88.3) um
     - x = 107.920 to 109.264 um, 22 tracks

The designs are named as their hand-off sets below. ``make handoff`` fails
where a stated track is not free in the design's abstract.

Supplies
--------

VDD and VSS are the M9 straps of the block's mesh. Feed each rail from bumps
at a 50 um pitch or closer, each bump spread over several points of its pad.
The sign-off drop figures take bumps at a 43.2 um pitch for each rail,
given by ``flow/scripts/bumps.py``: from the die's lower left corner in the
closed and revised designs, and with the rows centred on the die in the
compact design. The compact lane's M6 straps are twice as wide as the closed
lane's, which brings the compact top's own drop to 1.57% where the denser
die dropped 2.45% with the closed lane's straps.
The IR-drop budget of 3% per rail is split 2.4% for the top's mesh and 0.6%
inside each partition. The drop figures take each SRAM at its Liberty power
on the workload plus a stated 3 mW (3.4 mW at 833 ps), so at 5.3 mW at
941 ps and about 6 mW at 833 ps, above the 3 mW of the requirements, and
the power figures count each SRAM the same way. Both are estimates, since
the SRAMs' only Liberty view is typical. The split at SS, in mW, from the
release 1.5 run (specification, power of each level):

.. list-table::
   :header-rows: 1

   * - Design
     - Lane: cells + SRAMs' Liberty + SRAMs stated
     - Filter
     - Top: own cells + partitions
   * - closed
     - 7.52 + 6.93 + 9.00 = 23.46
     - 7.49
     - 1.83 + 101.31 = 103.14
   * - revised
     - 7.51 + 6.93 + 9.00 = 23.45
     - as closed
     - 1.83 + 101.28 = 103.10
   * - compact
     - 7.92 + 6.95 + 9.00 = 23.87
     - as closed
     - 2.26 + 102.97 = 105.22
   * - compact ECO
     - 7.93 + 6.95 + 9.00 = 23.88
     - as closed
     - 2.26 + 103.01 = 105.26
   * - 1.2 GHz grade
     - 9.23 + 7.81 + 10.20 = 27.24
     - 9.02
     - 2.15 + 117.98 = 120.13
   * - curve accuracy revision
     - 9.07 + 7.80 + 10.20 = 27.08
     - as grade
     - 2.15 + 117.33 = 119.48
   * - lengthened synchronizer
     - as revision
     - as grade
     - 2.15 + 117.33 = 119.48

Clocks and resets
-----------------

``clk`` runs at 1.0625 GHz and ``cfg_clk`` at 200 MHz, and both must run in
every mode, scan included, because the reset synchronizers are clocked flops.
The two clocks are asynchronous to each other. Hold each reset low for at
least 40 ns. A reset of one domain leaves the other domain running and its
port open, as the interface document describes.

Timing at the ports
-------------------

Port budgets count from the mean clock arrival at the block's registers,
which you get from the Liberty view.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside budget in ``func``
   * - ``tex_*``
     - 376 ps each way
   * - ``pix_*``
     - 470 ps each way
   * - ``reg_*``
     - 2.5 ns each way, on ``cfg_clk``
   * - all ports in ``shift`` (10 ns clocks)
     - 3 ns each way

Every input is assumed to be driven by a ``BUFx4f_ASAP7_75t_R`` and every
output to drive 4 fF.

Test
----

Hold ``scan_en`` and ``test_mode`` low in functional operation. In test mode
each reset pin drives its registers' synchronous reset directly, and ``scan_en`` shifts the 23 chains.
Every flop, the reset synchronizers included, is a scan flop, and the ASAP7
scan flop inverts, so a chain of n flops inverts the shifted data n times.
In the compact and compact ECO designs the spare flip-flops are on the
chains too (one in each cluster, 18 in each lane and 27 in the top), so
their chains are longer than the closed design's by as many flops. Take the
chain lengths from the netlist of the design that you integrate. Scan shift writes the coefficient SRAMs.
Load the coefficient table again after any scan operation.

Software
--------

After power-up, load the 128 coefficient words into all twelve SRAMs with
``COEF_ADDRESS``, ``COEF_DATA_LOW``, ``COEF_DATA_HIGH`` and ``COEF_WRITE``,
then write the matrix and offsets, if the BT.2020 reset values do not suit,
and ``COMMIT``. The table that the model generates is
``tests/cases/coefficient_table.hex``, and the curve accuracy revision takes
its own table (see the curve accuracy revision below). A core reset keeps the SRAM contents,
so you need not load them again after one. Scan shift does not keep them.

Hand-off views
--------------

``make handoff`` collects the views of seven designs from their final
layouts. The closed design goes into ``build/handoff/closed/LEVEL/``, the
revised design, which is the closed design with the late change made to the
lane, into ``build/handoff/revised/LEVEL/``, the compact design into
``build/handoff/compact/LEVEL/``, the compact ECO design into
``build/handoff/compact_eco/LEVEL/``, the 1.2 GHz grade into
``build/handoff/grade_1200/LEVEL/``, its curve accuracy revision into
``build/handoff/grade_1200_eco/LEVEL/`` and the revision with the lengthened
synchronizer into ``build/handoff/grade_1200_sync/LEVEL/``. The ``sampler``
folders of the last two also hold the coefficient table that software loads
(``coefficient_table.hex``, a copy of ``tests/cases/curve_map_table.hex``). LEVEL is ``sampler`` for the block and
``lane`` or ``filter`` for a partition. Like the other targets, it first
brings each final layout up to date. To take the layouts of a build folder as
they stand, name the folder by its absolute path in ``HANDOFF_BUILD``. A
timing view that is missing from such a folder, or older than its final
database, is written from that database. Take the ``sampler`` folder of the
design you integrate for the chip. The top's GDS already holds the merged
partitions, and the partition folders are there for timing the top's netlist
down through the hierarchy and for work on a partition.

.. list-table::
   :header-rows: 1

   * - Level
     - Closed design
     - Revised design
     - Compact design
     - Compact ECO design
     - 1.2 GHz grade
     - Curve accuracy revision
     - Lengthened synchronizer
   * - ``lane``
     - ``build/lane``, ``constraints/lane.sdc``
     - ``build/lane_eco``, ``constraints/lane_eco.sdc``
     - ``build/lane_compact``, ``constraints/lane_eco.sdc``
     - ``build/lane_compact_eco``, ``constraints/lane_eco.sdc``
     - ``build/lane_1200``, ``constraints/lane_1200.sdc``
     - ``build/lane_1200_eco``, ``constraints/lane_1200.sdc``
     - the same files as the curve accuracy revision
   * - ``filter``
     - ``build/filter``, ``constraints/filter.sdc``
     - the same files as the closed design
     - the same files as the closed design
     - the same files as the closed design
     - ``build/filter_1200``, ``constraints/filter_1200.sdc``
     - the same files as the 1.2 GHz grade
     - the same files as the 1.2 GHz grade
   * - ``sampler``
     - ``build/sampler``, ``constraints/sampler.sdc``
     - ``build/sampler_eco``, ``constraints/sampler.sdc``
     - ``build/sampler_compact``, ``constraints/sampler.sdc``
     - ``build/sampler_compact_eco``, ``constraints/sampler.sdc``
     - ``build/sampler_1200``, ``constraints/sampler_1200.sdc``
     - ``build/sampler_1200_eco``, ``constraints/sampler_1200.sdc``
     - ``build/sampler_1200_sync``, ``constraints/sampler_1200.sdc``

The revised top has the closed top's database, netlist and SPEF, because the
top is not changed. Its GDS has the revised lane merged in, and its Liberty
views are written with the revised lane's views. The compact set has its
own lane and top and the closed filter, and the compact ECO set has the
compact top's database, netlist and SPEF, its changed lane, and the closed
filter. The curve accuracy revision's set has its own lane and top, both
changed by ECO, and the grade's filter. The file names keep the design
names in every set.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.odb``
     - the final database
   * - ``LEVEL.gds``
     - the final layout
   * - ``LEVEL.lef``
     - the abstract: the pins, and every layer that the level uses blocked
       over the outline, except in the keep-out (a lane's blocked corner),
       which is open up to V6, and on M7 over the keep-out's width from the
       south edge to the north edge. There it holds the level's own shapes
       as they are, and the partitions' through their abstracts
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - the timing model at the SS, TT and FF corners
   * - ``LEVEL.v``
     - the final netlist
   * - ``LEVEL.spef``
     - the parasitics extracted from the final layout
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode, in plain SDC
   * - ``LEVEL_budget.sdc`` (partitions)
     - the port budgets that the top gives the partition, in ``func``
   * - ``LEVEL_budget.csv`` (partitions)
     - the partition's rows of the partition budget table of the
       specification

The databases are written at database schema revision 0.139. An OpenROAD
release that reads only earlier revisions cannot open them, and with such a
release you use the GDS, the abstract and the netlist instead.

Each Liberty view is written in a session of its own from the routed layout
and its extracted parasitics, in functional mode and without the input
driving cell, so that the drive you give the ports is not counted twice. The
top's views load the partitions' views of the same corner. ``test_mode`` has
no arcs, because the constraints hold it low, and neither has
``pix_data[63:48]``, which is constant. The models leave out the
exceptions that name an end point, such as the bound on each reset into its
synchronizer, so their arcs can be tighter than the block's own timing.

Constraints
~~~~~~~~~~~

Each SDC file is generated by ``flow/scripts/handoff_sdc.tcl``, and its first
lines name the level's constraints file and the final database (with its
SHA-256 prefix and its SPEF) that it was generated from. The script runs the
level's constraints for one mode as sign-off reads them, and writes every
command with its objects by name and its values as numbers, together with the
comments that give the reasons of the exceptions. The file sources nothing and
sets the clocks propagated, so you read it as it is. The revised lane's
constraints lift the closed lane's 821 ps bound on the SRAM address, so its
``lane_func.sdc`` times the index cycle at the full period and has no
``set_max_delay``.

The project's constraints count each port budget from the mean clock arrival
at the block's registers. In the hand-off files every port delay counts from
the clock edge at the clock port instead. The mean arrival is added to an
input delay and taken off an output delay, the slow corner's mean for
``-max`` and the fast corner's for ``-min``. The mean is taken over every
register clock pin of the clock, each pin at the midpoint of its late and
early arrival with the derates of the constraints, as sign-off counts it, on
the final database with its extracted parasitics. Each design's means come
from its own database. The top's mean leaves out the partitions' clock pins,
because the top's tree brings the partitions' registers to the top's mean
within 2 ps. Shift mode has the same clock network and the same means. The
final layouts of this release give these means. The closed and revised
designs share theirs, since the late change leaves the lane's clock tree as
it was (the revised lane's means differ by less than 0.05 ps). The compact
design has its own, and the compact ECO design shares them, since its change
leaves the tree as it was (its lane's means differ by less than 0.05 ps).

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Mean arrival at SS (``-max``)
     - Mean arrival at FF (``-min``)
   * - ``lane``
     - ``clk``
     - 202.1 ps (compact 205.2 ps, compact ECO 205.2 ps)
     - 107.0 ps (compact 107.6 ps, compact ECO 107.6 ps)
   * - ``filter``
     - ``clk``
     - 148.4 ps
     - 82.7 ps
   * - ``sampler``
     - ``clk``
     - 372.3 ps (compact and compact ECO 399.5 ps)
     - 213.5 ps (compact and compact ECO 211.2 ps)
   * - ``sampler``
     - ``cfg_clk``
     - 55.9 ps (compact and compact ECO 55.1 ps)
     - 29.1 ps (compact and compact ECO 28.2 ps)

For example, the lane's texel inputs have a budget of 450 ps outside and 37
ps at the earliest, so ``lane_func.sdc`` sets them to 652.1 ps for ``-max``
and 144.0 ps for ``-min``.

Each SDC file serves two corners: the slow corner for setup and the fast
corner for hold, the corners at which the block is signed off, because its
``-max`` delays carry the slow corner's mean arrival and its ``-min`` delays
the fast corner's. The typical Liberty views are there for power and for
setup at the typical corner. Do not judge port hold at the typical corner
with these files: the clock arrives later there than at the fast corner, so
the ``-min`` delays are too early by the difference. With them the closed
and revised tops' port hold reads up to -18.7 ps at the typical corner, and
the compact and compact ECO tops' -15.3 ps, while every port holds at the
fast corner. The delays also count from the mean itself,
while sign-off counts from a register near the mean whose arrival is derated.
On the current layouts this gives the input paths up to 31 ps more slack than
sign-off and the output paths up to 31 ps less, and every port slack is
positive at SS for setup and at FF for hold.

To read a view with OpenSTA, read the cell Liberty of one corner (with the
SRAM view for the lane, and the partitions' views of that corner for the
top), then the netlist, the SPEF and the SDC:

.. code-block:: tcl

   read_liberty ...
   read_verilog lane.v
   link_design lane
   read_spef lane.spef
   read_sdc lane_func.sdc
   report_checks -path_delay max

Partition budgets
~~~~~~~~~~~~~~~~~

``LEVEL_budget.sdc`` holds a partition's functional constraints without those
on its inner pins (in the lane, the bound on the SRAM address), so it holds
the clock, the derates, the drive and load, and the port delays that the top
gives the partition. It counts from the clock port like the other files. The
top's clock is balanced against the closed partition's means, so a revised
partition is held to the closed partition's figures at its clock pin.
``make handoff`` therefore times the closed lane's budget file against the
final netlist and SPEF of the closed, the revised and the compact lane, and
the revised and compact sets' own budget files against their own lanes. One
lane budget thus holds for every lane of the release at 941 ps. The 1.2 GHz
grade has budgets of its own at 833 ps (specification, partition budgets at
833 ps), and its lane and filter budget files are timed against its own
lane and filter. The generator checks
that the constraints give every port of each row of the specification's table
the outside budget of that row, and stops if one differs. A row that names no
port covers the functional ports of its direction, since the table gives no
budget for the clock and scan ports.

Checks
~~~~~~

``make handoff`` ends by checking every set. Every file must be present and
not empty, and each Liberty view of the top must have both clock pins and the
arcs of the texel, pixel and register ports. The top's abstract must leave
the keep-out, placed by the specification's rule from the abstract's own
size, free of obstructions up to V6, must not cover M7 over the whole
keep-out with one obstruction, and must leave the design's sensor tracks in
the table above free from edge to edge (``flow/scripts/handoff_keepout.py``,
which also lists every free M7 track over the keep-out). The step that
writes an abstract stops where a cell or a shape up to V6, its own or a
partition's, lies in the keep-out. Every view must then read in a fresh
session of its own:

.. list-table::
   :header-rows: 1

   * - Session
     - Checks
   * - ``sta``, for each SDC file of a level at each corner
     - the Liberty of that corner, the netlist, the SPEF and the SDC read,
       and the worst paths are reported
   * - ``openroad``, for each abstract
     - the signal pins match those of the level's three Liberty views
   * - the router, for each database
     - the database holds the level's block, with the abstract's outline
   * - KLayout, for each GDS
     - the GDS has the level as its only top cell, with the abstract's
       outline, and each partition cell in the top's GDS has the instances
       and shapes of the partition's own GDS in the same set

A session fails on a missing file, an error, a line it cannot parse, any
warning (such as an unmatched port, pin, clock or net), or a missing report.
The kit's own Liberty warnings are the only ones allowed. The logs go to
``build/handoff_logs/``. A budget check also fails on a negative slack from
an input or to an output, setup at SS or hold at FF.

.. list-table::
   :header-rows: 1

   * - Command
     - Checks
   * - ``make handoff-check HANDOFF_CHECK_DIR=folder``
     - the same checks on a copy you received, with the seven sets in the
       folder (``HANDOFF_SETS=compact`` for one set)
   * - ``make handoff-budget BUDGET_BUILD=build/lane_eco``
     - the closed lane's budget SDC against ``final.v`` and ``final.spef`` of
       that build folder (``BUDGET_LEVEL=filter`` for the filter,
       ``BUDGET_SET=revised`` for the revised set's file)
   * - ``make handoff-fault``
     - a damaged copy of the closed lane's views (a renamed port, a cut-off
       line, an unknown clock, a renamed SPEF net, a missing Liberty view, and
       a database and a GDS cut short), which must fail with each fault
       named, the closed top's GDS read with the revised lane, and the
       keep-out check of the closed top's outline view, which blocks the
       whole outline, which must each fail
   * - ``make handoff-keepout-cases``
     - the keep-out check on small cases in ``tests/cases``: an abstract with
       the keep-out open passes, and the outline view, a stated track across
       a supply strap and a design without stated tracks fail
   * - ``make handoff-budget-fault``
     - the closed lane's budget with 300 ps more outside for the texel
       inputs, which must fail

The 1.2 GHz grade
-----------------

The 1.2 GHz grade has the function, ports, registers, pin edges and pin
order of the compact ECO design, and runs ``clk`` at 833 ps. Everything on
this page holds for it except what the table below gives. The port budgets
keep their values in nanoseconds, so the chip's wires and flip-flops at the
links need no change.

.. list-table::
   :header-rows: 1

   * - Item
     - Compact ECO design
     - 1.2 GHz grade
   * - ``clk``
     - 941 ps
     - 833 ps
   * - outline
     - 303.48 x 151.74 um (46,050.1 um²)
     - 313.2 x 156.6 um (49,047.1 um²)
   * - keep-out
     - (91.142, 65.87) to (111.142, 85.87) um
     - (94.382, 68.3) to (114.382, 88.3) um
   * - pins
     - on the edges above
     - on the same edges in the same order, at positions of their own
   * - latency, texel in to pixel out
     - 23 edges, 21.6 ns
     - 23 edges, 19.2 ns
   * - register actions that wait for the lanes (commit, ``STATUS`` write,
       coefficient access)
     - as the interface document gives
     - one ``clk`` edge longer; a ``STATUS`` read returns the flags as they
       stood one ``clk`` edge earlier
   * - power at SS, each SRAM at its Liberty power plus 3 or 3.4 mW
     - 105.3 mW
     - 120.1 mW
   * - static drop of the top's mesh, VDD
     - 1.57%
     - 1.82%
   * - spare flip-flops on ``cfg_clk``
     - none
     - four in the west strip, on chain 22
   * - hand-off set
     - ``build/handoff/compact_eco``
     - ``build/handoff/grade_1200``

The chip floorplan therefore needs a site 9.72 um wider and 4.86 um taller
for this grade than for the compact one, with the links on the same edges.
The bumps keep their pitch and columns, and their rows are centred on the
die (specification, 1.2 GHz grade). Each scan chain is as long as in the
compact design but for chain 22, which carries the four ``cfg_clk`` spare
flip-flops, and the filter's chains, which carry the filter's nine spare
flip-flops. Take the chain lengths from the grade's netlist.

The specification gives the MTBF of every design's request synchronizer
(specification, third synchronizer stage of the 1.2 GHz revision), from the
flip-flop's measured τ of 21.88 ps and window of 2.79 ps and the routed
resolution times. Each sampler has four synchronizers: the request and core
reset synchronizers on ``clk``, and the acknowledge and configuration reset
synchronizers on ``cfg_clk``. The request synchronizer sets the sampler's
figure, because the core reset synchronizer exceeds 10^9 years at one reset
a second and the two on ``cfg_clk`` resolve for nearly a whole 5 ns cycle.
The figures below for a chip of 96 samplers assume that every sampler
carries the same register traffic at the same time and that the
synchronizers fail independently, so that their failure rates add. Full
rate is an access every six ``cfg_clk`` cycles, 66.7 MHz of request edges.

.. list-table::
   :header-rows: 1

   * - Design
     - Register traffic in each sampler
     - One sampler
     - Chip of 96 samplers
   * - 1.2 GHz grade, curve accuracy revision
     - full rate
     - 1.4 years
     - 5.2 days
   * - 1.2 GHz grade, curve accuracy revision
     - 2 x 10^3 request edges a second
     - 4.5 x 10^4 years
     - 472 years
   * - lengthened synchronizer
     - full rate
     - 7.0 x 10^12 years
     - 7.3 x 10^10 years, and 3.8 x 10^6 years at 1.2 τ
   * - closed, revised (941 ps)
     - full rate
     - 186 years
     - 1.9 years
   * - compact, compact ECO (941 ps)
     - full rate
     - 73 years
     - 0.76 years

If the chip's register traffic is shared among its samplers instead, the
chip's MTBF is that of one request synchronizer at the chip's total rate of
request edges. The grade and the revision have no third stage, and the
lengthened synchronizer below is the design to integrate for 1.2 GHz parts.

The curve accuracy revision
---------------------------

The curve accuracy revision is the 1.2 GHz grade with the segments of each
curve spaced again, so that the lane's curves lie within 2 FP16 ULP of the
exact PQ and HLG curves (specification, curve accuracy revision of the
1.2 GHz grade). Its levels are ``lane_1200_eco`` and ``sampler_1200_eco``.
For the chip it is the grade. The outline, the pins and their positions, the
keep-out, the bumps, the port budgets, the clocks, the latencies and the
scan chains are those of the 1.2 GHz grade above. Only the layouts of the
lane and the top change inside the outline, and with them the merged GDS,
the netlists and the timing views.

Software sees what the table below gives, and every other register reads
and behaves as in the grade.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.2 GHz grade
     - Curve accuracy revision
   * - ``ID``
     - ``0x43545331``
     - ``0x43545332``
   * - segment map
     - the first map of the interface document, four segments in every
       octave
     - the second map of the interface document, with 16, 8 and 8
       segments in the three octaves above R' = 1/8
   * - coefficient table to load
     - ``tests/cases/coefficient_table.hex``
     - ``tests/cases/curve_map_table.hex``
   * - largest error against the exact curves
     - 15 ULP in PQ, 3 ULP in HLG
     - 1 ULP in both, against a target of 2 ULP (specification, curve
       accuracy revision of the 1.2 GHz grade)

Read ``ID`` before you load the coefficient table, and load the table of
that part's map. A table written for the other map loads without error and
converts wrongly, and nothing but ``ID`` tells the two parts apart.

The lengthened synchronizer
---------------------------

Integrate ``sampler_1200_sync`` for parts that run the texture unit at
1.2 GHz. It is the curve accuracy revision with a third stage in the request
synchronizer of the register crossing (specification, third synchronizer
stage of the 1.2 GHz revision), made in metal alone from the top's spare
pool. For the chip it is the revision: the outline, the pins, the keep-out,
the bumps, the port budgets, the clocks, the latencies, the scan chains and
their lengths, ``ID``, the segment map and the coefficient table are the
revision's, and the register port's timing is the interface document's. Its
hand-off set is ``build/handoff/grade_1200_sync``, whose lane and filter are
the revision's.

The chip of 96 samplers, each at full register traffic, reaches an MTBF of
7.3 x 10^10 years from the request synchronizers at the measured τ, and
3.8 x 10^6 years at 1.2 times it, against a target of 10^6 years. The
grade's and the revision's two-stage synchronizer gives the same chip about
five days. The third stage costs no register port figure: ``reg_ack`` still
comes in cycle c+4, with 507 ps to spare at the worst phase of the two
clocks on the routed top, and every other figure and the minimum reset
lengths are as the interface document gives them. The transistor-level
characterization behind τ is a simulation of the kit's models. No silicon
figure stands behind it.

Known limits
------------

These hold for every design unless a design is named.

- Closed design only: an R', G' or B' outside 0 to 1, negative or of one and
  above, wraps into the segment index and gives a wrong output, which the
  sticky flags in ``STATUS`` show. Full-range and narrow-range peak white
  lie in this case. The revised and compact designs clamp instead, as the
  interface document gives in its segment index section.
- Nominal white sets the out-of-range flags in every design, because the
  range factors are rounded up (narrow white gives ``r = 2^20 + 16``).
- Every design but the curve accuracy revision: the coefficient table is
  within 15 FP16 ULP of the exact PQ curve and within 3 ULP of the exact
  HLG curve. The specification's known limits give the figures and their
  cause. The hardware matches the table's own curve, which the reference
  model uses, within 2 ULP.
- 10-bit full-range codes are scaled by the 12-bit factor, so code 1023
  gives R' = 0.999268, 14 PQ codes below 12-bit white.
