Curve accuracy revision of the 1.2 GHz grade
============================================

This record covers the runs that made the curve accuracy revision of the
1.2 GHz grade (specification, curve accuracy revision of the 1.2 GHz grade):
the map and its table (accuracy-1), the lane's ECO (accuracy-2), the top's
ECO (accuracy-3) and the sign-off of both levels (accuracy-4). You rebuild
them with ``make accuracy-source final-lane_1200_eco views-lane_1200_eco
final-sampler_1200_eco``, which needs the grade's final layouts, and check
them with ``make verify-1200-eco``.

Map and table (accuracy-1)
--------------------------

The patched model's generator fitted the table on the plan's map, 16
segments in the top octave, 8 in each of the next two, 4, 4, 2, 2 and 1 in
the octaves down to 1/256, 2 in each octave below and 4 below 2^-15, and
reported the floor of every segment and the error of every input of both
curves as the lane evaluates them at W = 21 (``tests/cases/curve_map_table.txt``).
The floor of every segment is 1 ULP or less, so the plan's map was kept.
The fitted table's largest error in each curve, 1 ULP, equals the highest
floor. Some segments stay 1 ULP above a floor of 0 (PQ word 20, HLG words 18
to 46), because the coefficients are rounded to their fields and the lane's
arithmetic is fixed-point, where the floor takes exact coefficients and
exact arithmetic.

.. list-table::
   :header-rows: 1

   * - Map
     - Curve
     - Largest error
     - Inputs over 0 ULP
     - over 1 ULP
     - over 2 ULP
     - Highest floor
   * - released
     - PQ
     - 15 ULP
     - 763,084
     - 562,953
     - 456,364
     - 15 (word 63)
   * - released
     - HLG
     - 3 ULP
     - 441,775
     - 249,726
     - 23,773
     - 3 (words 60 to 63)
   * - revised
     - PQ
     - 1 ULP
     - 102,725
     - 0
     - 0
     - 1 (words 21 to 63)
   * - revised
     - HLG
     - 1 ULP
     - 14,108
     - 0
     - 0
     - 1 (words 47 to 63)

The model's check of the map compares it with the RTL patch's slot table
and decodes all 2^20 values of ``X`` as the slot logic does; it passed 25 of
25 checks. The table fit and the vectors take 70 to 77 s in
``make accuracy-source``. The exact vector files now hold 4,095 lines, one
under the generator's limit of 4,096, so one more sweep target would stop it.

Lane ECO (accuracy-2)
---------------------

``flow/eco/index_cone.tcl`` traced the index cone of the synthesized revised
lane: 367 gates behind the 21 ``addr_in`` pins and the 51 D pins of the
``dx`` registers, fed by 120 register outputs (the matrix result, the range
flags, the leading slot, the curve and the configuration's coefficient
access and address). ``flow/eco/lane_index_map.tcl`` then worked on
``build/lane_1200/final.odb``:

::

    Address before, SS, extracted: setup slack 169.6 ps, u_matrix.above_range[0]$_DFF_P_/QN to g_channel[0].u_channel.u_ram.u_sram/addr_in[0]
    Dx before, SS, extracted: setup slack 204.3 ps, u_matrix.below_range[1]$_DFF_P_/QN to g_channel[1].u_channel.u_index.dx[13]$_DFF_P_/D
    ECO: old index cone 374 gates, 365 of them serve only the index
    ECO: revised index cone 367 gates, 120 sources, 72 endpoints
    ECO: cells removed 365, added 372 (6 tie cells)
    Address after placement, estimated: setup slack -4.5 ps, u_matrix.below_range[2]$_DFF_P_/QN to g_channel[2].u_channel.u_ram.u_sram/addr_in[1]
    Address after the global route, estimated: setup slack 26.6 ps, u_matrix.above_range[1]$_DFF_P_/QN to g_channel[1].u_channel.u_ram.u_sram/addr_in[2]
    ECO: 501 nets routed again
    ECO: cells added 373, removed 365, resized 0, moved 0; nets routed again 501

The nine gates of the old cone that were kept also serve other logic. The
six tie cells replace the synthesis's one tie for the ``dx[1:0]`` D pins, one
beside each pin. Repair, with every cell of the grade and every untouched net
kept from it, sized 13 new gates and added one hold buffer (``hold3811``,
before ``addr_in[2]`` of channel 1). The detailed router left no violation.
No cell of the grade moved or changed size, and the spare pool is whole.
The removed cells are listed in ``signoff/lane_1200_eco_removed.toml``, which
the ECO writes and the build compares with the committed copy.

.. list-table::
   :header-rows: 1

   * - Named path of the routed lane
     - Grade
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
   * - worst setup at SS, whole lane
     - +37.4 ps
     - +37.6 ps
   * - worst hold at FF, whole lane
     - +8.7 ps
     - +8.8 ps

The index cycle lost 122 ps. Its worst path now runs from the above-range
flag register of channel 1, which drives 24 loads, through seven new gates
(AND2, OR2, AND2, AO21, AO221, AO32, INV) and the hold buffer into
``addr_in[2]``. The grade took the segment as a group of four slots and then
a slot of four. The revised segment bits are each an OR over up to 16 slots,
and the repair could not add buffers on the grade's nets beyond the flag
registers' own. The margin is kept, and no further attempt was made.

``runs/lane_1200_eco/removed.png`` shows the grade's lane with only the 365
removed cells and their wires, and ``runs/lane_1200_eco/changed.png`` the
revised lane with only the 373 added cells and their wires, both against
the SRAMs. The new cells stand in three groups, one for each channel, in the
same region as the removed ones, between the matrix result registers and
the SRAMs.

Top ECO (accuracy-3)
--------------------

``flow/eco/top_identifier.tcl`` worked on ``build/sampler_1200/final.odb``
with the revised lane's views. It decodes the read address of ``ID``
(``copy_address`` = 0, from the registers' QN by two NAND4 and a NOR2), and
puts an OA21 in front of ``hold_data[0]``'s D (bit 0 cleared while ``ID`` is
selected) and an OR2 in front of ``hold_data[1]``'s D (bit 1 set).

::

    ECO: 5 cells added on the read address and the D pins of hold_data[0] and hold_data[1]
    ECO: cells added 5, removed 0, resized 0, moved 0; nets routed again 15
    ECO: added eco_identifier_address_low NAND4xp25_ASAP7_75t_R at 3.618 89.640 um
    ECO: added eco_identifier_address_high NAND4xp25_ASAP7_75t_R at 2.808 83.700 um
    ECO: added eco_identifier_selected NOR2xp33_ASAP7_75t_R at 3.726 83.970 um
    ECO: added eco_identifier_bit0 OA21x2_ASAP7_75t_R at 4.482 80.730 um
    ECO: added eco_identifier_bit1 OR2x2_ASAP7_75t_R at 4.158 80.730 um

.. list-table::
   :header-rows: 1

   * - Path
     - Grade, SS
     - Revision, SS
     - Revision, FF
   * - setup into ``hold_data[0]``
     - +240.7 ps
     - +135.8 ps
     - +483.7 ps
   * - hold into ``hold_data[0]``
     - +147.0 ps
     - +126.9 ps
     - +51.3 ps
   * - setup into ``hold_data[1]``
     - +129.9 ps
     - +57.0 ps
     - +446.0 ps
   * - hold into ``hold_data[1]``
     - +144.2 ps
     - +134.8 ps
     - +54.4 ps
   * - worst setup, whole top
     - +33.6 ps (flow)
     - +33.6 ps (flow)
     - +188.6 ps
   * - worst hold at FF, whole top
     - +8.9 ps (flow)
     - not timed
     - +8.8 ps

The grade's figures come from the ECO session on the grade's extracted
parasitics, the revision's from the router's named path reports of the
final top. No other cell moved, and the top's spare pool, cfg_clk flip-flops
included, is whole.

Sign-off (accuracy-4)
---------------------

Both levels were first run with ``--only`` on the routed layouts (equiv,
frozen, structure, placement, routing, slack, clocks, electrical; all
passed), then whole. The lane's first whole run passed every check but
``record``, which had no row for the new level yet; the runs below, with
``--record``, wrote the rows of ``runs/signoff.csv``.

::

    SIGNOFF PASS lane_1200_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 365 changes
    SIGNOFF PASS sampler_1200_eco: 31 passed; not applicable: antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lane_1200``
     - ``lane_1200_eco``
     - ``sampler_1200``
     - ``sampler_1200_eco``
   * - setup at SS
     - +49.4 ps
     - +49.4 ps
     - +38.6 ps
     - +38.7 ps
   * - hold at FF
     - +9.1 ps
     - +9.2 ps
     - +10.0 ps
     - +10.2 ps
   * - power at SS, SRAMs at 3.4 mW
     - 27.2 mW
     - 27.1 mW
     - 120.1 mW
     - 119.5 mW
   * - static drop, VDD
     - 0.53%
     - 0.53%
     - 1.82%
     - 1.81%
   * - cells added, removed, resized, moved
     -
     - 373, 365, 0, 0
     -
     - 5, 0, 0, 0
   * - nets with changed wiring (frozen check)
     -
     - 902
     -
     - 15

The frozen check counts 902 nets with changed wiring in the lane, against the
501 whose wires the ECO destroyed: the detailed router also moved wires of
neighbouring nets to make room. Every other frozen item, ports, pins, pin
order, outline, clock tree and placement, reads 0 changes at both levels.
``make verify-1200-eco`` passed (``runs/own_checks.rst``); the combined drop is
2.339% on VDD and 2.306% on VSS.
