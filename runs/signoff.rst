Sign-off runs
=============

Release 1.6 run
---------------

The release 1.6 run took commit 32ffc07 from a fresh clone with an empty
``build/`` and ran::

    make -j3 signoff SIGNOFF_FLAGS=--release NUM_CORES=4

It built the seven designs to GDS, ran ``signoff run --release`` on all
fifteen configurations, three at a time with each top after its lane, and
the seven own-check targets. It ended with exit status 0 after 233.5
minutes. A CI trial of the same commit loaded the machine from its 5th to
its 46th minute, a hand-off and its damaged-input run in the working build
during its first 34, and ``make handoff`` ran in the same clone from its 48th to
its 111th minute. Every final DEF was the same file as that of a clean
build of commit 7ae4b1f, whose flow inputs are release 1.5's, and the figures
of every level are release 1.5's. The last lines of each report::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS filter: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sampler: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lane_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS sampler_eco: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS lane_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS sampler_compact: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS lane_compact_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS sampler_compact_eco: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS lane_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS filter_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sampler_1200: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS lane_1200_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS sampler_1200_eco: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS sampler_1200_sync: 32 passed; not applicable: antenna, rebuilt

``record`` passed at all fifteen. ``make handoff`` passed in the same clone
(62.8 minutes): the keep-out check passed on the seven sets' top abstracts,
with the sensor tracks of the integration notes free (18, 43 and 22 tracks),
each set was read in fresh sessions (33 of 33 for each), both revision
tables compared with ``tests/cases/curve_map_table.hex``, and the twelve
budget runs passed. Each hand-off abstract was the same file as that of the
working build (``runs/keepout_abstract.rst``).

Release 1.5 run
---------------

The release 1.5 run took commit 4c6bcfc from a fresh clone with an empty
``build/`` and ran::

    make -j3 signoff SIGNOFF_FLAGS=--release NUM_CORES=4

It built the seven designs to GDS, the lengthened synchronizer by its
metal-only ECO on the revision's routed top, ran ``signoff run --release``
on all fifteen configurations, three at a time with each top after its lane,
and the seven own-check targets. It ended with exit status 0 after 184.1
minutes. CI trials of later commits loaded the machine during its first 21
minutes, from its 34th to its 55th and from its 146th to its 170th, and
``make handoff`` ran in the same clone from its 81st to its 138th minute.
Under that load a lane's run took about 20 minutes and a top's about 40.
Every final DEF was the same file as that of the working build folder, the
lengthened top's included. The last lines of each report::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS filter: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sampler: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lane_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS sampler_eco: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS lane_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS sampler_compact: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS lane_compact_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS sampler_compact_eco: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS lane_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS filter_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sampler_1200: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS lane_1200_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS sampler_1200_eco: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS sampler_1200_sync: 32 passed; not applicable: antenna, rebuilt

``record`` passed at all fifteen. The fourteen earlier configurations'
final DEFs are those of release 1.4's run, and every level's power split
adds up (``runs/power_split.rst``). The new level's:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - Drop (VDD, VSS)
     - Power
   * - ``sampler_1200_sync``
     - SIGNOFF PASS, 32 checks
     - +38.7
     - +10.2
     - 1.81%, 1.80%
     - 119.5 mW

Its ``frozen`` check found 0 changes in the ports, pins, pin order, outline,
clock tree, base layers and each layer from V4 to Pad, with 4 nets routed
again, and its ``faults`` check caught the stage count set back to two.
``make verify-1200-sync`` gave the MTBF table of ``runs/sync_1200.rst``
from this run's layouts. ``make handoff`` passed in the same clone, with the
seven sets read in fresh sessions (33 of 33 for each), both revision tables
compared with ``tests/cases/curve_map_table.hex`` and the twelve budget runs
passing, in 57 minutes beside the run's top sign-offs.

Release 1.4 run
---------------

The release 1.4 run took commit ca3ca42 from a fresh clone with an empty
``build/`` and ran::

    make -j3 signoff SIGNOFF_FLAGS=--release NUM_CORES=4

It built the six designs to GDS, the curve accuracy revision by its ECO
scripts on the grade's routed lane and top, ran ``signoff run --release`` on
all fourteen configurations, partitions first, and the six own-check targets.
It ended with exit status 0 after 188.4 minutes, on a machine that a CI run of the
same commit loaded from its 4th to its 21st minute and ``make handoff`` in the same
clone for 22 minutes from its 133rd. Every final DEF was the same file as that of the
working build folder, those of the revision's two levels included, and the
ECO wrote the same list of removed cells as the committed one. The last lines
of each report::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS filter: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sampler: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lane_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS sampler_eco: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS lane_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS sampler_compact: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS lane_compact_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS sampler_compact_eco: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS lane_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS filter_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sampler_1200: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS lane_1200_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS sampler_1200_eco: 32 passed; not applicable: antenna, rebuilt

``record`` passed at all fourteen. The twelve earlier configurations gave the
figures of release 1.3's run. The revision's:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - Drop (VDD, VSS)
     - Power
   * - ``lane_1200_eco``
     - SIGNOFF PASS, 31 checks
     - +49.4
     - +9.2
     - 0.53%, 0.51%
     - 27.1 mW
   * - ``sampler_1200_eco``
     - SIGNOFF PASS, 32 checks
     - +38.7
     - +10.2
     - 1.81%, 1.80%
     - 119.5 mW

``make handoff`` passed in the same clone, with the six sets read in fresh
sessions (33 of 33 for each) and the revision's table compared with
``tests/cases/curve_map_table.hex``. It ran beside the release run's last
sign-off runs, once every final layout was built, and passed again on its own
after the release run ended, in 15.4 minutes.

Release 1.3 run
---------------

The release 1.3 run took commit 9b2552e from a fresh clone with an empty
``build/`` and ran::

    make -j3 signoff SIGNOFF_FLAGS=--release NUM_CORES=4

It built the five designs to GDS, the 1.2 GHz grade's three levels from the
grade's patched copy of the sources, ran ``signoff run --release`` on all
twelve configurations, partitions first, and the five own-check targets.
It ended with exit status 0 after 133.9 minutes, on a machine that a CI
run of the same commit loaded for its first 12 minutes. Every final DEF was
the same file as that of the working build folder, and those of the nine
configurations of releases 1.0 to 1.2 the same as release 1.2's. The last
lines of each report::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS filter: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sampler: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lane_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS sampler_eco: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS lane_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS sampler_compact: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS lane_compact_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS sampler_compact_eco: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS lane_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS filter_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sampler_1200: 31 passed; not applicable: frozen, antenna, rebuilt

``record`` passed at all twelve. The nine earlier configurations gave the
figures of release 1.2's run. The grade's:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - Drop (VDD, VSS)
     - Power
   * - ``lane_1200``
     - SIGNOFF PASS, 30 checks
     - +49.4
     - +9.1
     - 0.53%, 0.51%
     - 27.2 mW
   * - ``filter_1200``
     - SIGNOFF PASS, 28 checks
     - +9.1
     - +2.1
     - 0.37%, 0.37%
     - 9.0 mW
   * - ``sampler_1200``
     - SIGNOFF PASS, 31 checks
     - +38.6
     - +10.0
     - 1.82%, 1.81%
     - 120.1 mW

Setup is at SS and hold at FF at 833 ps, power on the workload run at SS
with each SRAM at 3.4 mW. ``sampler_1200``'s ``faults`` ran both faults (the
luma fix reverted, and ``pix_ready`` dropped from the skid buffer's output
select), and the bench failed on each. ``make verify-1200`` passed as in
``runs/own_checks.rst``.

``make handoff`` then ran in the same clone in 14.6 minutes, exit status 0,
and collected the five designs into ``build/handoff/closed/``,
``revised/``, ``compact/``, ``compact_eco/`` and ``grade_1200/``. Every view
of every set read in fresh sessions of the open tools (33 of 33 sessions a
set), the closed lane's budget SDC passed against all four lanes of releases
1.0 to 1.2, and the grade's own budget SDCs against the grade's lane and
filter::

    Budget SDC of lane from build/handoff/grade_1200, timed against build/lane_1200: PASS
    PASS lane budget slow: setup: worst 41.1 ps, ports 46.7 ps
    PASS lane budget fast: hold: worst 8.7 ps, ports 30.4 ps
    Budget SDC of filter from build/handoff/grade_1200, timed against build/filter_1200: PASS
    PASS filter budget slow: setup: worst 19.4 ps, ports 24.3 ps
    PASS filter budget fast: hold: worst 2.1 ps, ports 12.1 ps
    handoff: PASS

Release 1.2 run
---------------

The release 1.2 run took commit 974c0d5 from a fresh clone with an empty
``build/`` and ran::

    make -j3 signoff SIGNOFF_FLAGS=--release NUM_CORES=4

It built the four designs to GDS: every level of the closed design, the
revised lane by its ECO, the compact lane and top with their spare pool,
the compact ECO lane by the metal-only change on the compact lane's
database, and the merged GDS of the revised and compact ECO tops. It then ran
``signoff run --release`` on all nine configurations, partitions first, and
``make verify``, ``make verify-eco``, ``make verify-compact`` and
``make verify-compact-eco``. It ended with exit status 0 after 79.9 minutes,
on a machine that a CI run of the same commit's tests loaded for its first
28 minutes. Every final DEF was the same file as that of the working build
folder, and those of the closed and revised designs the same as release
1.0's and 1.1's. The last lines of each report::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS filter: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sampler: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lane_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS sampler_eco: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS lane_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS sampler_compact: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS lane_compact_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS sampler_compact_eco: 32 passed; not applicable: antenna, rebuilt

``record`` passed at all nine. The five configurations of release 1.0 gave
the figures of its release run below. The compact ones:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - Drop (VDD, VSS)
     - Power
     - Run time
   * - ``lane_compact``
     - SIGNOFF PASS, 30 checks
     - +50.1
     - +10.2
     - 0.47%, 0.45%
     - 23.9 mW
     - 5.5 min
   * - ``sampler_compact``
     - SIGNOFF PASS, 31 checks
     - +65.3
     - +9.7
     - 1.58%, 1.52%
     - 105.2 mW
     - 11.8 min
   * - ``lane_compact_eco``
     - SIGNOFF PASS, 31 checks
     - +40.9
     - +10.2
     - 0.47%, 0.45%
     - 23.9 mW
     - 5.4 min
   * - ``sampler_compact_eco``
     - SIGNOFF PASS, 32 checks
     - +65.3
     - +9.7
     - 1.58%, 1.52%
     - 105.3 mW
     - 12.4 min

Every level was at GDS 4.5 minutes into the run. Sign-off then took
lane 4.1, filter 3.1, sampler 12.2, revised lane 4.9, revised sampler 13.3,
compact lane 5.5, compact sampler 11.8, compact ECO lane 5.4 and compact ECO
sampler 12.4 minutes, and the four own-check targets about 3 minutes
together. ``frozen`` of ``lane_compact_eco`` found no change in the ports,
pins, pin order, outline, clock tree, cells and fill, or on V4, M5, V5 and M6,
with 18 nets rerouted, and that of ``sampler_compact_eco`` no change on any
layer of the compact top. The own checks passed on all four hierarchies,
with the spare checks, and flat timing of both compact ones with the
router's joint-input timing off and on::

    Flat timing of build/lane_compact/final.odb build/filter/final.odb build/sampler_compact/final.odb with propagated clocks and joint inputs 0 in 27 s
    Flat timing of build/lane_compact/final.odb build/filter/final.odb build/sampler_compact/final.odb with propagated clocks and joint inputs 1 in 24 s
    Flat timing of build/lane_compact_eco/final.odb build/filter/final.odb build/sampler_compact_eco/final.odb with propagated clocks and joint inputs 0 in 23 s
    Flat timing of build/lane_compact_eco/final.odb build/filter/final.odb build/sampler_compact_eco/final.odb with propagated clocks and joint inputs 1 in 23 s
    spare-check-compact: PASS
    spare-check-fault: PASS (the damaged spare pool failed the check)
    spare-check-compact-eco: PASS

``make handoff`` then ran in the same clone in 8.8 minutes, exit status 0,
and collected the four designs into ``build/handoff/closed/``, ``revised/``,
``compact/`` and ``compact_eco/``. Every view read in fresh sessions of the
open tools, and the closed lane's budget SDC passed against all four
lanes::

    Sessions passed: 33 of 33                (each of the four sets)
    Budget SDC of lane from build/handoff/closed, timed against build/lane_compact_eco: PASS
    PASS lane budget slow: setup: worst 30.3 ps, ports 54.3 ps      (closed budget, compact ECO lane)
    PASS lane budget fast: hold: worst 10.2 ps, ports 27.5 ps
    Budget SDC of lane from build/handoff/compact_eco, timed against build/lane_compact_eco: PASS
    handoff: PASS

At the typical corner the read sessions report the tops' port hold with the
SDCs' fast-corner arrivals: -18.7 ps for the closed and revised tops and
-15.3 ps for the compact and compact ECO tops, as the integration notes
state.

Two earlier release runs were stopped: one of commit e4f3b19 after ten
minutes, to take in the flat-timing check's fix for a final database without
parasitics, and one of commit 39cfbdd after the closed sampler's sign-off
failed ``record`` (setup +25.6 ps against the recorded +65.8 ps). The view rules of that commit read each session's parasitics
back from another path than they wrote them to, which changed the
partitions' timing views and so the top's layout. Commit d4f0918 restored the
views of release 1.1's kind, and the compact top was built and recorded
again on them (``runs/spares.rst``, spares-top-2) before this run.

Release 1.1 run
---------------

The release 1.1 run took commit 8cfb421 from a fresh clone with an empty
``build/`` and ran::

    make -j3 signoff SIGNOFF_FLAGS=--release NUM_CORES=4

It built every level of the closed design to GDS, the revised lane by the
ECO on the closed lane, the revised top's merged GDS and both levels of the
compact design, ran ``signoff run --release`` on all seven configurations,
partitions first, and then ``make verify``, ``make verify-eco`` and
``make verify-compact``. It ended with exit status 0 after 70.7 minutes. All
final DEFs were the same files as those of the working build folder, and
those of the closed and revised designs the same as release 1.0's. The last
lines of each report::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS filter: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sampler: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lane_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS sampler_eco: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS lane_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS sampler_compact: 31 passed; not applicable: frozen, antenna, rebuilt

``record`` passed at all seven. The five configurations of release 1.0 gave
the figures of its release run below. The compact ones:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - Drop (VDD, VSS)
     - Power
     - Run time
   * - ``lane_compact``
     - SIGNOFF PASS, 30 checks
     - +53.0
     - +9.3
     - 0.47%, 0.45%
     - 23.9 mW
     - 6.0 min
   * - ``sampler_compact``
     - SIGNOFF PASS, 31 checks
     - +36.8
     - +2.7
     - 1.57%, 1.52%
     - 104.8 mW
     - 12.8 min

Every level was at GDS 5.0 minutes into the run. Sign-off then took
lane 5.2, filter 3.6, sampler 13.8, revised lane 6.3, revised sampler 16.3,
compact lane 6.0 and compact sampler 12.8 minutes, and the three own-check
targets 1.7 minutes together. The own checks passed on all three
hierarchies, flat timing of the compact one with the router's joint-input
timing off and on::

    Flat timing of build/lane_compact/final.odb build/filter/final.odb build/sampler_compact/final.odb with propagated clocks and joint inputs 0 in 23 s
    flat-timing: PASS
    Flat timing of build/lane_compact/final.odb build/filter/final.odb build/sampler_compact/final.odb with propagated clocks and joint inputs 1 in 29 s
    flat-timing: PASS

``make handoff`` then ran in the same clone in 8.1 minutes and collected the
three designs into ``build/handoff/closed/``, ``revised/`` and ``compact/``.
Every view read in fresh sessions of the open tools, and the closed lane's
budget SDC passed against all three lanes::

    Sessions passed: 33 of 33                (closed, revised and compact each)
    Budget SDC of lane from build/handoff/closed, timed against build/lane: PASS
    Budget SDC of lane from build/handoff/closed, timed against build/lane_eco: PASS
    Budget SDC of lane from build/handoff/closed, timed against build/lane_compact: PASS
    PASS lane budget slow: setup: worst 48.4 ps, ports 69.2 ps      (closed budget, compact lane)
    PASS lane budget fast: hold: worst 8.7 ps, ports 27.8 ps
    Budget SDC of lane from build/handoff/revised, timed against build/lane_eco: PASS
    Budget SDC of lane from build/handoff/compact, timed against build/lane_compact: PASS
    handoff: PASS

At the typical corner the read sessions report the tops' port hold with the
SDCs' fast-corner arrivals: -18.7 ps for the closed and revised tops and
-31.4 ps for the compact top, as the integration notes state.

The release 1.1 run passed with a race in the rules still open, since its
build happened to write the partitions' views before the tops read them. The
tops' floorplans listed only the outlines and slow views although they also
load the fast views, and every corner's view session wrote the outline again.
Commit a5b8198, with the argument fix of commit 8ad9ace, closes the race by
writing the outline in the slow session only, writing each view under a
temporary name and listing the fast and typical views in every rule that reads
them, from the tops' floorplans to the boundary reports, the hand-off and the
sign-off targets. Commit 88659eb gives the last file with two writers, each
final database's SPEF, which the four report sessions had each extracted and
rewritten in place, a session of its own that alone writes it.

Release 1.0 run
---------------

The release run took commit bce0792 from a fresh clone with an empty
``build/`` and ran::

    make -j3 signoff SIGNOFF_FLAGS=--release NUM_CORES=4

It built every level of the closed design to GDS, the revised lane by the
ECO on the closed lane and the revised top's merged GDS, ran ``signoff run
--release`` on all five configurations, partitions first, and then
``make verify`` and ``make verify-eco``. It ended with exit status 0 after
45.8 minutes. The last lines of each report::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS filter: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sampler: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lane_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS sampler_eco: 32 passed; not applicable: antenna, rebuilt

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - Drop (VDD)
     - Power
     - Run time
   * - ``lane``
     - SIGNOFF PASS, 29 checks
     - +26.9
     - +9.3
     - 0.48%
     - 23.5 mW
     - 5.3 min
   * - ``filter``
     - SIGNOFF PASS, 28 checks
     - +16.5
     - +6.4
     - 0.32%
     - 7.5 mW
     - 3.1 min
   * - ``sampler``
     - SIGNOFF PASS, 30 checks
     - +65.8
     - +6.6
     - 2.32%
     - 103.1 mW
     - 13.2 min
   * - ``lane_eco``
     - SIGNOFF PASS, 31 checks
     - +26.9
     - +9.2
     - 0.48%
     - 23.4 mW
     - 5.2 min
   * - ``sampler_eco``
     - SIGNOFF PASS, 32 checks
     - +65.8
     - +6.6
     - 2.32%
     - 103.1 mW
     - 14.0 min

Setup is at SS and hold at FF, each the worst of both modes. Power is taken
on the workload run of each bench at SS, with each SRAM at the
specification's 3 mW, and the drop is fed from bumps on the M9 straps at the
top and over the partitions' M6 pins. Figures that include the SRAMs are
estimates, because their Liberty view is typical only. Antenna rules do not
exist in the kit, so that check does not apply.

Lines of the revised configurations' own checks::

    lane_eco     PASS  frozen       6 of 6 items passed
    lane_eco     PASS  faults       1 of 1 items passed
    lane_eco     PASS  goals        3 of 3 items passed
    sampler_eco  PASS  frozen       28 of 28 items passed
    sampler_eco  PASS  levels       2 of 2 items passed
    sampler_eco  PASS  faults       1 of 1 items passed
    sampler_eco  PASS  goals        4 of 4 items passed
    sampler_eco  PASS  record       20 of 20 items passed

The own checks passed on both hierarchies::

    reset-sim: PASS
    ir-total: PASS
    result-register: PASS
    scan-sim-lane: PASS
    scan-sim-filter: PASS
    scan-sim-sampler: PASS
    targets-check: PASS
    Flat timing of build/lane/final.odb build/filter/final.odb build/sampler/final.odb with propagated clocks in 31 s
    flat-timing: PASS
    Flat timing of build/lane_eco/final.odb build/filter/final.odb build/sampler/final.odb with propagated clocks in 28 s
    flat-timing: PASS

``make handoff`` then ran in the same clone in 4.7 minutes and collected both
designs into ``build/handoff/closed/`` and ``build/handoff/revised/``. Every
view read in fresh sessions of the open tools, and the lane's budget SDC
passed against both lanes::

    Sessions passed: 33 of 33                (closed)
    Sessions passed: 33 of 33                (revised)
    Budget SDC of lane from build/handoff/closed, timed against build/lane: PASS
    Budget SDC of lane from build/handoff/closed, timed against build/lane_eco: PASS
    Budget SDC of lane from build/handoff/revised, timed against build/lane_eco: PASS
    PASS lane budget slow: setup: worst 21.2 ps, ports 47.2 ps
    PASS lane budget fast: hold: worst 8.7 ps, ports 30.8 ps
    handoff: PASS

Wall time of each stage
~~~~~~~~~~~~~~~~~~~~~~~

The times below were read from the modification times of each stage's
output in the release run's build folder, counted from the start of the
run. Lane and filter were built side by side, four threads each.

.. list-table::
   :header-rows: 1

   * - Stage
     - Lane
     - Filter
     - Sampler
   * - synthesis
     - 0.1 min
     - under 0.1 min
     - done at 1.4 min, after the partitions' placed views
   * - floorplan
     - 0.2 min
     - 0.2 min
     - 1.0 min
   * - placement
     - 0.9 min
     - 0.7 min
     - 0.4 min
   * - clock tree
     - 0.5 min
     - 0.3 min
     - 0.2 min
   * - global route
     - 0.1 min
     - 0.2 min
     - 0.1 min
   * - detailed route and fill
     - 0.1 min
     - 0.1 min
     - 0.2 min
   * - final database, GDS and timing reports
     - 0.4 min
     - 0.3 min
     - 0.5 min
   * - done at
     - 2.3 min
     - 2.0 min
     - 3.8 min

The revised lane's patched copy, synthesis of the patched RTL, ECO and final
database were done 2.7 minutes into the run, and the revised top's GDS merge
at 3.9 minutes. Sign-off then took 41 minutes in all: lane 5.3, filter 3.1,
sampler 13.2, revised lane 5.2 and revised sampler 14.0 minutes, most of the
top's in DRC. ``make verify`` took about 35 s and ``make verify-eco`` about
30 s.

The record check
~~~~~~~~~~~~~~~~

``record`` compares a run's main figures with ``runs/signoff.csv``, within 2%.
In the release run it passed at all five configurations. In the earlier
whole run of the top (commit e902473) it was not applicable, because that
run was given ``--record``, which writes the figures into the file and
compares none, and the sampler had no rows before it. The same held for the
first recorded runs of ``lane_eco`` and ``sampler_eco``, whose rows were
written before the release run. ``make signoff SIGNOFF_FLAGS=--record``
renews the rows after a change that moves the figures.

clean-1
-------

The first ``make signoff`` from a fresh clone, of commit 83f0632, built the
closed design only and ran the sign-off of its three levels and
``make verify``, in 30.7 minutes. All three gave SIGNOFF PASS, ``record``
passed at each of them against the rows of the runs of 049ad75, and every own
check passed. That run's flat timing covered ``func`` alone; the figures of
the extended check are in ``own_checks.rst``.

Earlier whole runs
------------------

The first whole run of the filter failed only in ``structure``, on its
constant alpha outputs and the unread FP16 sign bits of the lane results.
Both are listed with their reasons in ``signoff/filter.toml``. The earlier
top run sampler-11 failed DRC with 19,656 V6 spacing markers in the M2 to M7
via stacks, which the top's grid now builds at a 78 nm cut pitch
(``runs/sampler_route.rst``). The first whole run of ``lane_eco`` failed
``frozen`` on an exception for fill cells that matched no change, since the
fill comes back under the same names and places, and the first run of
``sampler_eco`` stopped because its ``[frozen]`` start was the final layout
itself; the revised top's DEF is now written again from its database.
