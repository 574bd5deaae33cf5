Benches, coverage and mutants
=============================

These figures come from the release run of commit bce0792, in which every
configuration ran its benches, coverage and mutants as part of a whole
``signoff run --release``; CI runs the same groups with ``--only``. The
benches run in Verilator under the sign-off command, and in the team's
simulator by hand. The revised designs' benches are the patched copies that
``make eco-source`` writes.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Bench runs
     - Lines
     - Branches
     - Mutants caught
     - Control mutants caught
   * - ``lane``
     - 11 runs, all pass
     - 100% (125 of 125)
     - 100% (35 of 35)
     - 30 of 30
     - 20 of 20 (2 set aside)
   * - ``filter``
     - 6 runs, all pass
     - 100% (95 of 95)
     - 100% (17 of 17)
     - 30 of 30
     - 6 of 6
   * - ``sampler``
     - 12 runs, all pass
     - 99.6% (482 of 484)
     - 99.4% (177 of 178)
     - 30 of 30
     - 20 of 20
   * - ``lane_eco``
     - 12 runs, all pass
     - 100% (129 of 129)
     - 100% (39 of 39)
     - 30 of 30
     - 20 of 20 (2 set aside)
   * - ``sampler_eco``
     - 12 runs, all pass
     - 99.6% (486 of 488)
     - 99.5% (181 of 182)
     - 30 of 30
     - 20 of 20

The lane's earlier survivor, the channel select of a coefficient read, is
caught by the ``select`` run, which fills each SRAM model with words of its
own and reads every address through each select; a coefficient write stores
one word in all three SRAMs, so no other test at the ports can see it. The
sampler's earlier survivors are caught by the ``exact`` and ``model`` runs,
which compare exact pixel vectors.

At the lane, sign-off sets aside two control mutants by its own rule and
without a proof: stage clock-gate enables held at 1 in channel 0's
evaluator and rounding. They let a stage load during a bubble, which the
next valid texel overwrites, so nothing at the ports shows them.

The uncovered lines 200 and 201 of ``sampler_config.sv`` abandon a request
that falls in the one cycle in which the core decodes it. The request would
have to rise and fall within about two core cycles of each other at the core,
which a port-level handshake at 200 MHz does not produce.

With the clamp reverted in the patched copy, every run of the revised lane
that converts texels fails (4 of its 15 bench items pass, ``select`` among
them), and the revised sampler's bench passes none of its 12 items; sign-off's
``faults`` check of ``lane_eco`` and ``sampler_eco`` plants that reversal and
passed in the release run.

The 1.2 GHz grade and its curve accuracy revision
-------------------------------------------------

The grade's figures come from the release run of commit 9b2552e, and the
revision's from its whole sign-off runs with ``--record`` (run accuracy-4 in
``runs/accuracy_1200.rst``).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Bench runs
     - Lines
     - Branches
     - Mutants caught
     - Control mutants caught
   * - ``lane_1200``
     - 12 runs, all pass
     - 100% (137 of 137)
     - 100% (47 of 47)
     - 30 of 30
     - 20 of 20 (4 set aside)
   * - ``filter_1200``
     - 6 runs, all pass
     - 100% (96 of 96)
     - 100% (19 of 19)
     - 30 of 30
     - 12 of 12 (3 set aside; the draw gave only 12)
   * - ``sampler_1200``
     - 12 runs, all pass
     - 99.6% (500 of 502)
     - 99.5% (193 of 194)
     - 29 of 30 (1 set aside)
     - 18 of 20
   * - ``lane_1200_eco``
     - 12 runs, all pass
     - 100% (143 of 143)
     - 100% (47 of 47)
     - 30 of 30
     - 20 of 20 (4 set aside)
   * - ``sampler_1200_eco``
     - 12 runs, all pass
     - 99.6% (506 of 508)
     - 99.5% (193 of 194)
     - 30 of 30
     - 18 of 20
   * - ``sampler_1200_sync``
     - 12 runs, all pass
     - 99.6% (509 of 511)
     - 99.5% (193 of 194)
     - 30 of 30
     - 18 of 20

Two control mutants survive at both tops, and are listed here as misses.
Mutant 90 holds ``output_want`` of the rebuilt skid buffer at 1. It is the
enable of the output register's clock gate, and the register's select still
loads it only when it is free, so the mutant only lets the register take a
pixel while ``pix_valid`` is low, which no bench reads. Mutant 104 inverts
``config_valid`` where a lane loads ``command_select``. The top drives the
select from a register that holds it around a command, so the lane loads the
same select either way. The benches are locked, so no test was added, and
neither mutant was proved equivalent. The grade's top run also left mutant
30 (``slot_next`` of lane 0's channel 1 held at 1 in the leading-slot
reduction) alive. Why the sampler bench misses it was not traced; the
lane's own bench, which runs at every lane level, catches mutants of that
logic. The
revision's top drew other mutants there and caught all 30.

With the map reverted to four segments an octave in the revision's copy, 11
of the lane bench's 12 runs fail (``select`` converts no texel) and all 12 of
the sampler bench's; with the old ``ID`` all 12 sampler runs fail on their
first register read. Sign-off's ``faults`` check plants both.

The top with the lengthened synchronizer runs the revision's sampler bench
unchanged on its copy of the RTL, with the request synchronizer at three
stages. Its figures come from the whole run that recorded the level (sync-4).
It leaves the same two control survivors, numbered 90 and 103 in its draw,
and the same uncovered branch of ``sampler_config.sv`` (lines 213 and 214 in
its copy), the abandoned request in the decode cycle that a port-level
handshake does not produce. With
the stage count set back to two in the built copy, the routed netlist no
longer matches the RTL, which sign-off's ``faults`` check plants for
``rtl``.

