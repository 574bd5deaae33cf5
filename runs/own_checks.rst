Checks beyond sign-off
======================

Four make targets check what the sign-off command does not: the scan chains
in simulation, the outputs after a reset from an unknown state, the size and
keep-out targets of every level, and timing across the hierarchy. Each prints
its progress, ends with a line ``TARGET: PASS`` or ``TARGET: FAIL (reason)``,
and exits non-zero on a failure or on a missing input. Their files go to
``build/checks/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
     - Run time
   * - ``scan-sim-lane``, ``scan-sim-filter``, ``scan-sim-sampler``,
       ``scan-sim`` for all three
     - Writes the netlist of each level from its database, traces every chain
       from ``scan_in`` to ``scan_out`` for its length and polarity, and
       shifts 0011 repeated, a walking one and a walking zero through all
       chains at once at 100 MHz with ``scan_en`` high and every functional
       input unknown. Each output must show its input exactly a chain length
       later, with the chain's polarity. The sampler run uses the lane and
       filter netlists, so its 23 chains run through the partitions.
     - 1 to 2 s a partition, 3 s for the sampler (the simulation itself about
       1 s)
   * - ``reset-sim``
     - Simulates the RTL of the sampler in four states from an unknown start,
       with both clocks running, and holds both resets low together for
       40 ns. ``tex_ready`` must be low from the second edge after ``rst_n``
       falls, ``pix_valid`` from the third, and ``reg_ack`` from the second
       ``cfg_clk`` edge. After the resets ``tex_ready``, ``pix_valid``,
       ``reg_ack`` and ``reg_rdata`` must never be unknown, and ``tex_ready``
       must be high at the third edge. The bench then reads ``ID``, loads the
       coefficient table and sends 16 quads, whose pixels must arrive with
       known ``pix_data``. ``pix_data`` may be unknown only while
       ``pix_valid`` is low, since the interface gives it no reset value.
     - 1 s
   * - ``targets-check``
     - Runs the floorplan check of each level on a DEF of its database, which
       measures utilization, the top's channels, the lanes' orientations and
       the keep-out's blockages and top-level cells. It then counts the
       threshold voltages of every level, finds the keep-out at a third of
       the width and half the height of the top, looks for cells, pins,
       supply shapes and signal wires on M1 to M6 inside it, maps it into the
       frame of each partition that reaches into it, and looks for the same
       shapes of the partition there. It also checks that ``u_filter`` is R0.
     - 25 to 27 s
   * - ``flat-timing``
     - Reads the netlists of all three levels, links the top with its
       hierarchy, reads each partition's parasitics at each of its instances
       and the top's own, and times setup and hold at SS and at FF in
       ``func`` and in ``shift``, each mode with the sign-off case analysis
       of the top's constraints, one session each. It reports the worst path
       across each boundary (texel distribution, configuration, lane
       results, lane status and read data, weights and tag, filter pixels,
       advance, the partition resets, and in ``shift`` the scan chains into
       and out of the partitions) and through the enables of the filter's
       first-stage clock gate and its copies, and fails on any negative
       slack in the design. The router's joint-input timing is off, as the
       sign-off timer has none (``tools/flat_timing.tcl``).
     - 36 s for the eight sessions
   * - ``cell-count``
     - Counts the logic cells of each level's layout, fill, decap and tap
       cells apart, for the size target.
     - 5 s
   * - ``verify``
     - All of the above, with ``ir-total`` and ``result-register`` below
     - about 2 min
   * - ``verify-eco``
     - ``verify`` on the hierarchy with the revised lane in all four
       placements, the patched RTL and the revised sign-off reports, into
       ``build/checks_eco/``
     - about 2 min

Each check takes the latest database of each level, the first of
``final.odb``, ``routed.odb``, ``cts.odb`` and ``placed.odb`` that exists in
``build/LEVEL/``. To check other stages, give ``CHECK_STAGES=placed``, or name
a database with ``lane_CHECK_ODB=FILE`` (likewise ``filter_`` and
``sampler_``). Flat timing reads the SPEF beside each database
(``final.spef`` beside ``final.odb``) where the flow has extracted one, and
otherwise estimates the parasitics from the placement. It propagates the
clocks only once every level has its clock tree, since a partition's tree
against the top's unbuffered clock nets gives no useful figure.

Results
-------

Two runs decided the figures below. The placed run took
``build/lane/placed.odb`` (17:47), ``build/filter/placed.odb`` (17:56) and
``build/sampler/placed.odb`` (18:23), with ``CHECK_STAGES=placed``, placement
estimates and ideal clocks. The final run took the ``final.odb`` of the lane
(18:02), the filter (18:03) and the top (18:16), each with its extracted
``final.spef``, and propagated clocks. Every check passed in both runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Filter
     - Top
   * - scan chains, flops each
     - 634, 635, 634, 635
     - 459, 460, 459, 460
     - 759, 759 (``clk``), 83 (``cfg_clk``)
   * - chain polarity, from ``scan_in``
     - true, inverting, true, inverting
     - inverting, true, inverting, true
     - inverting, inverting, inverting
   * - SLVT share, placed
     - 16.4% (2,975 of 18,112)
     - 7.2% (941 of 13,078)
     - 2.9% (194 of 6,702)
   * - SLVT share, final
     - 15.7% (2,964 of 18,903)
     - 7.9% (1,096 of 13,832)
     - 12.0% (1,380 of 11,541)
   * - utilization, placed and final (target within 5 points)
     - 54.8% and 56.4% (target 54%)
     - 59.6% and 62.5% (target 60%)
     -
   * - shapes on M1 to M6 in the keep-out
     - none in any of the four copies
     - does not reach the keep-out
     - none
   * - orientation in the top
     - R0, MY, MX, R180
     - R0
     -

The chains kept their lengths and polarities from placement to the final
layouts, now through the clock trees. The sampler's scan run shifted 1,654
cycles through its 23 chains and 13,591 flops. The reset run read ``ID`` as
``43545331`` and received all 16 pixels.

The SLVT share counts logic cells, flip-flops, clock gates, buffers and tie
cells by number. Taps, fillers and decaps are left out (795, 629 and 4,386
taps in the placed lane, filter and top), because they carry no logic and the
flow places them in RVT. Counted in, the placed top's taps would lower its
share from 2.9% to 1.7%. By area the final shares are 10.3%, 6.5% and 8.9%.

Utilization is the floorplan checks' own figure, with fillers and decaps left
out: the lane's cells, taps included, over the core without its SRAM column
and blocked corner (4,926 um²), and the filter's cells without taps over its
core (3,184 um²).

The top's channels are 4.032 um between the lane columns, 4.000 um between
the rows and 8.040 um from the lanes to the filter, within 12 um. The keep-out
lies at (104.84, 76.13) to (124.84, 96.13) um. The drawn blockage is
0.018 um east of that, which the floorplan check allows. The keep-out reaches
8.0 um into each lane, x = 83.24 to 91.26 um and y = 0 to 8 um of the lane's
own frame (83.31 um for the mirrored copies), all inside the lane's 10 um
blocked corner. The final check covered the routed wiring of all three
levels there.

.. list-table::
   :header-rows: 1

   * - Boundary
     - Setup at SS, placed (ps)
     - Setup at SS, final (ps)
     - Hold at FF, placed (ps)
     - Hold at FF, final (ps)
   * - texel distribution
     - 185.9
     - 130.2
     - 55.6
     - 22.2
   * - configuration to the lanes
     - 189.1
     - 138.4
     - 118.8
     - 81.6
   * - lane results to the filter
     - 459.3
     - 186.8
     - 128.0
     - 136.7
   * - lane status and read data
     - 148.0
     - 58.4
     - 67.2
     - 53.3
   * - weights and tag to the filter
     - 616.8
     - 550.9
     - 54.0
     - 48.3
   * - filter pixels
     - 319.6
     - 252.8
     - 64.5
     - 41.6
   * - advance
     - 185.9
     - 298.1
     - 146.7
     - 76.8
   * - partition resets
     - 332.7
     - 240.3
     - 105.0
     - 42.7
   * - whole design
     - 23.7
     - 21.0
     - 4.1
     - 8.1

In the final run the least setup slack across a boundary is on the lanes'
coefficient read data into the top (``u_lane1`` to ``u_config.coef_read_low``),
and the least hold slack on the texel distribution into ``u_lane1``. The SRAMs
have a typical view only, so every figure that includes a lane is an
estimate. Each level's single SPEF serves both corners.

A first final run failed on ``scan_out`` ports (-315.6 ps of setup) and on
``tex_data`` inputs (-194.0 ps of hold). The script had read the constraints
before the parasitics and without the clock-tree flag, so the port budgets
counted from the clock port and not from the mean arrival at the registers,
as sign-off counts them. It now reads the parasitics first and sets the flag
when the clocks are propagated.

Each check on a broken input
----------------------------

Every check was run on an input broken on purpose, once on the placed
databases and once on the final ones, and failed both times. The table gives
the placed run. In the final run the SLVT lane reached 86.0% and the tripled
top wiring took the texel distribution to -415.7 ps.

.. list-table::
   :header-rows: 1

   * - Target
     - Broken input
     - Result
   * - ``scan-sim-fault``
     - the lane netlist with the test enable of one clock gate tied low
       (``tests/cases/scan_bad_gate_enable.py``)
     - ``SCAN FAIL: 2315 mismatches``, unknown values on chains 0, 2 and 3
       from cycle 634
   * - ``reset-sim-fault``
     - the RTL with the reset taken off ``output_valid`` in the output buffer
       (``tests/cases/reset_bad_output_valid.patch``)
     - ``pix_valid is x during the core reset`` from 22.6 ns,
       ``RESET FAIL: 44 errors``
   * - ``targets-check-fault``
     - a lane with a third of its instances swapped to SLVT, and a lane with an
       M3 wire in its blocked corner (``tests/cases/targets_bad_slvt.tcl``,
       ``tests/cases/targets_bad_keepout.tcl``)
     - ``SLVT is 51.2% of the cells of lane, over 28%``, and ``wire of
       keepout_fault on M3 lies in the keep-out`` at each of the four lanes
   * - ``flat-timing-fault``
     - the top's parasitics with every capacitance tripled
       (``tests/cases/flat_bad_parasitics.py``)
     - texel distribution -408.3 ps, ``Flat timing: setup FAIL``

``verify-faults`` runs all four. The broken output buffer heals once the
reset ends, so it is the check during the reset, which the interface
specifies, that finds it.

Not run
-------

- No combined IR-drop check of the levels.
- Flat timing reads one SPEF for each level at both corners, as the flow
  extracts it, and no corner of its own for hold.
- The reset run holds both resets together once. It does not apply each reset
  alone or start from a random state, which the testbench covers.
- The scan run shifts only. It does not capture, and it drives both clocks
  from one source, which is right only because no chain mixes the clocks.

Run on the signed-off layouts
-----------------------------

``make verify`` ran again at 20:05 on the final databases of commit 049ad75
(the top of run sampler-13), each with its extracted SPEF and propagated
clocks, and every check passed in 49 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Filter
     - Top
   * - SLVT share (taps, fillers and decaps left out)
     - 15.7% of 18,903
     - 7.9% of 13,832
     - 12.6% of 11,546
   * - utilization of the free core
     - 56.4%
     - 62.5%
     -
   * - channels
     -
     -
     - 4.03 um and 4.00 um between lanes, 8.04 um to the filter
   * - keep-out shapes on M1 to M6
     - none in any copy
     -
     - none

Flat timing across the hierarchy, worst slack by boundary (ps)::

    Worst setup slack of the whole design 21.1 ps
    Worst hold slack of the whole design 6.1 ps
    Boundary lane status and read data   setup slack 66.9 ps, hold slack 63.1 ps
    Boundary configuration to the lanes  setup slack 117.5 ps
    Boundary texel distribution          setup slack 132.0 ps, hold slack 26.6 ps
    Boundary filter pixels               hold slack 45.5 ps

The figures that include a lane rest on the SRAM's typical-only view and are
estimates.

Two more checks joined ``make verify`` after that run, and both passed on
the same layouts and sign-off reports:

- ``ir-total`` adds the top's worst drop to the worst partition's, rail by
  rail, against the 3% of the specification, since the drops of the levels
  add::

      VDD: top 2.322% + partition 0.478% (lane) = 2.801%, limit 3.0%, ok
      VSS: top 1.747% + partition 0.476% (lane) = 2.223%, limit 3.0%, ok

  It fails on ``tests/cases/ir_bad_report.json``, a top report with 2.6%
  on VDD (3.08% in all).
- ``result-register`` checks that all 81 bits of the lane's full-width matrix
  result register and its three flags survive in the final netlist, and that
  each drives logic. CI runs the same check on the synthesized and placed
  netlists, and on a netlist with one bit removed, which it fails.

Flat timing in both modes and at both corners
---------------------------------------------

``flat-timing`` was extended to ``shift`` and to setup and hold at both
corners, because the 23 scan chains cross the partition boundaries and the
top's tree differs from the partitions', so shift-mode hold across a
boundary is what the runs on the partitions' views can miss. The figures
below are from the layouts of clean-1 (closed) and of the revised lane of
eco-3 with the closed top and filter (revised), with the router's
joint-input timing off, in ps. The release run of commit bce0792 gave the
same summaries line for line.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Worst, closed
     - Least across a boundary, closed
     - Worst, revised
     - Least across a boundary, revised
   * - func, SS, setup
     - +21.1
     - +66.9, lane status and read data
     - +21.1
     - +66.9, lane status and read data
   * - func, SS, hold
     - +12.8
     - +85.8, texel distribution
     - +13.7
     - +85.7, texel distribution
   * - func, FF, setup
     - +255.5
     - +466.2, lane status and read data
     - +255.4
     - +466.2, lane status and read data
   * - func, FF, hold
     - +6.1
     - +26.6, texel distribution
     - +6.1
     - +26.6, texel distribution
   * - shift, SS, setup
     - +6,168.0
     - +6,231.8, partition resets
     - +6,168.9
     - +6,232.6, partition resets
   * - shift, SS, hold
     - +12.8
     - +47.8, scan chains into the partitions
     - +13.7
     - +48.7, scan chains into the partitions
   * - shift, FF, setup
     - +6,509.4
     - +6,586.3, partition resets
     - +6,509.3
     - +6,586.2, partition resets
   * - shift, FF, hold
     - +6.1
     - +15.5, scan chains into the partitions
     - +6.1
     - +15.5, scan chains into the partitions

No path misses, so no fix was needed. The least boundary slack is the
shift-mode hold from ``scan_in[8]`` into the first scan flip-flop of lane 2
at FF. The enables of the filter's first-stage clock gate have +510.6 ps of
setup at SS and +90.4 ps of hold at FF.

With the router's default joint-input timing, which times gate inputs that
carry one signal as switching together, the revised hierarchy failed
``func`` setup at SS by 3.8 ps, on a multiplier path inside lane 2 from
``captured_dx[3]`` to ``c2_dx_low[24]`` that the ECO does not touch. The
same path has +21.7 ps in the router with the revised lane alone and
+22.0 ps in the open timer on the flat hierarchy, and the sign-off timer
does not model joint inputs either. The check therefore times inputs one by
one. The effect is real in silicon to some degree, so this is listed as an
open item.

The check was seen to fail on a damaged input: ``flat-timing-fault`` reads a
top SPEF with heavier wiring and fails ``func`` setup at SS.


The compact hierarchy
---------------------

``make verify-compact`` runs every check above on the compact lane in all
four placements, the closed filter and the compact top, then flat timing a
second time with the router's joint-input timing on (``FLAT_JOINT_INPUTS=1``),
and the spare check with its damaged copy. ``make verify-compact-eco`` does
the same on the compact ECO lane (the compact lane after its metal-only
change) under the compact top, and checks its spares with the seven that the
change used. The figures below are from the layouts with the spare pool
(spares-lane-1, spares-top-2 and compact-eco-3), in ps, joint inputs off /
on.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Compact, worst
     - Compact, least across a boundary
     - Compact ECO, worst
     - Compact ECO, least across a boundary
   * - func, SS, setup
     - +21.3 / +21.1
     - +41.2, lane status and read data
     - +21.3 / +21.1
     - +41.2, lane status and read data
   * - func, SS, hold
     - +24.1 / +24.1
     - +63.2 (+62.3), filter pixels
     - +24.1 / +24.1
     - +63.2 (+62.3), filter pixels
   * - func, FF, setup
     - +259.4 / +259.4
     - +442.7, lane status and read data
     - +258.6 / +258.6
     - +442.7, lane status and read data
   * - func, FF, hold
     - +8.8 / +8.8
     - +24.5, texel distribution
     - +8.8 / +8.8
     - +24.4, texel distribution
   * - shift, SS, setup
     - +6,184.0 / +6,184.0
     - +6,304.5, partition resets
     - +6,183.7 / +6,183.7
     - +6,304.6, partition resets
   * - shift, SS, hold
     - +24.1 / +24.1
     - +63.2 (+62.3), filter pixels
     - +24.1 / +24.1
     - +63.2 (+62.3), filter pixels
   * - shift, FF, setup
     - +6,517.9 / +6,517.9
     - +6,601.5, partition resets
     - +6,517.2 / +6,517.2
     - +6,600.9, partition resets
   * - shift, FF, hold
     - +8.8 / +8.8
     - +24.5, texel distribution
     - +8.8 / +8.8
     - +24.4, texel distribution

No path misses in either hierarchy with joint-input timing on or off. The
worst setup path of both lies inside the filter (``u_weights.weight2`` into
a blend product register), and the luma fix does not reach it. The other
checks passed on both: the scan shift through all 23 chains (1,682 cycles,
longest chain 773 flops, spare flip-flops included), the reset simulation
(on the luma fix's copy of the RTL for the compact ECO hierarchy), the
targets (lane 58.1% of its free core, filter 62.5%, SLVT 18.1% lane, 7.9%
filter, 16.6% top; channels 4.008, 4.000 and 5.352 um), the combined drop
(2.04% VDD and 1.97% VSS: top 1.576% and 1.518%, lane 0.465% and 0.450%),
the result register, the cell counts (lane 18,736, filter 13,832 and the
top's own 11,882 logic cells, with 288 spare cells a lane and 432 in the
top), and the spare check:

.. code-block:: text

   Spares: 18 clusters, 18 tielo, 36 inv, 36 nand2, 36 nor2, 36 aoi21, 36 aoi22, 18 oai21, 18 oai22, 18 xor2, 18 flop, 18 tiehi
   Spares: largest distance from a standard cell to its nearest cluster 21.1 um (output167)
   Spares: 27 clusters, 27 tielo, 54 inv, 54 nand2, 54 nor2, 54 aoi21, 54 aoi22, 27 oai21, 27 oai22, 27 xor2, 27 flop, 27 tiehi
   Spares: largest distance from a standard cell to its nearest cluster 27.6 um (output358)
   spare-check-compact: PASS
   spare-check-fault: PASS (the damaged spare pool failed the check)
   Spares rewired: spare_15_nor2_0, spare_15_aoi22_0, spare_15_aoi22_1, spare_15_aoi21_0, spare_15_inv_0, spare_15_inv_1, spare_15_aoi21_1
   spare-check-compact-eco: PASS

A first run of ``make verify-compact-eco`` timed the compact ECO lane with
parasitics estimated from its placement, because a rerun of the ECO had
deleted its ``final.spef`` and no target of that run remade it; the check
printed the estimate (``Parasitics of lane: estimated from ...``) and read
+5.3 ps. The checks now fail where a final database has no extracted
parasitics beside it (seen failing with the compact ECO lane's SPEF moved
away), and the figures above are from a run after
``make final-lane_compact_eco`` had extracted them again.

The 1.2 GHz hierarchy
---------------------

``make verify-1200`` runs every check above on the grade's lane in all four
placements, its filter and its top, flat timing a second time with the
router's joint-input timing on, the spare check of all three levels with the
top's ``cfg_clk`` spare flip-flops and a damaged copy of the top, and the
top's pin edges and order against the compact top's final layout with a
damaged copy (two texel pins swapped). The figures below are from the final
layouts of grade-6 (lane) and grade-7 (top), in ps, joint inputs off / on.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Worst
     - Least across a boundary
   * - func, SS, setup
     - +22.4 / +22.0
     - +35.0, lane status and read data into the read stage
   * - func, FF, hold
     - +2.1 / +2.1
     - +27.9, texel distribution
   * - shift, FF, hold
     - +2.1 / +2.1
     - +10.9, scan chains into the partitions

No path misses with joint-input timing on or off. The worst hold in both
modes is a scan link inside the filter (``compare_one`` into the ``SI`` of a
``u_round`` register), +2.1 ps as in the filter's own sign-off. The other
checks passed: the scan shift through all 23 chains (1,760 cycles, longest
chain 812 flops, spare flip-flops included), the reset simulation on the
grade's copy of the RTL, the targets (lane 57.7% of its free core, filter
62.9%, SLVT 17.8% lane, 16.6% filter, 3.3% top; channels 4.008, 4.000 and
4.920 um; the keep-out at (94.400, 68.300) to (114.400, 88.300) clear), the
combined drop (2.350% VDD and 2.317% VSS: top 1.825% and 1.810%, lane 0.525%
and 0.508%), the result register on the final lane, the cell counts (lane
20,350, filter 14,381 and the top's own 10,921 logic cells, with 288, 144 and
437 spare cells), and the spare and pin checks:

.. code-block:: text

   Spares: 27 clusters, 27 tielo, 54 inv, 54 nand2, 54 nor2, 54 aoi21, 54 aoi22, 27 oai21, 27 oai22, 27 xor2, 27 flop, 27 tiehi, 4 config_flop
   spare-check-1200: PASS
   spare-check-1200-fault: PASS (the damaged configuration spares failed the check)
   Outline: (0, 0, 303480, 151740) and (0, 0, 313200, 156600), different
   Pins: 224 on the north edge, order kept
   Pins: 74 on the south edge, order kept
   Pins: 125 on the west edge, order kept
   pin-order-1200: PASS
   pin-order-1200-fault: PASS (the swapped pins failed the check)

The first run on grade-5 failed the result register check, and the second
on grade-6 the SLVT target of the top (29.6%); both are in
``runs/grade_1200.rst``.

The curve accuracy revision
---------------------------

``make verify-1200-eco`` runs every check above on the revision's hierarchy:
the ECO'd lane in all four placements, the grade's filter and the ECO'd top.
It runs flat timing a second time with the router's joint-input timing on,
the spare check of all three levels with the top's ``cfg_clk`` spare
flip-flops and the grade's damaged top, the top's pin edges and order against
the grade's top with the damaged copy, and four checks that are new: the
removed cells against the committed exception list (and the list without its
first cell, which must fail), the ``dx[1:0]`` flip-flops and their copies on
their chains with the index register's two low D pins tied low (and the
grade's lane, which must fail), the table's accuracy over every input of
both curves (and a damaged, a short and a garbled table, which must fail),
and, in CI, two runs of the revision's sampler bench with the old ``ID``
shown failing. The figures below are from the final layouts of accuracy-2
and accuracy-3, in ps, joint inputs off / on.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Worst
     - Least across a boundary
   * - func, SS, setup
     - +22.4 / +22.0
     - +34.9, lane status and read data into the read stage
   * - func, FF, hold
     - +2.1 / +2.1
     - +27.9, texel distribution
   * - shift, FF, hold
     - +2.1 / +2.1
     - +11.2, scan chains into the partitions

No path misses with joint-input timing on or off, and the figures are the
grade's within 0.3 ps: the ECOs' paths lie inside the lane and the top's
register block, away from the boundaries. The other checks passed: the scan
shift through all 23 chains (1,760 cycles, the 24 ``dx[1:0]`` flip-flops of
each lane among them), the reset simulation on the revision's copy of the
RTL with the bench's ``ID`` patched, the targets (lane 57.7% of its free
core, as the grade's, filter 62.9%, SLVT 17.8% lane, 16.6% filter, 3.3%
top; channels and keep-out as the grade's), the result register and the
``dx`` ties on the final lane, the cell counts (lane 20,358, filter 14,381
and the top's own 10,926 logic cells, with 288, 144 and 437 spare cells),
and the spare, pin, exception and accuracy checks:

.. code-block:: text

   Spares rewired: none
   Spare check of sampler_1200_eco: 27 clusters, ..., 4 config_flop, PASS
   pin-order-1200-eco: PASS
   Exceptions: signoff/lane_1200_eco_removed.toml lists the 365 removed cells
   exceptions-check-fault: PASS (the list without its first cell failed the comparison)
   Checked 24 flip-flops of dx[1:0] and their copies, and the ties of the index register's 6 low D pins
   dx-low-check-fault: PASS (the grade's lane failed the check)
   Model of build/accuracy/src/model, EVALUATOR_WIDTH = 21, segments a slot 4,2,2,2,2,2,2,2,1,2,2,4,4,8,8,16
   accuracy-check-fault: PASS (the damaged, short and garbled tables failed the check)
   sampler-bench-1200-eco-fault: PASS (the old identifier failed the bench)

The combined drop, from the whole sign-off runs of accuracy-4, is 2.339% on
VDD (top 1.814%, lane 0.525%) and 2.306% on VSS (top 1.799%, lane 0.508%).
The first run of ``make verify-1200-eco`` came before the top's whole
sign-off run and failed only this check, for its missing report; the check
passed once the report was there.

The lengthened synchronizer
---------------------------

``make verify-1200-sync`` runs the same checks on the hierarchy of the
revision's lane and filter under the lengthened top, flat timing a second
time with the router's joint-input timing on, and adds the spare check with
the used spares counted apart, the pins against the revision's top, the
MTBF with the handshake's margin and the register port's phase sweep, each
with its damaged input. The figures are from the final layout of sync-3, in
ps, joint inputs off / on.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Worst
     - Least across a boundary
   * - func, SS, setup
     - +22.4 / +22.0
     - +34.9, lane status and read data into the read stage
   * - func, FF, hold
     - +2.1 / +2.1
     - +27.9, texel distribution
   * - shift, FF, hold
     - +2.1 / +2.1
     - +11.2, scan chains into the partitions

No path misses, and the figures are the revision's, since the new stage and
its loads lie inside the top's register block. The scan shift passed through
every chain with the spare flip-flop still on its own chain, the reset
simulation passed on the copy with three stages, and the combined
drop is 2.339% on VDD and 2.306% on VSS. The new checks gave:

.. code-block:: text

   Spares rewired: spare_14_flop_0, spare_14_inv_0
   Spares in use: 1 inv, 1 flop
   Spares free: 27 tielo, 53 inv, 54 nand2, 54 nor2, 54 aoi21, 54 aoi22, 27 oai21, 27 oai22, 27 xor2, 26 flop, 27 tiehi, 4 config_flop
   pin-order-1200-sync: PASS
   MTBF sampler_1200_sync: 3 stages, resolution 653.9 + 640.6 ps, T_w of SDFHx1_ASAP7_75t_R, sampler 7.02e+12 years, chip 7.31e+10 years, chip at 1.2 x tau 3.82e+06 years, target met (required)
   Handshake sampler_1200_sync: 5 core periods and 328.0 ps on the crossing paths, margin 507.0 ps to the acknowledge in the fourth cfg_clk cycle
   mtbf-check-fault: PASS (the report without its third stage missed the target)
   register-timing: PASS
   register-timing-fault: PASS (8 request stages failed the sweep)

The first run of ``make verify-1200-sync`` failed the flat timing, because
the working build had written the revision's lane again without its
extracted parasitics, and the MTBF check, whose figures were not yet
committed. Both passed once the parasitics and the figures were there.
