Runs
====

Each row is one run of the flow that decided something. Setup slack is at the
SS corner with the functional constraints, OCV derates and uncertainty. Up to
placement the clocks are ideal and the parasitics estimated, hold is not
judged, overflow is the placement's density overflow, and no DRC count
exists. For a routed run, setup is at SS and hold at FF, each corner in a
session of its own with propagated clocks and extracted parasitics, overflow
is that of global routing, and DRC counts the detailed router's markers.
Area is the design area, SRAMs and partitions included. The records beside
this table give the cause and the fix of each. A commit marked "before" ran on
a working tree whose changes that commit then took in.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um²)
   * - lane-1
     - 87ef4c6
     - lane
     - global placement
     - 0 (+17.2 worst)
     - 0
     - not judged
     - 0.099
     - not routed
     - 3,502 (synthesis)
   * - lane-2
     - 87ef4c6
     - lane
     - global placement, check failed
     - 0 (+3.6 worst)
     - 0
     - not judged
     - 0.099
     - not routed
     - 3,831
   * - lane-3
     - 59fdb4d
     - lane
     - detailed placement
     - 0 (+2.3 worst)
     - 0
     - not judged
     - 0.099
     - not routed
     - 3,831
   * - filter-1
     - cdb0cf3
     - filter
     - detailed placement
     - 0 (+12.4 worst)
     - 0
     - not judged
     - 0.100
     - not routed
     - 1,993
   * - sampler-0
     - before 4ec37c0
     - sampler
     - detailed placement
     - -139.4
     - -744.9
     - not judged
     - 0.099
     - not routed
     - not recorded
   * - sampler-1
     - before 4ec37c0
     - sampler
     - detailed placement
     - -177.1
     - -593.8
     - not judged
     - 0.099
     - not routed
     - 31,410
   * - sampler-2
     - before 4ec37c0
     - sampler
     - detailed placement
     - -548.8
     - -206,751
     - not judged
     - 0.099
     - not routed
     - 31,393
   * - sampler-3
     - 7f41247
     - sampler
     - detailed placement
     - -14.6
     - -23.1
     - not judged
     - 0.098
     - not routed
     - 31,393
   * - sampler-4
     - cdb0cf3
     - sampler
     - detailed placement
     - -55.7
     - -125.9
     - not judged
     - 0.098
     - not routed
     - 31,393
   * - all-5
     - cdb0cf3
     - lane, filter, sampler
     - placement timing repair
     - 0 (+29.4, +28.4, +100.8 worst)
     - 0
     - not judged
     - 0.100, 0.100, 0.098
     - not routed
     - 3,785; 1,938; 31,384
   * - lane-4
     - before b328bc6
     - lane
     - final database, GDS and views
     - 0 (+21.2 worst)
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 3,862
   * - filter-2
     - before b328bc6
     - filter
     - final database, setup failed
     - -54.5
     - -54.5
     - +8.4 (FF)
     - 0
     - 0
     - 2,009
   * - filter-3
     - before b328bc6
     - filter
     - final database, setup failed
     - -27.3
     - -27.3
     - +6.7 (FF)
     - 0
     - 0
     - 2,006
   * - filter-4
     - before b328bc6
     - filter
     - final database, GDS and views
     - 0 (+15.7 worst)
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 2,009
   * - sampler-5
     - before 049ad75
     - sampler
     - clock tree, partitions unbalanced
     - not reported
     - not reported
     - not reported
     - not routed
     - not routed
     - not reported
   * - sampler-6
     - before 049ad75
     - sampler
     - final database and GDS, partitions late
     - 0 (+56.9 worst)
     - 0
     - +8.8 (FF)
     - 2
     - 0
     - not recorded
   * - sampler-7
     - before 049ad75
     - sampler
     - final database and GDS, shift hold failed
     - 0 (+57.7 worst)
     - 0
     - +10.0 (FF)
     - 0, 1 after repair
     - 0
     - not recorded
   * - sampler-8
     - before 049ad75
     - sampler
     - final database and GDS, lane 3 early
     - 0 (+43.8 worst)
     - 0
     - +5.8 (FF)
     - 1
     - 0
     - not recorded
   * - sampler-9
     - before 049ad75
     - sampler
     - final database and GDS, overflow
     - 0 (+19.2 worst)
     - 0
     - +9.4 (FF)
     - 3
     - 0
     - not recorded
   * - sampler-10
     - before 049ad75
     - sampler
     - final database and GDS, drop 4.9%
     - 0 (+43.2 worst)
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 31,700
   * - sampler-11
     - before 049ad75
     - sampler
     - final database and GDS, V6 spacing
     - 0 (+44.5 worst)
     - 0
     - +4.0 (FF)
     - 3
     - 0
     - 31,747
   * - sampler-12
     - before 049ad75
     - sampler
     - final database and GDS, overflow
     - 0 (+9.2 worst)
     - 0
     - +6.9 (FF)
     - 3
     - 0
     - 31,727
   * - sampler-13
     - 049ad75
     - sampler
     - final database and GDS, partitions merged
     - 0 (+60.2 worst)
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 31,697

   * - clean-1
     - 83f0632
     - all three
     - ``make signoff`` from a fresh clone, every level to GDS and sign-off
     - 0 (+21.2 lane, +15.7 filter, +60.2 top)
     - 0
     - +8.7, +5.4, +6.5 (FF)
     - 0
     - 0
     - as lane-4, filter-4, sampler-13
   * - eco-1
     - before d5f8c73
     - lane
     - ECO to global route, one AND tree a channel
     - +7.2 (index cycle, estimated)
     - 0
     - not judged
     - 0
     - not routed
     - 6,702 (die)
   * - eco-2
     - before d5f8c73
     - lane
     - ECO to the final database, grouped AO31 gates
     - 0 (+21.3 worst, index +68.0)
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 6,702 (die)
   * - eco-3
     - 9769afe
     - lane
     - ECO to the final database, scan buffers kept on the register outputs
     - 0 (+21.2 worst, index +111.0)
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 6,702 (die)
   * - release
     - bce0792
     - all five
     - ``make signoff`` with ``--release`` from a fresh clone, both designs
       to GDS, sign-off, own checks and hand-off
     - 0 (+26.9 lane, +16.5 filter, +65.8 top, sign-off)
     - 0
     - +9.3, +6.4, +6.6; revised lane +9.2 (FF)
     - 0
     - 0
     - 6,702, 3,307, 59,347 (die)
   * - compact-lane-1
     - dd108c5
     - lane_compact
     - final database, sign-off
     - 0 (+51.9 sign-off, index +157.7)
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 6,933 (die)
   * - compact-top-1
     - before dd108c5
     - sampler_compact
     - detailed placement failed, end caps under the filter channel's blockage
     - not reached
     - not reached
     - not judged
     - not reached
     - not routed
     - 46,050 (die)
   * - compact-top-2
     - dd108c5
     - sampler_compact
     - final database, sign-off failed ``ir`` (2.44% VDD, 2.45% VSS)
     - 0 (+48.7 sign-off)
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 46,050 (die)
   * - compact-top-3
     - before 5e0f57e
     - sampler_compact
     - final database, M7 straps at half pitch, not taken
     - 0 (+47.6 router)
     - 0
     - +2.9 (FF, router)
     - 2
     - 0
     - 46,050 (die)
   * - compact-top-4
     - before 5e0f57e
     - sampler_compact
     - final database, M7 straps in the partitions' grid, not taken
     - 0 (+31.7 router)
     - 0
     - +8.1 (FF, router)
     - 0
     - 0
     - 46,050 (die)
   * - compact-top-5
     - before 5e0f57e
     - sampler_compact
     - final database, half-pitch M7 with 5% of M3 reserved, not taken
     - 0 (+25.2 router)
     - 0
     - -1.7 (FF, router)
     - 1
     - 0
     - 46,050 (die)
   * - compact-lane-2
     - 5e0f57e
     - lane_compact
     - final database, M6 straps twice as wide, sign-off
     - 0 (+53.0 sign-off, index +103.9)
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 6,933 (die)
   * - compact-top-6
     - before 5e0f57e
     - sampler_compact
     - final database on compact-lane-2
     - -14.2 (router), +10.1 (sign-off)
     - -45.6 (router)
     - -20.6 (FF, router), +3.0 (sign-off)
     - 0
     - 0
     - 46,050 (die)
   * - compact-top-7
     - 5e0f57e
     - sampler_compact
     - final database with 30 ps setup margin, sign-off
     - 0 (+36.8 sign-off, +14.0 flat)
     - 0
     - +2.7 (FF, sign-off), +8.7 flat
     - 2
     - 0
     - 46,050 (die)
   * - release-1.1
     - 8cfb421
     - all seven
     - ``make signoff`` with ``--release`` from a fresh clone, three designs
       to GDS, sign-off, own checks and hand-off
     - 0 (as release, and +53.0 compact lane, +36.8 compact top, sign-off)
     - 0
     - as release, and +9.3, +2.7 (FF)
     - as the runs above
     - 0
     - 6,933, 46,050 (compact die)
   * - spares-lane-1
     - 975c796
     - lane_compact
     - final database with the spare pool, sign-off
     - 0 (+50.1 sign-off, index +155.3)
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 6,933 (die)
   * - spares-top-1
     - 975c796
     - sampler_compact
     - final database with the spare pool, on views that read parsed
       parasitics, sign-off
     - 0 (+32.0 sign-off, +20.5 flat)
     - 0
     - +9.4 (FF, sign-off), +5.7 flat
     - 0
     - 0
     - 46,050 (die)
   * - spares-top-2
     - d4f0918
     - sampler_compact
     - final database with the spare pool on views of release 1.1's kind,
       sign-off
     - 0 (+65.3 sign-off, +21.3 flat)
     - 0
     - +9.7 (FF, sign-off), +8.8 flat
     - 0
     - 0
     - 46,050 (die)
   * - compact-eco-1
     - before 74a9b58
     - lane_compact_eco
     - metal-only change, global route, every load moved
     - -20.2 (changed path, router estimate)
     - not read
     - +158.2 (SS, changed path)
     - not read
     - not routed in detail
     - 6,933 (die)
   * - compact-eco-2
     - 74a9b58
     - lane_compact_eco
     - metal-only change routed with the detailed router held to M2 to M4
     - 0 (+22.9, changed path +25.2)
     - 0
     - +10.1 (FF)
     - not read
     - 0, but 3,325 nets moved off M5 and M6
     - 6,933 (die)
   * - compact-eco-3
     - 4d1147e
     - lane_compact_eco
     - metal-only change, final, sign-off
     - 0 (+40.9 sign-off, changed path +33.4)
     - 0
     - +10.2 (FF), changed path +79.9
     - not read (incremental route)
     - 0
     - 6,933 (die)
   * - release-1.2
     - 974c0d5
     - all nine
     - ``make signoff`` with ``--release`` from a fresh clone, four designs
       to GDS, sign-off, own checks and hand-off
     - 0 (as release 1.0, and +50.1 compact lane, +65.3 compact top, +40.9
       compact ECO lane, sign-off)
     - 0
     - as release 1.0, and +10.2, +9.7 (FF)
     - as the runs above
     - 0
     - 6,933, 46,050 (compact die)
   * - grade-1
     - a799ac4 (before)
     - lane, filter
     - the fixed sources at 833 ps, routed in the compact outlines
     - lane 0 (+17.0 placed, +44.4 routed), filter -4.8 routed
     - -4.8 (filter)
     - +18.8 lane (SS)
     - 0
     - 0
     - 6,933, 3,307 (die)
   * - grade-2
     - cca767f
     - all three
     - the grade's patches, routed in the compact outlines, flat timing
     - 0 (+43.5 lane, +11.1 filter, +12.6 top; +14.3 flat)
     - 0
     - +9.9 lane, +3.5 filter, +9.1 top (FF)
     - 0
     - 0
     - 6,933, 3,307, 46,050 (die)
   * - grade-3
     - bed0e7a (before)
     - all three
     - derived outline, routed
     - 0 (+44.5 lane, +10.6 filter, +34.1 top)
     - 0
     - top -7.1 (FF), -10.3 (SS), from ``pix_ready``
     - 1 (top)
     - 0
     - 7,233, 3,392, 49,047 (die)
   * - grade-4
     - bed0e7a
     - sampler_1200
     - ``pix_ready`` hold padded after the tree
     - 0 (+19.6)
     - 0
     - -1.5 (FF), ``tex_data[1]``
     - 1
     - 0
     - 49,047 (die)
   * - grade-5
     - 3a3c044
     - sampler_1200
     - texel and ``pix_ready`` hold padded after the tree, sign-off
     - 0 (+17.8 flow, +7.7 sign-off)
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 49,047 (die)
   * - grade-6
     - 45e79d0
     - lane_1200, sampler_1200
     - result register kept at full width, sign-off
     - 0 (+49.4 lane, +61.0 top, sign-off)
     - 0
     - +9.1 lane, +9.8 top (FF)
     - 0
     - 0
     - 7,233, 49,047 (die)
   * - grade-7
     - 51ebb27
     - sampler_1200
     - thresholds recovered after global routing, sign-off
     - 0 (+33.6 flow, +38.6 sign-off)
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 49,047 (die)
   * - accuracy-1
     - 0d70406 (before)
     - model
     - revised segment map and its table fitted, every input of both curves
       evaluated as the lane does
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - none
   * - accuracy-2
     - cd0a0a1 (before)
     - lane_1200_eco
     - index logic replaced on the grade's routed lane, routed and extracted
     - 0 (+37.6 flow; +47.1 into addr_in, +123.2 into dx)
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 7,233 (die)
   * - accuracy-3
     - cd0a0a1 (before)
     - sampler_1200_eco
     - identifier bits changed on the grade's routed top, routed and
       extracted
     - 0 (+33.6 flow)
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 49,047 (die)
   * - sync-1
     - d6e55e0 (before)
     - flip-flop
     - transistor-level characterization of the RVT and LVT scan flip-flop
       at SS, 0.63 V, 100 C
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - none
   * - sync-2
     - af0583b (before)
     - sampler RTL
     - register port timing at 416 phases of the two clocks, two and three
       request stages
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - none
   * - sync-3
     - 25b3bc4 (before)
     - sampler_1200_sync
     - spare flip-flop and inverter rewired as the request synchronizer's
       third stage on the revision's routed top, routed and extracted
     - 0 (+33.6 flow; +640.6 into the third stage)
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 49,047 (die)
   * - abstract-1
     - 7ae4b1f
     - seven tops
     - keep-out check of the tops' abstracts as released, on a working build
       whose layouts equal a clean clone's of that commit
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - none
   * - abstract-2
     - 6262ee0 (before)
     - every level
     - abstract step with the keep-out open up to V6 and M7 shown as used;
       views sessions and ``make handoff``
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - none
   * - release-1.3
     - 9b2552e
     - all twelve
     - ``make signoff`` with ``--release`` from a fresh clone, five designs
       to GDS, sign-off, own checks and hand-off
     - 0 (as release 1.2, and +49.4 lane, +9.1 filter, +38.6 top of the
       grade, sign-off)
     - 0
     - as release 1.2, and +9.1, +2.1, +10.0 (FF)
     - as the runs above
     - 0
     - 7,233, 3,392, 49,047 (grade die)
   * - release-1.4
     - ca3ca42
     - all fourteen
     - ``make signoff`` with ``--release`` from a fresh clone, six designs to
       GDS, sign-off, own checks and hand-off
     - 0 (as release 1.3, and +49.4 lane, +38.7 top of the revision,
       sign-off)
     - 0
     - as release 1.3, and +9.2, +10.2 (FF)
     - as the runs above
     - 0
     - 7,233, 49,047 (revision die)
   * - release-1.5
     - 4c6bcfc
     - all fifteen
     - ``make signoff`` with ``--release`` from a fresh clone, seven designs
       to GDS, sign-off three levels at a time, own checks and hand-off
     - 0 (as release 1.4, and +38.7 top of the lengthened synchronizer,
       sign-off)
     - 0
     - as release 1.4, and +10.2 (FF)
     - as the runs above
     - 0
     - 49,047 (lengthened top's die)
   * - release-1.6
     - 32ffc07
     - all fifteen
     - ``make signoff`` with ``--release`` from a fresh clone, the same seven
       designs to GDS, sign-off three levels at a time, own checks and
       hand-off with the open abstracts
     - 0 (as release 1.5)
     - 0
     - as release 1.5
     - as the runs above
     - 0
     - as release 1.5


Records
-------

- ``synthesis.rst``: the first cell counts and the evaluator width.
- ``lane_placement.rst``: runs lane-1 to lane-3.
- ``sampler_placement.rst``: runs filter-1, sampler-0 to sampler-4 and all-5.
- ``lane_route.rst``: run lane-4.
- ``filter_route.rst``: runs filter-2 to filter-4.
- ``sampler_route.rst``: runs sampler-5 to sampler-13.
- ``lane_eco.rst``: runs eco-1 to eco-3, the late change as an ECO of the lane.
- ``compact.rst``: runs compact-lane-1 and -2 and compact-top-1 to -7, the
  compact derivative's floorplan.
- ``spares.rst``: runs spares-lane-1, spares-top-1 and -2, the spare pool of
  the compact design.
- ``compact_eco.rst``: runs compact-eco-1 to -3, the luma fix as a
  metal-only change of the compact lane.
- ``grade_1200.rst``: runs grade-1 to -7, the 1.2 GHz grade from its first
  synthesis at 833 ps to sign-off.
- ``accuracy_1200.rst``: runs accuracy-1 to -4, the curve accuracy revision of
  the grade from its map to sign-off.
- ``sync_1200.rst``: runs sync-1 to -4, the third stage of the revision's
  request synchronizer from the flip-flop's characterization to sign-off.
- ``keepout_abstract.rst``: runs abstract-1 and -2, the hand-off abstracts
  against the thermal monitor's keep-out.
- ``power_split.rst``: the split of every level's sign-off power into cells,
  the SRAMs' Liberty power and the stated SRAM figure.
- ``signoff.rst``: the whole sign-off runs of every level, run clean-1 and the
  release runs of releases 1.0 to 1.6.
- ``own_checks.rst``: the project's own checks beyond sign-off.
- ``function.rst``: benches, coverage and mutants.
