Metal-only change of the compact lane
=====================================

This record covers the runs that made the 10-bit full-range luma fix of the
interface document (section "Unpack and range expansion") in spare cells of
the routed compact lane: compact-eco-1 to -3. The fix itself is specified in
the specification's known limits and built as patches in ``eco/range/``, and
the pool that it uses is derived in the specification's spare cell section.
You rebuild the changed lane and the top around it with
``make final-lane_compact_eco views-lane_compact_eco final-sampler_compact_eco``,
which runs ``flow/eco/lane_range.tcl`` on ``build/lane_compact/final.odb``.

The change
----------

The unpack's luma code bits 0 and 1 of the 12-bit path are each one gate of
the synthesized lane, an OAI22 (``_26891_``) that gives bit 0 and an OA22
(``_26887_``) that gives the complement of bit 1, since the input flip-flops
have only QN. The script finds them as the one cell that reads container bits
0 and 4, and the one that reads bits 1 and 5, and stops if their kinds differ
from these. It then takes the nearest cluster with the cells of the change,
``spare_15``, 13.1 um from the bit 0 gate, and rewires seven of its cells.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Place (um)
     - Function
   * - ``spare_15_nor2_0``
     - ``NOR2x1_ASAP7_75t_L``
     - (52.164, 54.000)
     - 10-bit and full range, from ``twelve_bit`` and full range inverted
   * - ``spare_15_aoi22_0``
     - ``AOI22x1_ASAP7_75t_L``
     - (54.216, 54.000)
     - container bit 14 or 8 by alignment, from their QN
   * - ``spare_15_aoi22_1``
     - ``AOI22x1_ASAP7_75t_L``
     - (54.594, 54.270)
     - container bit 15 or 9 by alignment
   * - ``spare_15_aoi21_0``
     - ``AOI21x1_ASAP7_75t_L``
     - (51.732, 54.000)
     - complement of bit 0 or the new term
   * - ``spare_15_inv_0``
     - ``INVx1_ASAP7_75t_L``
     - (51.948, 54.270)
     - new bit 0
   * - ``spare_15_inv_1``
     - ``INVx1_ASAP7_75t_L``
     - (51.786, 54.270)
     - old bit 1, from its complement
   * - ``spare_15_aoi21_1``
     - ``AOI21x1_ASAP7_75t_L``
     - (53.298, 54.810)
     - complement of the new bit 1

No cell was added, moved, removed or resized, fill included, and the other
eleven spares of ``spare_15`` and the 17 other clusters stay tied.

Runs
----

compact-eco-1 (commit 74a9b58, before) moved every load of both code bits
onto the merged bits. At global route the changed path read -20.2 ps at the
slow corner, against +73.7 ps before:

.. code-block:: text

   Startpoint: input_format[1]$_DFF_P_
   Endpoint: u_unpack.normalized[12]$_DFF_P_
     36   25.9   45.5   46.8  362.0 v _26871_/Y (OR2x6_ASAP7_75t_SL)
      1    3.4   98.0   55.7  417.6 ^ _26891_/Y (OAI22xp5_ASAP7_75t_L)
      1    0.6   29.3   20.1  437.7 v spare_15_aoi21_0/Y (AOI21x1_ASAP7_75t_L)
      4    4.0   54.1   33.5  471.2 ^ spare_15_inv_0/Y (INVx1_ASAP7_75t_L)
      5    4.4   33.9   39.9  511.1 ^ _26892_/Y (AND2x2_ASAP7_75t_L)
   ...
                             -20.2   slack (VIOLATED)

The path is the narrow-range sum: ``_26892_`` ANDs bit 0 with full range
inverted, so it reads 0 in full range, where alone the new term can be 1. The
fix keeps such loads (an AND2 with full range inverted, or a NOR2 of the
complement with full range) on the old bits, and moves only the full-range
loads: 3 of bit 0's 4 and 2 of bit 1's 3. The equivalence check of sign-off
judges the result. At global route the path then read +21.6 ps.

compact-eco-2 (commit 74a9b58) routed the change with the detailed router
held to M2 to M4. It routed clean, but the router took 3,325 nets that
reached M5 or M6 down to M4, and the lane's clock arrivals moved 11 ps later.
The fix leaves the detailed router without layer limits and holds only the
global route of the change to M2 to M4. Routing the source nets afresh still
moved the M5 and M6 segments of full range inverted (``_01129_``), so a net
that only gains a spare input now keeps its wiring and gets a branch, and
only the three nets that lose loads are routed again.

compact-eco-3 (commit 4d1147e) is the change as released. Its figures:

.. code-block:: text

   ECO: 18 nets touched: 7 new, 3 routed again after losing loads, 8 extended by a branch
   ECO: spares used 7, cells added 0, removed 0, resized 0, moved 0; nets with new wiring 18

Only those 18 nets differ from the compact lane's final DEF. Their changed
segments lie on M1 (82, via landings), M2 (212), M3 (139) and M4 (26), with
VIA12 (82), VIA23 (87) and VIA34 (51), so the masks of M1 to M4 and V1 to V3
change and no other. The detailed router reported no violation, and the
lane's clock arrivals are those of the compact lane (205.5 to 219.7 ps at
the slow corner).

Slack of the changed paths, through the merged code bits into the stage 2
register ``u_unpack.normalized``, with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Before (compact lane)
     - After
   * - setup, SS
     - +73.7 ps
     - +33.4 ps
   * - hold, SS
     - +174.7 ps
     - +153.8 ps
   * - setup, FF
     - not measured
     - +436.8 ps
   * - hold, FF
     - not measured
     - +79.9 ps

The "before" figures come from the ECO session, which reads the compact
lane's SPEF, through the two old code bit nets. The whole lane reads +30.3 ps
of setup at SS and +10.2 ps of hold at FF in the flow's report.

Sign-off's frozen check of ``lane_compact_eco`` against
``build/lane_compact/final.def``:

.. code-block:: text

   PASS  frozen       10 of 10 items passed
         ports, pins, pin_order, outline, clock_tree, base_layers: 0 changes
         layer/V4, layer/M5, layer/V5, layer/M6: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=18

Sign-off and own checks
-----------------------

The working build of these layouts was signed off with ``--record``:
``lane_compact_eco`` SIGNOFF PASS (30 checks; setup +40.9 ps at SS, hold
+10.2 ps at FF, drop 0.47%, no DRC or router violation; equivalence with the
patched RTL's synthesis, and the reverted widening failing the bench) and
``sampler_compact_eco`` SIGNOFF PASS (31 checks; setup +65.3 ps, hold
+9.7 ps, drop 1.58%; its frozen check kept every layer, the netlist and the
placement of the compact top, with 0 changes and 0 nets rerouted). The
release run of ``runs/signoff.rst`` repeats both from a fresh clone.

``make verify-compact-eco`` then passed: flat timing of the compact
hierarchy with the changed lane in all four placements, +21.3 ps setup at SS
and +8.8 ps hold at FF in the worst case, with the router's joint-input
timing off and on (+21.1 ps setup with it on), the scan shift, the reset
simulation on the luma fix's RTL, the targets, the combined drop (2.04%
VDD), the result register and the spare check with the seven used spares
(``runs/own_checks.rst``).

What was not run
----------------

The changed path was not timed at the fast corner before the change. The
fix was not tried on any other lane layout than the compact lane's, and no
cluster other than the nearest was tried.
