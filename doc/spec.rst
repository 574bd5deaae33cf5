Calicuta-TS specification
=========================

Calicuta-TS is the HDR video-surface sampler of the texture unit. It converts a
bilinear quad of 10- or 12-bit YCbCr texels into one filtered FP16 RGBA pixel
a cycle, at 1.0625 GHz (941 ps) on ASAP7. The ports, registers and number
formats are given in the Calicuta-TS interface document. This document gives
the structure, the partitions and their ports, the pipeline, the clocking, and
the floorplan with its sizes.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - top
     - ``sampler``
     - 1
     - input register and quad distribution, weight delay line, output skid
       buffer, advance control, register block, clock-domain crossing, reset
       synchronizers, shadow matrix, coefficient staging and drain control
   * - partition
     - ``lane``
     - ``u_lane0`` to ``u_lane3``
     - unpack and range, 3x3 matrix with offsets, segment index, three
       coefficient SRAMs, Horner evaluators, FP16 rounding, working matrix,
       out-of-range flags
   * - partition
     - ``filter``
     - ``u_filter``
     - bilinear weights, four-term blend per channel, FP16 rounding, alpha

Lane ``n`` converts texel ``n`` of the quad. The partitions are instantiated
without parameter overrides, and one lane layout serves all four copies.

Lane ports
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset, active low, registered at the pins
   * - ``advance``
     - in
     - 1
     - pipeline advance, registered once more inside the lane
   * - ``texel_valid``
     - in
     - 1
     - a texel is presented
   * - ``texel_data``
     - in
     - 48
     - Y ``[15:0]``, Cb ``[31:16]``, Cr ``[47:32]`` containers
   * - ``texel_format``
     - in
     - 4
     - format code
   * - ``result_data``
     - out
     - 48
     - R ``[15:0]``, G ``[31:16]``, B ``[47:32]`` in FP16
   * - ``config_valid``
     - in
     - 1
     - a configuration command for this lane
   * - ``config_command``
     - in
     - 2
     - 0 matrix write, 1 coefficient write, 2 coefficient read, 3 status clear
   * - ``config_address``
     - in
     - 7
     - matrix register (0 to 8 for ``M``, 9 to 11 for ``O``) or SRAM word
   * - ``config_select``
     - in
     - 2
     - channel of a coefficient read (0 R', 1 G', 2 and 3 B')
   * - ``config_data``
     - in
     - 64
     - matrix value (bits 17:0 or 19:0), coefficient word, or status clear mask (bits 2:0)
   * - ``config_read_data``
     - out
     - 64
     - word of the last coefficient read
   * - ``config_status``
     - out
     - 3
     - sticky out-of-range flags of R', G' and B'
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and clock gate test enable
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs

Every lane input is registered at the lane's pins, ``rst_n`` and ``advance``
included, and every output comes from a register. The lane's reset therefore
acts at the edge after the one that samples ``rst_n`` low, and a low
``advance`` holds the pipeline at the edge after the one that samples it. The lane stalls exactly with its registered ``advance``. A
configuration command is taken in the cycle after ``config_valid`` is seen at
the pins and is independent of ``advance``. The top sends a coefficient
command only when no texel is in the lane. ``config_read_data`` holds the word
from the fourth edge after the edge at which ``config_valid`` is presented
until the next coefficient read. A status flag that is set and cleared at the
same edge stays set. The lane's reset clears its pipeline valid bits, its
working matrix (to the BT.2020 values of the register map) and its flags.

Filter ports
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst_n``, ``advance``
     - in
     - 1
     - as for the lane
   * - ``linear0_data`` to ``linear3_data``
     - in
     - 48
     - lane results of texels 0 to 3, R ``[15:0]``, G ``[31:16]``, B ``[47:32]``
   * - ``weight_valid``
     - in
     - 1
     - a quad's results and weights are presented
   * - ``weight_u``, ``weight_v``
     - in
     - 8
     - ``frac_u`` and ``frac_v`` of that quad
   * - ``tag_data``
     - in
     - 8
     - tag of that quad
   * - ``pixel_valid``
     - out
     - 1
     - a pixel is presented
   * - ``pixel_data``
     - out
     - 72
     - pixel in the ``pix_data`` layout
   * - ``scan_en``, ``scan_in``, ``scan_out``
     -
     - 1, 4, 4
     - as for the lane

The filter registers its inputs at its pins, ``rst_n`` and ``advance``
included, stalls with its registered ``advance``, and presents a pixel 8
edges after its inputs. Alpha and ``scan_out`` are constants until the scan
chains are stitched, and the top drives alpha at its own port, so the skid
buffer does not store it.

Pipeline
--------

Latency is counted in edges. The top input register loads at the edge that
takes a quad and adds none. Every later register adds one.

.. list-table::
   :header-rows: 1

   * - Segment
     - Edges
     - Stages
   * - lane
     - 14
     - input register; unpack and range; matrix products (2); matrix sum and
       offset into the full-width result register; segment index and SRAM
       address; SRAM read into the capture register; ``c2*dx + c1`` (2);
       ``t*dx + c0`` (2); normalize; round; output register
   * - convergence
     - 0
     - lane results go straight to the filter's input register
   * - filter
     - 8
     - input register; weights and exponent compare; mantissa products;
       alignment; four-term add; normalize; round; output register
   * - top output
     - 1
     - skid buffer output register
   * - total
     - 23
     - limit 31

``LANE_LATENCY`` in the package sets the weight delay line, so that a stage
added to the lane moves both.

Flow control
------------

The datapath runs in lockstep under one ``advance`` enable. The top computes
``advance`` from the free space of the six-entry skid buffer, registers it,
and every consumer registers it once more: the top input register, the weight
delay line, each lane and the filter. All pipeline registers therefore stall
at the same edge. Each stage's registers are clock-gated by ``advance`` and
the stage's valid bit through the ``clock_gate`` wrapper, and each SRAM's
clock by the read or configuration enable. An SRAM that sees no edge keeps
its output, so the texel that waits in the next stage keeps its coefficients.

Configuration crossing
----------------------

A register request crosses from ``cfg_clk`` to ``clk`` as a four-phase level
handshake through two-stage synchronizers, with address, direction and data
held stable by the register block until the acknowledge returns. The core
copies them at the synchronized rise of the request, watches the request in
every cycle of the action, abandons the action if the request falls before
the action is issued, and raises the acknowledge only while the request is
high. The register block raises a new request only while its synchronized
acknowledge is low. Read data waits in a ``clk``-domain holding register,
which no reset clears, and is loaded into the ``cfg_clk`` read data register
when the synchronized acknowledge rises. In the lengthened synchronizer
design (``sampler_1200_sync``) the request synchronizer has three stages.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - ``clk``
     - ``clk``, north edge
     - 941 ps
     - 10 ns
   * - ``cfg_clk``
     - ``cfg_clk``, west edge
     - 5 ns, asynchronous to ``clk``
     - 10 ns, asynchronous to ``clk``

The SDC clock names are the port names in both modes. Setup uncertainty is
28 ps and hold uncertainty 8 ps on every clock in every mode. Timing uses the
SS corner at 0.63 V and 100 C for setup and the FF corner for hold, with 5%
early and late derates on cells and nets, and 10% on the SRAMs, whose Liberty
view is typical only. Figures that rest on the SRAM view are estimates.

The only paths between the clocks are the register crossing. The request,
the acknowledge and the reset synchronizers are two-stage synchronizers, but
for the request synchronizer of ``sampler_1200_sync``, which has three. The
held address, data and direction, and the read holding register, are
qualified by the synchronized request or acknowledge. Each of these paths is
bounded by a maximum delay of one ``clk`` period, so that the held data
settles before the synchronizer that qualifies it can change.

Test
----

``scan_en`` shifts every chain, and ``test_mode`` makes each reset follow its
pin. Every flip-flop is a scan flip-flop, the reset synchronizers included.
The ASAP7 scan flip-flop has only an inverting output, so every chain inverts
at each stage. Chains never mix clock domains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Ports
   * - 4 in each lane
     - ``lane``
     - ``clk``
     - ``scan_in[4n+3:4n]``, ``scan_out[4n+3:4n]`` for lane n
   * - 4
     - ``filter``
     - ``clk``
     - ``scan_in[19:16]``, ``scan_out[19:16]``
   * - 2
     - ``sampler``
     - ``clk``
     - ``scan_in[21:20]``, ``scan_out[21:20]``
   * - 1
     - ``sampler``
     - ``cfg_clk``
     - ``scan_in[22]``, ``scan_out[22]``

Clock gates are ICG cells whose test enable is ``scan_en``, so every gated
register shifts. The chains are stitched by location after the first global
placement of each level, and no chain ends on the first stage of a
synchronizer.

Floorplan
---------

The outline is a 2:1 rectangle. The texel link is on the north edge, the
pixel link on the south edge, and the register port, ``cfg_clk``, the resets'
test pins and the scan ports on the west edge. The thermal monitor needs a
20 x 20 um keep-out centred at one third of the width and half the height,
with no cells and no wiring on M1 to M6, because the sensor wiring crosses on
M7.

The outlines below were derived once, at RTL freeze, from the synthesized
netlist of commit 33937ed and the utilization targets, with each flip-flop
counted at the size of its scan flip-flop. They are fixed as die and core
areas in each level's flow settings (``DIE_AREA`` and ``CORE_AREA``), so that
a later netlist change, such as the revised lane's, moves no outline. Sites
are 0.054 um wide and rows 0.27 um tall, and every core edge lies on that
grid. The flow's outline scripts only report the utilization that a netlist
reaches inside the fixed outline.

Lane
~~~~

The core area is the cell area at 54% utilization, plus the SRAM column with
its halos and the blocked corner. The three SRAMs (16.72 x 21.6 um each)
stand in a column on the lane's west edge in its own frame, mirrored (MY) so
that their pins face the logic, and the column sets the core height:

.. list-table::
   :header-rows: 1

   * - Step
     - Value
   * - cell area with scan flip-flops, at 54%
     - 2,658.5 um² / 0.54 = 4,923.1 um²
   * - SRAM column with 2.16 um and 1.08 um halos
     - 18.88 x 71.28 um = 1,345.8 um²
   * - corner blockage inside the 1.08 um margin
     - 8.92 x 8.92 um = 79.6 um²
   * - core area
     - 6,348.5 um²
   * - core height, the SRAM column (above the 0.763 aspect's 69.6 um)
     - 71.28 um (264 rows)
   * - core width, 6,348.5 / 71.28 rounded up to a site
     - 89.10 um
   * - die, with a 1.08 um margin
     - 91.26 x 73.44 um = 6,702.13 um²

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - SRAMs
     - x 1.08 um; y 1.10, 24.86 and 48.62 um; MY
   * - corner blockage
     - 10 x 10 um in the south-east corner, on M1 to M6 and for placement
   * - pins
     - all on the north edge, on M5

The keep-out reaches 8 um into each lane in x and y, because the channels
between the lanes are 4 um wide. The blockage adds 2 um of margin. The four
copies are placed R0, MY, MX and R180, so that the blocked corner faces the
keep-out in each and every lane's pins face its outer strip.

Filter
~~~~~~

The filter core is square, at 60% utilization of its cell area with scan
flip-flops: 1,908.8 um² / 0.60 = 3,181.3 um², a side of 56.40 um, rounded up
to 1,045 sites and 209 rows, 56.43 x 56.43 um. With a 0.54 um margin the die
is 57.51 x 57.51 um = 3,307.40 um².
The results of lanes 0 and 1 enter on its north edge, with the weights, tag,
``advance`` and reset at the west end of that edge under the weight delay
line. The results of lanes 2 and 3 enter on its south edge, and the pixel
leaves at the east end of the south edge toward the skid buffer.

Top
~~~

The top's outline follows from the lane outline, the keep-out and the 2:1
ratio. The height is two lanes, the 4 um channel between them and two 10 um
pin strips, 2 x 73.44 + 4 + 2 x 10 = 170.88 um, rounded up to an even number
of rows: 634 rows, 171.18 um of core and 172.26 um of die with the 0.54 um
margin. The width is twice the die height, 344.52 um, and the die area is
59,347.02 um². The keep-out then lies at (104.86, 76.13) to (124.86, 96.13).
The lane cluster, two lanes and a channel (186.52 um), is centred on the
keep-out at x = 114.84 um and spans x = 21.6 to 208.2 um, and the filter
stands 8 um east of it, centred on the midline. This leaves a west strip of
21.6 um for the register block and the scan and test pins, and 70.9 um east
of the filter, which holds the top's supply mesh and no logic.

The width is set by the ratio, not by what the top holds. With the cluster
centred at a third of the width, its west edge lies at W/3 - 93.26 um, and
the register block and the west pins need a strip of at least 10 um there,
so the cluster alone asks for W >= 310 um. The filter, its channel and a
10 um east margin ask for less, W >= 254 um. A die of 310 x 172.26 um
(about 53,400 um², 10% less) would hold the same floorplan, but it breaks the
2:1 outline of the specification. Keeping 2:1 at that width needs a die
155 um tall, below the 170.88 um that two lanes, the channel and the strips
take, so the lane outline would have to change shape too, and it is fixed
by the lane's own utilization target and SRAM column.

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower left (um)
     - Orientation
   * - ``u_lane0``
     - (21.60, 88.13)
     - R0
   * - ``u_lane1``
     - (116.89, 88.13)
     - MY
   * - ``u_lane2``
     - (21.60, 10.69)
     - MX
   * - ``u_lane3``
     - (116.89, 10.69)
     - R180
   * - ``u_filter``
     - (216.19, 57.38)
     - R0

The channels are 4.0 um between the lanes and 8.0 um from the lanes to the
filter, within the 12 um that the top allows. The input register lies in the
north strip under the texel pins, and the texels of lanes 2 and 3 cross the
cluster on M7. Lane results run east in the strips to the filter. The weight
delay line lies north of the filter, and the skid buffer south of it under
the pixel pins.

Power grid
~~~~~~~~~~

The partitions have M1 and M2 rails with M5 and M6 straps, and their supply
pins are the M6 straps. The SRAMs get their own M5 straps across their M4
pins. The top has a mesh on M8 and M9, joined to the partitions' M6 pins
through M7, and kept out of the keep-out below M7. Of the 3% IR-drop limit
per rail, the top takes 2.4% and each partition 0.6%, since the top's feed
from the bumps dominates.

Clock trees
~~~~~~~~~~~

Each partition builds its own tree from its clock pin. In the lane the three
SRAM clock pins, each behind its own clock gate, stay on the register tree
and arrive within 2.5 ps of the latest register. In the filter the tree
builder copies each stage's clock gate down to its leaf clusters, because the
first stage's gate takes its enable straight from an input pin and needs
its gated clock late. The routed lane's registers arrive 210 ps after its
clock pin at SS and 111 ps at FF, and the filter's 155 ps and 86 ps.

The top builds its tree for its own registers alone. Each partition clock
pin hangs on a chain of its own from a root buffer beside the clock port,
and the chains are trimmed after routing until each partition's registers
reach the same mean arrival as the top's within 2 ps at SS. Registers on
both sides of every boundary therefore see the same mean arrival, which the
port budgets assume. The configuration clock serves only the west strip.

Partition budgets
-----------------

Every partition input is registered at its pins and every output comes from
a register, so each boundary path runs from a register in one block to a
register in another. The budgets share the 913 ps left after the setup
uncertainty between the two blocks and the top's wiring. One lane budget
holds in all four placements, because the top's longest route (texels to
lanes 2 and 3 across the cluster) sets it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside (input or output delay)
     - Kept inside the partition
   * - lane ``texel_*``, ``config_*`` inputs
     - 450 ps
     - 463 ps
   * - lane ``advance``, ``rst_n``
     - 700 ps
     - 213 ps
   * - lane outputs
     - 650 ps
     - 263 ps
   * - filter inputs and outputs
     - 706 ps
     - 207 ps

The top's placement shows the shares that these budgets leave it. The lane
clock-to-pin delay of about 134 ps and the filter's pin-to-register delay of
about 86 ps leave 693 ps for the 295 ps route from lane 1 to the filter. Hold
budgets take the fast clock-to-output of a register (37 ps) as the earliest
input and the capture register's hold time (15 ps) as the earliest output.

Revised lane
------------

The revised lane is the closed lane with one late change: an R', G' or B'
outside 0 to 1 clamps before the segment index instead of wrapping, as the
interface document gives in its segment index section. A result below 0
indexes with ``X = 0`` and one of 1.0 or above with ``X = 2^20 - 1``. The
out-of-range flags still read the unclamped result, and every result inside
0 to 1 is unchanged bit for bit.

The clamp lies in the index cycle, between the full-width matrix result
register and the segment index, in every channel of every lane. The sign bit
forces each of the 20 index bits low. Otherwise any of the six integer bits
forces them high. Every load of the index bits takes the clamped value (the
segment and SRAM address, and the ``dx`` register), and only the flags read
the unclamped bits. No register is added, so the lane latency stays 14 edges
and the sampler's 23. The lane's outline, pins, clock tree and port budgets are those
of the closed lane, so one revised lane layout serves all four placements and
the top is not changed.

The change is made on the closed lane's routed database. The clamp gates are
inserted on the result register outputs ahead of the index logic, placed
beside it with every other cell held in place, and only the nets that they
touch are routed again. The closed lane kept 120 ps of setup slack in the
index cycle for this change: its SRAM address pins carry a maximum delay of
821 ps (the 941 ps period less 120 ps), measured like the period from the
clock edge with the same uncertainty, derates and SRAM setup time. The
revised lane is timed at the full period there, since that reserve is spent.
The top's own netlist, placement and wiring are unchanged, and the sampler is
signed off again with the revised lane's layout and timing views in each of
the four placements. The clamp's cells count against the lane's utilization
inside the fixed outline.

Compact floorplan
-----------------

The compact derivative is the revised design, the frozen RTL with the clamp
of the revised lane, implemented afresh in a smaller outline. Release 1.0's
die is set by the lane's height under the 2:1 ratio: two lanes of 73.44 um,
the channel and the strips make the die 172.26 um tall and so 344.52 um wide,
and its east 70.9 um hold only the supply mesh. The compact floorplan makes
the lane shorter and wider, so that the die's height and the width that the
cluster and the filter need meet at a smaller outline. Every target of this
specification holds unchanged, and so do the pins' edges, the keep-out, the
12 um limit on channels, the layers and the partition budgets. The filter is
reused as closed, with its layout, pins and views.

Three choices set the size:

* The lane's SRAMs no longer stand in one column. Two stand in a column on
  the lane's west edge, mirrored (MY) so that their pins face east, and the
  third stands on the east edge, unmirrored (R0) so that its pins face west.
  Each faces the logic of its own channel, and the lane's height is set by
  the top's arithmetic below, not by a column of three.
* The keep-out no longer sits at the corner of a centred cluster. Every lane
  carries a blockage in its south-east corner, wide enough that the keep-out
  falls inside the blocked corner of ``u_lane0`` and ``u_lane2`` with the
  cluster against the west strip. The blockage runs to the lane's east edge,
  so that no short row is left beside it, and ``u_lane1`` and ``u_lane3``
  carry it unused, since one lane layout serves all four placements.
* The filter stands east of the cluster on the midline, with its east edge
  one 2 um placement halo inside the core. The channel from the cluster to
  the filter takes what is left of the width.

Rows shorter than 14 um beside a partition get no well taps on this kit, so
every strip that holds cells is at least 14 um wide or tall, and a channel
narrower than that carries wires only. Every channel is at least 4 um, the
two 2 um halos of the partitions on either side. The lane has an even number
of rows, so that each of its four placements has the same rail at its top
and bottom edges.

Lane
~~~~

The cells are those of the compact lane's synthesis, 16,913 cells with
2,653.3 um² with scan flip-flops, at 54% utilization. The height of 226 rows
is the smallest even count that leaves the top's width room for the cluster
and the filter (see the top below). The blockage width follows from the
keep-out's position: with the cluster's west edge at 14.58 um in the top, the
keep-out's west edge lies 33.17 um inside the lane's east edge, and the
blockage adds 2 um of margin, rounded up to a site.

.. list-table::
   :header-rows: 1

   * - Step
     - Value
   * - cell area with scan flip-flops, at 54%
     - 2,653.3 um² / 0.54 = 4,913.5 um²
   * - three SRAMs with 2.16 um and 1.08 um halos
     - 3 x 18.88 x 23.76 um = 1,345.8 um²
   * - corner blockage of 35.208 x 10 um, inside the 1.08 um margin
     - 34.128 x 8.92 um = 304.4 um²
   * - core area
     - 6,563.7 um²
   * - core height
     - 61.02 um (226 rows)
   * - core width, 6,563.7 / 61.02 rounded up to a site
     - 107.568 um
   * - die, with a 1.08 um margin
     - 109.728 x 63.18 um = 6,932.62 um²

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - west SRAMs
     - x 1.08 um, y 1.08 and 24.84 um, MY (pins east)
   * - east SRAM
     - x 91.928 um, y 11.08 um, R0 (pins west), above the corner blockage
   * - corner blockage
     - 35.208 x 10 um in the south-east corner, for placement and on M1 to
       M6, with the rows cut short of it
   * - pins
     - all on the north edge, on M5, in the order of the closed lane

The keep-out reaches 8 um into ``u_lane0`` and ``u_lane2`` in y, because the
channel between the rows is 4 um wide, and the blockage's 10 um add 2 um of
margin. The rows end at the blockage and its obstructions cover M1 to M6, so
the lane's rails and straps stop at its edges and nothing of the lane lies
under the keep-out. The two west SRAMs take 47.52 um of the 61.02 um core
height, and the east SRAM stands clear of the blockage with its halo. The 256
signal pins and the closed lane's gaps between pin groups take 288 slots on a
north edge of 109.728 um, 0.336 um apart (seven M5 tracks).

Top
~~~

The height is two lanes, the 4 um channel between them and two 10 um pin
strips, 2 x 63.18 + 4 + 2 x 10 = 150.36 um, rounded up to an even number of
rows: 558 rows, 150.66 um of core and 151.74 um of die with the 0.54 um
margin. The width is twice that, 303.48 um, and the die area is
46,050.06 um², 13,296.96 um² (22.4%) less than release 1.0's 59,347.02 um².

Across the width, the core's 0.54 um margins, a west strip of 14.04 um, two
lanes and their channel (223.456 um), the filter (57.51 um) and its 2 um
halo need 297.59 um and a filter channel of at least 4 um. The die of
226-row lanes gives 303.48 um, and the filter channel is 5.34 um. A lane of
224 rows (111.024 x 62.64 um) would give a die of 301.32 um and leave a
channel of 0.59 um, so 226 rows is the smallest even count that fits.

The keep-out is centred at a third of the width and half the height on the
site and row grid, at x = 101.142 um and y = 75.87 um, and spans (91.142,
65.87) to (111.142, 85.87). The blocked corners of ``u_lane0`` and
``u_lane2`` span x = 89.10 to 124.308 um, and leave 2.04 um west of the
keep-out and 2 um above and below it.

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower left (um)
     - Orientation
   * - ``u_lane0``
     - (14.58, 77.87)
     - R0
   * - ``u_lane1``
     - (128.308, 77.87)
     - MY
   * - ``u_lane2``
     - (14.58, 10.69)
     - MX
   * - ``u_lane3``
     - (128.308, 10.69)
     - R180
   * - ``u_filter``
     - (243.378, 47.115)
     - R0

The channels are 4.0 um between the lanes and 5.34 um from the lanes to the
filter. The filter channel has no rows over the filter's height and carries
wires only. The strips are 10.15 um of core above the north
lanes and below the south lanes, and the west strip 14.04 um. The texel pins
stand above lanes 0 and 1 as in release 1.0, the quad fields, ``clk`` and
``rst_n`` north of the filter channel, and the pixel link under the filter's
pixel pins on the south edge. The register port, ``cfg_clk`` and the scan
ports stay on the west edge, where the register block fills the west strip.

The power grid and the clock structure are those of release 1.0, but for
the lane's M6 straps, which are 0.576 um wide instead of 0.288 um. The lanes'
M6 supply pins join the top's M7 straps wherever they cross, and the M8 and
M9 mesh covers the whole die. The die carries the power of release 1.0's on
22% less area, and with the closed lane's straps the top's own drop reached
2.44% at the lanes' centres, over its 2.4% share. The wider straps take twice
the V6 cuts at each crossing. The bumps keep their 43.2 um pitch for each
rail and their columns, and their rows are centred on the die: VDD pads at
y = 11.07, 54.27, 97.47 and 140.67 um, and VSS pads at 32.67, 75.87 and
119.07 um. Each partition clock pin keeps a chain of its own. The chains of
lanes 2 and 3 pass the filter channel with a buffer north and south of the
filter, since the channel has no rows for cells. The clock arrivals and the
lane's clock-to-pin delay are measured again on the compact lane, and the
top's chains are trimmed to them as in release 1.0.

The lane's timing repair keeps 30 ps of setup margin, so that the flat
timing of the hierarchy holds with the router's joint-input timing on, which
read a release 1.0 lane path about 25 ps later than the lane's own timing.
The top's repair keeps 30 ps too, since routing and the clock trim took 31 ps
from the lanes' coefficient read data into the configuration block.

Spare cells
-----------

The compact lane and the compact top carry a pool of spare cells, so that a
fix found after tape-out can be made by changing metal and vias alone. Spare
cells are implementation cells, as well taps and fill are. They serve no
function at release, the RTL does not hold them, and every cell count of this
specification and of the run records gives them apart from the design's own
cells. The filter is reused as closed and carries no spares, because its
layout, pins and views are those of release 1.0, and a change inside it would
need its own masks in any case.

The pool is sized from the changes that it must serve:

* The widening of 10-bit full-range luma (see the interface document,
  section "Unpack and range expansion"). Its RTL form is two 2:1
  multiplexers, one shared AND and two OR terms, and synthesis of the unpack
  alone grows by 7 cells (608 to 615). Made from spares on the routed lane,
  it takes 7 cells: a NOR2 that decodes 10-bit full range, two AOI22 that
  select the container's two top code bits by alignment, and two AOI21 with
  two inverters that merge them into the existing code bits 1 and 0, of
  which bit 1 reaches the adders inverted.
* A small state-machine or register fix, taken as two flip-flops with
  about six gates (a 2-bit count or a flag with its set and clear).
* The reach of an ECO wire. A spare drives its new wires on M2 to M4, since
  M5 and M6 carry the lane's pins and supply straps. At the slow corner, with
  the extraction settings of the kit (M2 46 ohm and 0.18 fF a micron, M3 36
  ohm and 0.15 fF, M4 20 ohm and 0.19 fF), 20 um of wire adds about 3.8 fF,
  which costs an x1 LVT inverter about 19 ps, and under 2 ps of wire delay.
  A 20 um reach keeps an ECO gate within a few percent of the 941 ps cycle.
  The top, whose own cells stand only in its strips and around the filter,
  takes a 30 um reach, which costs such an inverter about 29 ps.

Each cluster holds the first change whole and one flip-flop of the second,
so that two neighbouring clusters serve the register fix:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count a cluster
     - Width (um)
   * - ``INVx1_ASAP7_75t_L``
     - 2
     - 0.162
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - 0.324
   * - ``NOR2x1_ASAP7_75t_L``
     - 2
     - 0.324
   * - ``AOI21x1_ASAP7_75t_L``
     - 2
     - 0.432
   * - ``AOI22x1_ASAP7_75t_L``
     - 2
     - 0.540
   * - ``OAI21x1_ASAP7_75t_L``
     - 1
     - 0.432
   * - ``OAI22x1_ASAP7_75t_L``
     - 1
     - 0.540
   * - ``XOR2x1_ASAP7_75t_L``
     - 1
     - 0.648
   * - ``SDFHx1_ASAP7_75t_L``
     - 1
     - 1.350
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - 0.162
   * - ``TIEHIx1_ASAP7_75t_L``
     - 1
     - 0.162

The kit's library has no multiplexer cell, so an AOI22 with the select and
its complement serves as one, and an XOR2 with an inverter as an XNOR2. A
cluster is 6.858 um of row, 1.85 um². Cells of x1 strength and LVT are used
because the design's repair already uses them, and the kit's xp sizes stay
excluded as in synthesis.

Spare gates are placed after global placement. Every input of a spare gate
is tied to the cluster's ``TIELO`` cell, every output is left open, and the
gates, the tie cells and their nets are set dont_touch, so that repair
neither sizes nor removes them. The ``TIEHI`` cell is a spare source of a
constant one. The spare flip-flop is a scan flip-flop like every other. Its
D input is tied low, its clock pin is on the core clock ahead of the tree,
and it is stitched into the nearest link of a chain, whose clock it takes,
so that no chain mixes clocks. It is not dont_touch,
because a dont_touch flip-flop stops the tree builder. A register fix then
rewires D and QN alone, and the chains and the tree stay whole.

Clusters stand on a grid over the core. A grid point that falls on an SRAM or
a partition with its halo, a placement blockage, the keep-out or the blocked
corner moves to the nearest row position outside them, and a point that
lands within half a pitch of a cluster already placed is dropped. Detailed
placement then legalizes the cluster's cells around its position.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Pitch (um)
     - Farthest point from a grid point (um)
   * - compact lane
     - 5 x 4 over the core
     - 21.514 x 15.255
     - 18.4
   * - compact top
     - 10 x 5 over the core
     - 30.240 x 30.132
     - 30.2

The top's grid is coarser because its own cells stand only in the strips
and around the filter, where a point that falls inside a lane moves to. The
spare check of ``make verify-compact`` counts the pool on the final layouts:

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Spare area against free row space
     - Largest distance from a cell to a cluster
   * - compact lane
     - 18 of 20 grid points
     - 288
     - 33.33 um² of 2,099.4 um² (1.59%)
     - 21.1 um
   * - compact top
     - 27 of 50 grid points
     - 432
     - 50.75 um² of 9,548.5 um² (0.53%)
     - 27.6 um

Every spare flip-flop of the top joined a chain on ``clk``, since the
register block's shadow registers on ``clk`` stand in the west strip too, so
the pool holds no spare flip-flop on ``cfg_clk``. The compact lane's outline,
pins and blocked corner, and the top's floorplan, stay as released in 1.1.

Speed grade 1.2 GHz
-------------------

The 1.2 GHz grade is a faster bin of the compact design after its full-range
luma fix, for parts whose shader multiprocessors run at 1.2 GHz and take one
pixel a cycle there. Its function, pixels, registers and reference model are
those of the compact design with the fix. The core clock is 833 ps, and every
other target of this specification holds unchanged: the corners, derates and
uncertainty, the port budgets in nanoseconds, the latency limits, the
utilization targets, the 12 um channels, the SLVT share, the drop shares,
the routing layers, the keep-out, scan and clock gating. The grade is built
afresh from RTL, as patches in ``grade/`` on a copy of the fixed sources
(``make grade-source``), so the luma fix is in its RTL and not made in
spares. Its levels are ``lane_1200``, ``filter_1200`` and ``sampler_1200``.

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``clk`` in ``func``
     - 833 ps, 805 ps after the 28 ps setup uncertainty
   * - ``cfg_clk`` in ``func``, every clock in ``shift``
     - 5 ns and 10 ns, as for the other designs
   * - texel link
     - 376 ps outside, 429 ps left inside
   * - pixel link
     - 470 ps outside, 335 ps left inside
   * - register port
     - 2.5 ns outside, on ``cfg_clk``
   * - scan ports in ``func``
     - 250 ps, 30% of the period as before

The link budgets stay in nanoseconds because they are the chip's own wires
and flip-flops, so the grade's top keeps less of the cycle at its pins than
the compact top did. ``pix_ready`` has 335 ps inside, which leaves no room
for a clock gate's enable behind it (see the skid buffer below).

Partition budgets at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets share the 805 ps in the same way as at 941 ps. The inside shares
keep about what each partition's pin-to-register and register-to-pin paths
took at 941 ps, and the top's share shrinks by the 108 ps that the clock
loses. One lane budget holds in all four placements.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside (input or output delay)
     - Kept inside the partition
   * - lane ``texel_*``, ``config_*`` inputs
     - 400 ps
     - 405 ps
   * - lane ``advance``, ``rst_n``
     - 620 ps
     - 185 ps
   * - lane outputs
     - 560 ps
     - 245 ps
   * - filter inputs and outputs
     - 620 ps
     - 185 ps

The filter's scan enable keeps half the period, 416 ps. Hold budgets are
those of the other designs.

Structure at 833 ps
~~~~~~~~~~~~~~~~~~~

The grade was first synthesized and placed at 833 ps from the fixed sources
alone, and the paths that missed or came close were read there and after
routing (see the run records). No pixel stage is needed: the lane's worst
placed path had 17 ps and the routed lane 44 ps, and the filter's blend
product kept 10 ps once its first-stage gate was fixed. The changes below are
structural, each an edit at a named place in ``grade/``, and none moves a
package latency constant.

.. list-table::
   :header-rows: 1

   * - Patch
     - Place
     - Change
   * - ``01_lane_index_flags``
     - ``lane_matrix`` (stage 5), ``lane_index``
     - The clamp's range compare (sign, integer bits) and the index's
       leading-slot search move ahead of the matrix result register, as
       registered flags: ``below_range``, ``above_range`` and a one-hot
       ``leading`` slot per channel, whose top slot is decoded from the
       result register's top fraction bit so that the register keeps its
       full width. The index and ``dx`` alignment decode the one-hot slot,
       and the clamped fraction is a select by the registered flags. The
       out-of-range flags still read the result register.
   * - ``02_lane_input_gates``
     - ``lane`` (``u_input_gate``), ``lane_config``
     - The input register's gate opens on the registered ``advance`` alone,
       and ``texel_valid`` selects between the new and the held texel. The
       command register loads under the free-running clock with
       ``config_valid`` as its select. Neither gate enable comes from a pin.
   * - ``03_filter_input_gate``
     - ``filter`` (``g_stage_gate[1]``)
     - The input stage's gate opens on the registered ``advance`` alone, and
       ``weight_valid`` selects between the new and the held quad.
   * - ``04_skid_buffer``
     - ``sampler_output``
     - Every arriving pixel is written into the entry under the write
       pointer, which moves only on a push, and the output register's gate
       opens whenever a pixel waits or arrives, with ``output_free`` as the
       select between the next and the held pixel. ``pix_ready`` reaches
       only selects and register inputs.
   * - ``05_register_read_stage``
     - ``sampler_config``
     - The selected lane's coefficient word passes a read stage register in
       the settle cycles of a read, and the settle wait is one edge longer
       (``LANE_SETTLE_LAST`` 3 to 4). The status read takes the lanes' flags
       through a register of their own.

The first four take clock-gate enables off input pins and a long search off
the index cycle. The input registers keep their values while no valid data
arrives, as before, so every register holds what it held in the compact
design. The fifth splits the route from the lanes to the register block,
which is the longest wire of the top, and is not in the pixel path. It makes
every action that waits for the lanes to settle (commit, status clear,
coefficient write and read) one ``clk`` edge longer, and a ``STATUS`` read
returns the flags as they stood one edge earlier. Both lie well inside the
register port's timing, which counts in ``cfg_clk`` cycles.

Two steps of the top's flow are the grade's own. After the tree, each
register behind ``pix_ready`` or a texel input that misses hold by the
flow's margin doubled gets a buffer of its own, since ``pix_ready`` now
reaches registers late in the top's tree, 0 ps after the mean arrival at
the port, while the same net is setup-critical at registers early in the
tree. After global routing, the setup slack beyond the flow's 30 ps margin
is given back for power, to higher thresholds, smaller cells and fewer
buffers, so that the top's SLVT share stays under 28%.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Segment
     - Edges
     - Limit
   * - lane
     - 14
     - 18
   * - filter
     - 8
     -
   * - top output
     - 1
     -
   * - texel in to pixel out
     - 23
     - 31

No stage is added, so the package constants, the weight delay line and the
benches' latency constants are those of the compact design, and the grade's
benches are the fixed sources' benches unchanged.

Outline
~~~~~~~

No stage is added, but synthesis at 833 ps maps the lane and the filter to
larger and faster cells. In the first synthesis with the grade's patches the
lane's 18,421 cells take 2,801.8 um² with scan flip-flops, 148.5 um² (5.6%) more than the compact lane's 2,653.3 um², and
fill 57.0% of the compact lane's free area. Held at 54%, they need 275 um² of
core more, 2.5 um of width in each lane and 5.0 um across the two lane
columns, while the compact top has 1.34 um to spare at the filter channel
(5.34 um against its 4 um minimum). The filter's 1,959.1 um², 50.3 um² more than the
closed filter's, fill 61.5% of its core. The compact outline therefore does not hold the grade
at its utilization targets, and a 2:1 outline is derived again, with the
compact floorplan's arrangement, strips, channels, pin edges and pin order.

The lane keeps the compact lane's 226 rows, SRAM columns and 10 um blocked
corner, and grows in width only:

.. list-table::
   :header-rows: 1

   * - Step
     - Value
   * - cell area with scan flip-flops, at 54%
     - 2,801.8 um² / 0.54 = 5,188.5 um²
   * - three SRAMs with 2.16 um and 1.08 um halos
     - 1,345.8 um²
   * - corner blockage of 36.72 x 10 um, inside the 1.08 um margin
     - 35.64 x 8.92 um = 317.9 um²
   * - core area
     - 6,852.2 um²
   * - core height
     - 61.02 um (226 rows)
   * - core width, 6,852.2 / 61.02 rounded up to a site
     - 112.32 um
   * - die, with a 1.08 um margin
     - 114.48 x 63.18 um = 7,232.8 um²

The filter is laid out afresh at 60%: 1,959.1 / 0.6 = 3,265.2 um² of core,
57.24 um tall (212 rows) and 57.078 um wide, and a die of 58.158 x 58.32 um
(3,391.8 um²) with the 0.54 um margin.

Across the top, the 0.54 um margins, the 14.04 um west strip, two lanes and
their 4 um channel, the filter and its 2 um halo need 308.24 um and a filter
channel of at least 4 um. A core of 574 rows gives a die of 312.12 x 156.06
um and a channel of 3.88 um, so the top takes 576 rows: a die of 313.2 x
156.6 um (49,047.1 um²), 2,997.1 um² (6.5%) more than the compact top. Placed
on the grid, the lane columns stand 4.008 um apart and the filter channel is
4.92 um. The north and south strips are 12.58 um of core.
The keep-out is centred at x = 104.382 um and y = 78.3 um, and spans (94.382,
68.3) to (114.382, 88.3). The blocked corners of ``u_lane0`` and ``u_lane2``
span x = 92.352 to 129.072 um, 2.03 um west of the keep-out and 2 um above
and below it, as in the compact top.

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower left (um)
     - Orientation
   * - ``u_lane0``
     - (14.592, 80.3)
     - R0
   * - ``u_lane1``
     - (133.08, 80.3)
     - MY
   * - ``u_lane2``
     - (14.592, 13.12)
     - MX
   * - ``u_lane3``
     - (133.08, 13.12)
     - R180
   * - ``u_filter``
     - (252.48, 49.14)
     - R0

The pins stand on the same edges, in the same order, as on the compact top,
which ``make verify-1200`` checks on the final layouts. The chip floorplan
therefore needs a die 9.72 um wider and 4.86 um taller for this grade, with
the texel link, the pixel link and the register port where the compact top
has them relative to its edges. The bumps keep their pitch and columns, and
their rows are centred on the die: VDD pads at y = 7.5, 50.7, 93.9 and
137.1 um, and VSS pads at 29.1, 72.3 and 115.5 um.

Spare cells
~~~~~~~~~~~

The grade carries the compact design's pool in its lane and top, on the same
grids, and a pool of its own in the filter, which is laid out afresh. The
top also carries four spare flip-flops on ``cfg_clk`` in the west strip,
which the compact pool lacks (review finding F3): they stand in one row by
the configuration chain's flops, with D tied low, each spliced into a link
of chain 22 and clocked by ``cfg_clk`` ahead of the tree, so that a register
fix in the register block has flip-flops of its own clock. The spare check
of ``make verify-1200`` counts the pools on the final layouts:

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Clusters
     - Spare cells
     - Spare area against free row space
     - Largest distance from a cell to a cluster
   * - lane
     - 5 x 4
     - 18 of 20 grid points
     - 288
     - 33.33 um² of 2,235.1 um² (1.49%)
     - 22.1 um
   * - filter
     - 3 x 3
     - 9
     - 144
     - 16.66 um² of 1,208.6 um² (1.38%)
     - 19.0 um
   * - top
     - 10 x 5, and four ``cfg_clk`` flip-flops
     - 27 of 50 grid points
     - 432 and 5 (four flip-flops and their tie cell)
     - 50.78 um² of 11,154.9 um² (0.46%), the ``cfg_clk`` cells apart
     - 29.4 um

Synchronizers
~~~~~~~~~~~~~

The core clock's two synchronizers, the request synchronizer of the register
crossing and the core reset synchronizer, lose the 108 ps that the clock
loses from their resolution time. The routed top gives the time left between
the first and the second stage as the setup slack of that path at SS, with
the uncertainty and derates taken off (named paths of ``make
final-sampler_1200``): 654.1 ps for the request and 660.9 ps for the reset,
against about 762 ps and 769 ps at 941 ps.

At full register traffic, an access every six ``cfg_clk`` cycles and so
66.7 MHz of request edges, and at the flip-flop's measured τ of 21.88 ps,
the two-stage request synchronizer of the grade gives one sampler an MTBF
of 1.4 years and a chip of 96 samplers about five days, against 186 years
and 1.9 years at 941 ps. The grade's first estimate, τ of one LVT FO4
(19 ps), T_w of 20 ps and 50 MHz of request edges, had given 24 years for
one sampler. The revision with the lengthened synchronizer carries a third
stage, which the section on it derives with the figures of every design.
The core reset synchronizer toggles only when a reset is applied, and at one
reset a second its MTBF exceeds 10^9 years.

Power and drop
~~~~~~~~~~~~~~

Power is taken at SS on each bench's workload run at 833 ps, with each SRAM
at 3.4 mW, 3 mW scaled to the faster clock, on top of the 2.6 mW that the
SRAM's Liberty view gives on the workload (see the power of each level).
Figures that include the SRAMs are estimates, because their Liberty view is
typical only.

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - Static drop, VDD
     - Share of the 3% per rail
   * - lane
     - 27.2 mW
     - 0.53%
     - 0.6%
   * - filter
     - 9.0 mW
     - 0.37%
     - 0.6%
   * - top, with its partitions
     - 120.1 mW
     - 1.82%
     - 2.4%

The top's drop and the worst partition's add to 2.35% on VDD and
2.32% on VSS (``make verify-1200``), within 3%. The block draws
1.14 times the compact ECO design's 105.3 mW, from the faster clock
and the SRAMs' larger share, on a die 6.5% larger, so its drop stays within
the shares with the compact design's grid and bump pitch.

Curve accuracy revision of the 1.2 GHz grade
--------------------------------------------

The curve accuracy revision is the 1.2 GHz grade with the segments of each
curve spaced again over the octaves of R', so that the lane's curves lie
within 2 FP16 ULP of the exact BT.2100 curves. The SRAMs, the 64-bit
coefficient word, the 64 segments of each curve and the word address
``64 x curve + segment`` are kept, and so are the clamp, the pipeline, the
outline, the pins and the grade's port and partition budgets. The coefficient
table is fitted again for the new map, and ``ID`` reads ``0x43545332``
instead of ``0x43545331``. The revision's levels are ``lane_1200_eco`` and
``sampler_1200_eco``, and its filter is ``filter_1200`` as built.

The revision is a functional ECO of the released grade. The grade's RTL,
scripts and databases stay as they are and rebuild bit for bit. The RTL and
bench changes are patches in ``eco/accuracy/``, which ``make
accuracy-source`` applies to a copy of the grade's sources
(``build/accuracy/src``). The lane and the top are then changed on the
grade's routed databases.

Segment map
~~~~~~~~~~~

The released table is up to 15 ULP from the exact PQ curve and 3 ULP from
HLG, and every input more than 2 ULP off lies in the top octaves of R' (see
the known limits). The memories are not the cause. The cause is the spacing
of four segments in every octave, because the two curves do not bend alike
across the octaves. PQ bends hard only above R' = 1/8. HLG is exactly
quadratic (E'^2/3) below 1/2, so that a quadratic follows it across any of
its lower octaves, and it bends only in its top octave. The floor of a
segment, the smallest largest error that any quadratic reaches on it, falls
roughly eightfold each time the segment is halved. The revision therefore
moves words from the lower octaves to the three octaves above 1/8, which
take half of each curve's table. Octave ``e`` holds R' from 2^-(e+1) to
2^-e, with the leading one of ``X`` at fraction bit ``19 - e``.

.. list-table::
   :header-rows: 1

   * - Octave
     - R'
     - Segments, released map
     - Segments, new map
   * - 0
     - 1/2 to 1
     - 4
     - 16
   * - 1
     - 1/4 to 1/2
     - 4
     - 8
   * - 2
     - 1/8 to 1/4
     - 4
     - 8
   * - 3 and 4
     - 1/32 to 1/8
     - 4 each
     - 4 each
   * - 5 and 6
     - 1/128 to 1/32
     - 4 each
     - 2 each
   * - 7
     - 1/256 to 1/128
     - 4
     - 1
   * - 8 to 14
     - 2^-15 to 1/256
     - 4 each
     - 2 each
   * - below 2^-15
     - 0 to 2^-15
     - 4
     - 4

The new map uses 63 of the 64 words of each curve, and word 19 is unused.
Below R' = 1/8 the PQ values lie under FP16's smallest normal number
(2^-14), where one ULP is a fixed 2^-24, and below 1/256 they are less than
one such ULP, so the lower octaves ask little of PQ. The fit of the new map,
``tests/cases/curve_map_table.txt``, gives the floor of every segment. The
largest is 1 ULP in both curves (PQ words 21 to 63, HLG words 47 to 63),
against 15 ULP and 3 ULP in the released map. The plan's map already reached
it, so it was kept as planned. Word 19 of each curve holds an empty word
(scale 63, all coefficients 0), which the lane never reads.

The interface document gives the map word by word, in its segment index
section. Each octave's first word is a multiple of its segment count and
the words rise with ``X``. The segment is therefore an AND-OR of the
registered one-hot leading slot with that slot's first word and the ``n``
bits under the leading one, and needs no adder. ``dx`` is the bits under
those ``n``, left-aligned by a shift that the slot selects. The clamp is
unchanged, and ``X = 2^20 - 1`` gives word 63 and the largest ``dx``.

Accuracy
~~~~~~~~

The target is set on the lane's own arithmetic. Over all 2^20 inputs of each
curve, the integer Horner evaluation of the interface document at
``EVALUATOR_WIDTH``, with the stored coefficients, must lie within 2 FP16
ULP of the exact curve, counted as for pixels (the difference of the two
FP16 codes). A target on the reference model would allow 3 ULP at the
lane's output, because the lane may lie 1 ULP from the model. The lane still
matches the model within 1 ULP, and every pixel lies within 2 ULP of the
model.

.. list-table::
   :header-rows: 1

   * - Curve
     - Map
     - Largest error
     - Inputs over 2 ULP
   * - PQ
     - released
     - 15 ULP
     - 456,364
   * - PQ
     - new
     - 1 ULP
     - 0 (102,725 inputs at 1 ULP)
   * - HLG
     - released
     - 3 ULP
     - 23,773
   * - HLG
     - new
     - 1 ULP
     - 0 (14,108 inputs at 1 ULP)

Every row is the lane's evaluation at W = 21 against the exact curves. The
released figures come from ``tests/cases/coefficient_table.txt`` and the new
ones from ``tests/cases/curve_map_table.txt``. The accuracy check
(``make accuracy-check``, ``tests/check_accuracy.py``) evaluates the
committed table as the lane does over every input of both curves, and is
seen to fail on a damaged table.

Index cycle and dx
~~~~~~~~~~~~~~~~~~

The index still takes one cycle, from the matrix result register to the
SRAMs' ``addr_in`` and to the ``dx`` register. The one-hot leading slot
comes from the matrix sum stage as in the grade, with its top slot decoded
in the index cycle from the result register's top fraction bit. In the RTL
the segment and ``dx`` are each one AND-OR over the 16 slots.

.. list-table::
   :header-rows: 1

   * - Slack of the routed lane
     - Grade as released
     - Revision
   * - setup at SS into ``addr_in``
     - +169.6 ps
     - +47.1 ps
   * - setup at SS into the ``dx`` registers
     - +204.3 ps
     - +123.2 ps
   * - hold at FF into ``addr_in``
     - +33.2 ps
     - +23.4 ps
   * - hold at FF into the ``dx`` registers
     - +73.0 ps
     - +61.7 ps

The figures are the router's named path reports of the two final lanes
(run accuracy-1 in ``runs/accuracy_1200.rst``). The index cycle loses 122 ps of
setup. The new segment bits are each an OR over up to 16 slots, where the
grade's took a group of four and then a slot of four, and the ECO's repair
may add buffers and size new gates but may not touch a cell of the grade. The
worst path runs from the above-range flag register of channel 1, which now
drives 24 loads, through seven new gates and a hold buffer into
``addr_in[2]``, and the SRAM's 50 ps hold at FF keeps that buffer.

``dx`` has at most 15 significant bits in every octave of the new map,
against 17 in the released map, and stands left-aligned in the 17-bit
``dx`` register (``DX_WIDTH``). Its two low bits and their three registered
copies in the evaluator (``captured_dx``, ``quadratic_dx`` and
``slope_dx``) therefore always hold 0 after the change. These are 24
flip-flops a lane, two bits of four registers in each of three channels.
They stay in place and on their scan chains, because the ECO keeps the
chains, the clock tree and every flip-flop's place. Tie cells hold the two
low D inputs of the index's ``dx`` register low, so the copies load 0 as
well. In scan shift the 24 flip-flops carry the chain's data like every
other.

Lane ECO
~~~~~~~~

The lane is changed by an all-layer ECO on ``lane_1200``'s routed database
(``flow/eco/lane_index_map.tcl``, run by ``make final-lane_1200_eco``). The
revised RTL is synthesized, and a first session traces, in that netlist, the
gates behind the three SRAMs' ``addr_in`` pins and the D pins of the three
``dx`` registers back to the registers and ports that feed them (367 gates
from 120 register outputs). The ECO session traces the same cone in the
grade's lane (374 gates), removes the 365 of them that serve nothing but the
index, and inserts the revised cone on the nets of the same registers, found
by name, with a tie cell of its own for each of the six tied D pins. Each new
gate is placed at the mean of the pins that it joins, between the matrix
result register and its SRAM, and legalized into free sites while every
other cell is locked. Repair then runs with every cell of the grade and every
net that the change leaves alone kept from it, so it can only size the new
gates and buffer their nets. It sized 13 gates and added one hold buffer.
The changed nets (501) are routed again, globally and in detail, on M2 to
M6, the fill is put back and the lane is extracted. The outline, the pins and
their order, the clock tree and every other cell's place are kept, and the
lane's spare pool stays whole.

.. list-table::
   :header-rows: 1

   * - Cells of the lane
     - Count
   * - removed, index address and ``dx`` alignment of three channels
     - 365
   * - inserted, new index logic of three channels (366 gates, 6 tie cells
       and the repair's hold buffer)
     - 373

The sign-off configuration ``lane_1200_eco`` checks the outline, the pins,
their order, the clock tree and the placement against the grade's routed
lane. Its placement check fails on any cell of that database that is
missing, and the grade's index cells have flat generated names, so the
configuration lists the removed cells as exceptions, with their reason. The
ECO writes this list, and it is compared with the committed one.

Top ECO
~~~~~~~

``ID`` is not a register. It is a case value of the register block's read
multiplexer, which synthesis folds into the D logic of the 32-bit read
holding register (``u_config.hold_data``). The new value differs from the
old in bits 0 and 1 alone, so the change is a decode of the read address
equal to ``ID``'s, an AND into the D logic of bit 0 and an OR into that of
bit 1. It is made as an all-layer ECO of ``sampler_1200``'s routed top. The
five new cells (two NAND4, a NOR2, an OA21 and an OR2) stand beside the
register, every other cell keeps its place, and the changed nets are routed
again. The top's spare pool stays whole, because it is kept for a register
fix after silicon. Made in metal, the change would have taken about ten
spares and emptied the clusters by the register logic, and the lane's ECO
needs new base layers in any case (design review, finding A1).

The top is signed off again as ``sampler_1200_eco``, with the revised lane's
layout and timing views in each of the four placements. No stage is added,
so the lane latency stays 14 edges and the sampler's 23, and the grade's
port and partition budgets hold.

Software
~~~~~~~~

Software sees two changes. ``ID`` reads ``0x43545332``, and the word
address of each segment moves, so the table to load is the revision's
(``tests/cases/curve_map_table.hex``). ``make accuracy-source`` fits it
again with the patched model and stops if the fit differs from the committed
file. A table written for the other map loads without error and converts
wrongly, and nothing but ``ID`` tells the two parts apart. The interface
document gives both maps, chosen by ``ID``, in its segment index section.

Benches
~~~~~~~

The benches carry their own copies of the segment map and of ``ID``, so the
bench patch in ``eco/accuracy/`` changes them for the revision:

- ``lane_tb.sv``: the comment above the file names and the nine file names
  (``TABLE_FILE`` among them), which now read the revision's copy. The lane
  bench has no lane model of its own, since its expected results come from
  the model's vectors, so no segment map changes in it.
- ``sampler_tb.sv``: ``ID_VALUE`` (``32'h4354_5332``), the comment and the
  folder of the vector files, and the segment search of its own lane model.
  Two declarations are added, and the two lines that took the segment as
  ``4 x (15 - zeros)`` plus the two bits under the leading one become a case
  on the octave that gives the first word and the number of segment bits,
  with ``dx`` left-aligned under those bits.

The lane bench's channel run still places ``X`` in four segments of each
octave, as its stimulus did for the released map, so under the new map it
reaches 43 of the 63 used words of each curve. That run uses zero
coefficients and checks only the flags, unknown results and equal channels,
so no result value rests on it. The exact vectors reach every used word.

The grade's sampler bench does not run in CI. CI therefore runs the
revision's lane bench and a short part of its sampler bench that reads
``ID``. In sign-off the segment map reverted to four segments an octave
must fail the bench of each level, and the old ``ID`` must fail the sampler
bench.

Third synchronizer stage of the 1.2 GHz revision
------------------------------------------------

The lengthened design is the curve accuracy revision with a third stage in
the request synchronizer of the register crossing. Its level is
``sampler_1200_sync``. The lanes (``lane_1200_eco``) and the filter
(``filter_1200``) are used as released, and the top is changed in metal
alone, from its own spare pool. Every other synchronizer keeps two stages,
and every figure of the register port and of the resets stays as the
interface document gives it. Software sees no change. ``ID`` reads
``0x43545332`` as in the revision, and the revision's table is loaded.

The RTL change is a stage count on the synchronizer module, two by default,
and three on the request instance alone. It is a patch in ``eco/sync/``,
which ``make sync-source`` applies to a copy of the revision's sources
(``build/sync/src``). The released designs, the revision and every script
that builds them stay as they are and rebuild bit for bit.

Resolution constant
~~~~~~~~~~~~~~~~~~~

τ and T_w of the synchronizer's flip-flop are measured at transistor level,
not estimated. ``tests/characterize_flop.py`` (``make resolution``) runs
ngspice on the kit's extracted cell netlists with its BSIM-CMG model cards
at SS, 0.63 V and 100 C, both read where the kit installs them. ngspice binds
only instances whose names start with N to the compiled model, so the deck
generator (``tests/flop_deck.py``) writes the cells' subcircuits into the
run-time deck under ``build/resolution`` with their transistors renamed, and
nothing of the kit is committed. Clock and data reach the flip-flop through
30 ps ramps, and QN drives an INVxp33 and 1 fF of wire. For each threshold
flavor and data edge, a bisection finds the data-to-clock offset at which the
flip-flop turns from the old to the new value, to 10^-18 s. The sweep then
sets the data edge δ from that point, from 10^-17 s to 10^-10 s on both
sides, and takes clock to QN at VDD/2. The fit t = a - τ ln δ runs over the
deepest stretch of three decades that lies within 0.1 τ of a line, since the
slope still drifts by about 1% a decade and the deepest stretch governs long
resolution times,
and T_w = e^((a - t0)/τ), where t0 is clock to QN far from the edge, so that
an event resolves later than t0 + t with the probability that e^(-t/τ)
gives. On the other side of the point, where the flip-flop keeps its old
value, QN never crosses VDD/2 (it moves 0.16 V at most), so that side adds
nothing to the window.

.. list-table::
   :header-rows: 1

   * - Flip-flop
     - Data edge
     - τ
     - T_w
     - Clock to QN far from the edge
     - Fit
   * - SDFHx1, RVT
     - rise
     - 21.88 ps
     - 2.79 ps
     - 92.8 ps
     - 10^-17 to 10^-14 s, 13 points, within 0.81 ps
   * - SDFHx1, RVT
     - fall
     - 21.42 ps
     - 1.57 ps
     - 89.6 ps
     - 10^-17 to 10^-14 s, 13 points, within 1.31 ps
   * - SDFHx1, LVT
     - rise
     - 12.16 ps
     - 1.72 ps
     - 66.5 ps
     - 1.8 x 10^-17 to 1.8 x 10^-14 s, 13 points, within 0.63 ps
   * - SDFHx1, LVT
     - fall
     - 12.07 ps
     - 1.80 ps
     - 66.2 ps
     - 10^-17 to 10^-14 s, 13 points, within 0.68 ps

The same runs give an FO4 delay of 18.88 ps for the LVT inverter (INVx1),
which is the 19 ps that the grade's estimate took from its Liberty view, and
25.12 ps for the RVT inverter. The RVT flip-flop's τ is 1.16 LVT FO4, above
the one FO4 that the estimate took, and the LVT flip-flop's is 0.64. Both
stages of the request synchronizer and the chosen spare are RVT on the
routed top, so the MTBF below takes the RVT flip-flop's larger τ, 21.88 ps,
with its window of 2.79 ps. The top's threshold recovery left some spare
flip-flops LVT, which is why both flavors were measured. A sweep that stays
30 ps and more from the metastable point is refused (``make
resolution-fault``), and ``make resolution`` compares a fresh run with the
committed figures (``tests/cases/flop_resolution.txt``). The curves and
their fits are in ``runs/sampler_1200_sync/resolution.png``.

Stage count and MTBF
~~~~~~~~~~~~~~~~~~~~

A synchronizer of n stages fails when a metastable first stage has not
resolved through all n - 1 intervals, so its MTBF is
e^(Σ t_k/τ_k) / (T_w · f_clk · f_data), where t_k is the resolution time
that stage k has before stage k + 1 samples it. The routed top gives each
t_k as the setup slack at SS of the path from stage k into stage k + 1, with
the 28 ps uncertainty and the 5% derates taken off that time, and the
report of ``make final-sampler_1200_sync`` lists them stage by stage. A
host can make an access every six ``cfg_clk`` cycles (request at c,
``reg_ack`` at c+4, request lowered at c+5, next request at c+6), and the
request toggles twice an access, so full-rate traffic gives f_data =
66.7 MHz. The target is a chip of 96 samplers, each at full rate, above
10^6 years at 1.2 times the measured τ. The chip's figure is a sampler's
divided by 96, as for independent failures whose rates add.

At that target the synchronizer needs 1,259 ps of resolution time in all at
833 ps (1,277 ps if the other side of the metastable point were counted as
wide as the capture side). Two stages give 654.0 ps, so a chip of 96 fails
about every five days at full rate at the measured τ. Three stages give
1,294.5 ps, 35 ps more than the target needs, so three is the least count
that meets it, and it needs no fourth stage, which would also break the
register port's c+4 (see below). MTBF at full rate (``make mtbf-check``,
the run of ``make verify-1200-sync``):

.. list-table::
   :header-rows: 1

   * - Design
     - Stages, resolution time at SS
     - One sampler, τ = 21.88 ps
     - Chip of 96, τ = 21.88 ps
     - Chip of 96, 1.2 τ
   * - closed and revised (941 ps)
     - 2, 759.0 ps
     - 186 years
     - 1.9 years
     - 2.2 days
   * - compact and compact ECO (941 ps)
     - 2, 738.6 ps
     - 73 years
     - 0.76 years
     - 1.0 day
   * - 1.2 GHz grade and curve accuracy revision (833 ps)
     - 2, 654.0 ps
     - 1.4 years
     - 5.2 days
     - 51 minutes
   * - lengthened synchronizer (833 ps)
     - 3, 653.9 + 640.6 ps
     - 7.0 x 10^12 years
     - 7.3 x 10^10 years
     - 3.8 x 10^6 years

The revised and the compact ECO designs share their top's database with the
closed and the compact design, and the revision's top keeps the grade's
synchronizer, so each pair has one figure. At ordinary traffic the released
designs fare far better: software that loads the coefficients and the
matrix at power-up and then reads ``STATUS`` a thousand times a second gives
2 x 10^3 request edges a second, and the chip of 96 then reaches 472 years
in the grade and the revision, 2.6 x 10^4 years in the compact designs and
6.5 x 10^4 years in the closed and revised ones, at the measured τ. The
reset synchronizers toggle only with a reset, and the acknowledge and
configuration reset synchronizers on ``cfg_clk`` resolve for nearly a whole
5 ns cycle, so none of them needs a stage.

Register port and resets
~~~~~~~~~~~~~~~~~~~~~~~~

The request passes S stages, the decode and the acknowledge register before
the acknowledge leaves the core, and two acknowledge stages and the
register block's own register before ``reg_ack``. In the worst phase of the
two clocks that takes S + 2 core periods after the ``cfg_clk`` edge that
raises the request inside the block, and ``reg_ack`` comes in cycle c+4
while those periods and the two crossing paths fit in one 5 ns cycle.

.. list-table::
   :header-rows: 1

   * - Figure at 833 ps, every phase
     - Interface
     - 2 stages
     - 3 stages
     - 4 stages
   * - read or write without drain
     - c+4
     - c+4, 1,668 ps to spare
     - c+4, 835 ps to spare
     - c+4 with 2 ps to spare, so c+5 at some phases once the crossing
       paths are counted
   * - STATUS write
     - at most 8
     - 5 to 6
     - 6
     - 6
   * - request right after a withdrawn one
     - at most 9 for an access without drain, 13 for a ``STATUS`` write
     - 9 (access without drain; a ``STATUS`` write is not swept)
     - 9 (the same)
     - 9 (the same)
   * - ``reg_ack`` after ``cfg_rst_n`` rises, request held through the reset
     - after the sixth ``cfg_clk`` edge
     - sixth
     - sixth
     - sixth, with 2 ps to spare

The spare time is that of a simulation without cell delays. On the routed
lengthened top the two crossing paths take 169.7 ps (request) and 158.3 ps
(acknowledge) of their 833 ps bounds at SS, which leaves 507.0 ps of the
835 ps, so the three-stage top keeps c+4 at every phase. The MTBF check of
``make verify-1200-sync`` computes this margin from the routed slack and
fails where it is not positive. Four stages would leave none, and a fourth
stage would therefore change the interface's c+4. The minimum reset lengths
do not change. The configuration side needs the old acknowledge low by the
first ``cfg_clk`` edge after ``cfg_rst_n`` rises, which any low time of
three ``cfg_clk`` cycles gives, and the core reset's minimum is set by the
pipeline, not by the crossing. The stated 40 ns of each keeps its margin.

These figures come from ``tests/register_timing_tb.sv`` (``make
register-timing``), which runs the top's RTL at 416 phases of ``cfg_clk``
against ``clk`` for each stage count and fails where a figure breaks the
interface. With eight stages it reports ``reg_ack`` at c+5, as it must
(``make register-timing-fault``).

Top ECO
~~~~~~~

The change is a metal-only ECO of ``sampler_1200_eco``'s routed top
(``flow/eco/top_request_stage.tcl``, run by ``make
final-sampler_1200_sync``). The script takes the spare flip-flop on ``clk``
nearest the second stage, ``spare_14_flop_0`` (SDFHx1, RVT, 17.3 um away
and on the same leaf of the clock tree), and the nearest spare inverter,
``spare_14_inv_0`` (4.2 um from the flip-flop). Both leave their cluster's
tie. The second stage's QN drives the inverter and the inverter drives the
spare's D, so that the new stage holds the request in true polarity as the
first two do. The spare's QN takes the four gates that the second stage
drove before, among them the path to the copy gate's enable. The second
stage then drives only the inverter and the scan input that follows
it on its chain, and the spare stays where it was on its own chain. No cell
is added, removed, moved or resized. Four nets are routed again, globally on
M2 to M4 and in detail within those guides, and only M1 to M4 and V1 to V3
change:

.. list-table::
   :header-rows: 1

   * - Net
     - Change
   * - ``_01659_``
     - the second stage's QN, now to the spare inverter and its scan link
   * - ``request_stage3_d``
     - new, from the spare inverter to the spare's D
   * - ``spare_14_flop_scan``
     - the spare's QN, now to its scan link and the four former loads
   * - ``spare_14_tie_low``
     - the cluster's tie, two inputs fewer

The routed timing of the changed paths, with extracted parasitics (``make
final-sampler_1200_sync``, the stage report):

.. list-table::
   :header-rows: 1

   * - Path
     - Before, SS setup / FF hold
     - After, SS setup / FF hold
   * - stage 1 to stage 2 (resolution time of stage 1)
     - +654.0 ps / +34.7 ps
     - +653.9 ps / +34.6 ps
   * - stage 2 to stage 3 (resolution time of stage 2)
     - none
     - +640.6 ps / +40.0 ps
   * - last stage to its functional loads
     - +303.6 ps / +68.5 ps
     - +277.8 ps / +76.8 ps
   * - last stage to the copy gate's enable
     - +380.2 ps / +143.3 ps
     - +357.2 ps / +152.9 ps

The top's worst slack is unchanged (+38.7 ps setup, +10.2 ps hold at
sign-off). After the change the top's pool holds 26 spare flip-flops on
``clk``, the four on ``cfg_clk``, 53 spare inverters and every other spare
of its 27 clusters, all still tied. The spare check of ``make
verify-1200-sync`` names the two used spares and checks the rest.

Sign-off
~~~~~~~~

``sampler_1200_sync`` includes the grade top's limits, and no limit is new.
Its ``[frozen]`` table starts from the revision's final top and keeps the
ports, the pins, their order, the outline, the clock tree and the base
layers, and lists every layer from V4 up under ``layers``, so that only M1
to M4 and their vias may change. Its request crossing is declared with three
stages. The latency goal stays 23 edges, because no pixel path changes. The
stage count set back to two in the built copy must fail the comparison of
the routed netlist with the RTL.

Power of each level
-------------------

Sign-off's power check adds the stated figure of each SRAM (3 mW at 941 ps,
3.4 mW at 833 ps, from ``power.macro_mw`` in the lane's limits) to the power
that the SRAM's Liberty view already gives on the workload (2.3 mW at
941 ps, 2.6 mW at 833 ps). Every lane figure therefore counts each SRAM
twice, and a top takes each partition with the total of the partition's own
sign-off run. The static drop analysis takes the same powers, so it loads
each SRAM with 5.3 mW at 941 ps and about 6 mW at 833 ps, above the 3 mW of
the requirements, and every drop figure in this document rests on that. No
configuration or limit was changed for it. The table splits each level's
figure (``tests/power_split.py``, on the runs of release 1.5, mW at SS).

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off figure
     - Standard cells
     - SRAMs, Liberty
     - SRAMs, stated
     - Partitions, their own runs
     - Each SRAM in the drop analysis
   * - ``lane``
     - 23.455
     - 7.523
     - 6.932
     - 9.000 (3 x 3.00)
     - none
     - 5.30 to 5.32
   * - ``filter``
     - 7.494
     - 7.494
     - none
     - none
     - none
     - none
   * - ``sampler``
     - 103.141
     - 1.829
     - none
     - none
     - 101.312 (1 x filter, 4 x lane)
     - 5.30 to 5.32
   * - ``lane_eco``
     - 23.445
     - 7.513
     - 6.932
     - 9.000 (3 x 3.00)
     - none
     - 5.30 to 5.32
   * - ``sampler_eco``
     - 103.103
     - 1.828
     - none
     - none
     - 101.275 (1 x filter, 4 x lane_eco)
     - 5.30 to 5.32
   * - ``lane_compact``
     - 23.868
     - 7.917
     - 6.951
     - 9.000 (3 x 3.00)
     - none
     - 5.30 to 5.35
   * - ``sampler_compact``
     - 105.220
     - 2.256
     - none
     - none
     - 102.965 (1 x filter, 4 x lane_compact)
     - 5.30 to 5.35
   * - ``lane_compact_eco``
     - 23.878
     - 7.927
     - 6.951
     - 9.000 (3 x 3.00)
     - none
     - 5.30 to 5.35
   * - ``sampler_compact_eco``
     - 105.263
     - 2.256
     - none
     - none
     - 103.007 (1 x filter, 4 x lane_compact_eco)
     - 5.30 to 5.35
   * - ``lane_1200``
     - 27.240
     - 9.233
     - 7.806
     - 10.200 (3 x 3.40)
     - none
     - 5.98 to 6.04
   * - ``filter_1200``
     - 9.022
     - 9.022
     - none
     - none
     - none
     - none
   * - ``sampler_1200``
     - 120.126
     - 2.146
     - none
     - none
     - 117.981 (1 x filter_1200, 4 x lane_1200)
     - 5.98 to 6.04
   * - ``lane_1200_eco``
     - 27.077
     - 9.074
     - 7.803
     - 10.200 (3 x 3.40)
     - none
     - 5.98 to 6.04
   * - ``sampler_1200_eco``
     - 119.475
     - 2.146
     - none
     - none
     - 117.329 (1 x filter_1200, 4 x lane_1200_eco)
     - 5.98 to 6.04
   * - ``sampler_1200_sync``
     - 119.476
     - 2.146
     - none
     - none
     - 117.329 (1 x filter_1200, 4 x lane_1200_eco)
     - 5.98 to 6.04

A top's own cells draw 1.8 to 2.3 mW, and the rest of its figure is its
partitions' runs. Each lane's 27.1 to 27.2 mW at 833 ps is thus about 9 mW
of cells and 18 mW of SRAMs.

Known limits
------------

In every design but the curve accuracy revision, the coefficient table
approximates each curve by 64 quadratic segments, four in each octave of R'.
Over all 2^20 inputs of each curve, against the exact curves of BT.2100:

.. list-table::
   :header-rows: 1

   * - Curve
     - Largest error
     - Inputs over 2 ULP
     - Where
   * - PQ
     - 15 ULP (1.14%)
     - 456,342
     - segments 60 to 63, R' from 1/2 to 1, and 3 ULP in segments 56 and 57
   * - HLG
     - 3 ULP (0.24%)
     - 23,719
     - segments 60 to 63

The cause is the frozen index. Across each of these segments the curve bends
too much for any quadratic to stay within 2 ULP: the smallest largest error
that a quadratic with exact coefficients reaches is 15 ULP in PQ segment 63
and 3 ULP in HLG segment 63, and the table reaches these floors
(``tests/cases/coefficient_table.txt``, written by
``model/coefficient_table.py``). Only more segments per octave, a change of
the index and the SRAM word map, would lower them. The 2-ULP requirement is
stated against the reference model, which evaluates the stored coefficients,
and every pixel meets it. The curve accuracy revision of the 1.2 GHz grade
spaces the segments again and sets its target on the lane's own evaluation
against the exact curves (see its section).

In the closed, revised and compact designs as released, 10-bit full-range
codes are widened to 12 bits with two zero bits and scaled by the 12-bit
factor, so Y code 1023 gives R' = 0.999268, 14 PQ codes below the value of
12-bit white. The compact design after its metal-only change carries the
luma fix that the interface document gives in its unpack and range expansion
section, and its 10-bit full-range white reaches the R', G' and B' of 12-bit
white exactly. In every design the Cb and Cr codes keep the zero widening,
which holds code 512 at exactly 0 but scales by 1/1023.75, so codes 0 and
1023 lie 1.5 12-bit codes from their BT.2100 values.

Nominal white sets the out-of-range flags. Narrow-range white reaches
``r = 2^20 + 16`` because the narrow Y factor is rounded up, and full-range
white reaches exactly ``2^20`` (R' = 1.0), which counts as out of range. In
the compact design after its metal-only change this holds for 10-bit
full-range white too. In the other designs 10-bit full-range white stays
below 1.0 and sets no flag.

Every design but the lengthened synchronizer has a two-stage request
synchronizer, whose MTBF at full register traffic is short at the measured
τ: 1.4 years for one sampler of the 1.2 GHz grade or of the curve accuracy
revision, and 186 years at 941 ps (see the third synchronizer stage of the
1.2 GHz revision). Use the lengthened synchronizer for 1.2 GHz parts. The
measured τ is a simulation of the kit's models, not a silicon figure. Its
model cards are written for an older revision of the compiled model, which
ignores four of their parameters, the cells' parasitics were extracted at
27 C, and the window counts only the side of the metastable point on which
QN crosses VDD/2 (``runs/sync_1200.rst``).

Every power figure of sign-off counts each SRAM twice, with its Liberty
power on the workload and the stated figure on top (see the power of each
level), so the drop analysis takes each SRAM at about 6 mW at 833 ps and
5.3 mW at 941 ps, above the 3 mW of the requirements.
