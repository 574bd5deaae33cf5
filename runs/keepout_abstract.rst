Hand-off abstracts and the thermal monitor's keep-out
=====================================================

This record covers the hand-off abstracts of every level against the keep-out
of the requirements (20 x 20 um, no cells and no routing on M1 to M6, the
chip's sensor wiring crossing on M7): the check of the abstracts as released
up to release 1.5 (abstract-1), and the abstracts written with the keep-out
open and M7 shown as used (abstract-2). No layout changed. You rebuild them
with ``make handoff``; ``make handoff-fault`` repeats the failure of abstract-1
on the closed top, and ``make handoff-keepout-cases`` runs the check on its
small cases.

Abstracts as released (abstract-1)
----------------------------------

Every level's abstract was written with ``write_abstract_lef
-bloat_occupied_layers``, which writes one obstruction over the whole outline
on every layer that the level uses. The top's abstract therefore blocked the
implant layers, M1 to M9, over the keep-out too, and the lanes' abstracts
blocked their corners on M1 to M6. Nothing read an abstract against the
keep-out: the targets check reads the layout's own shapes, and the hand-off
check compared pin names only.

``flow/scripts/handoff_keepout.py`` was written first and run on the seven
tops' outline views of the working build, which the hand-off copied until
then (layouts equal to a clean clone's of commit 7ae4b1f, see abstract-2).
It failed on all seven, each with 19 findings; the lengthened synchronizer's
top gave::

    sampler of grade_1200_sync: 313.200 x 156.600 um, keep-out 94.382 68.300 114.382 88.300
    FAIL: obstruction on LVTN at 0.000 0.000 313.200 156.600 overlaps the keep-out
    ... the same for LVTP, RVTN, RVTP, SLVTN, SLVTP and M1 to M6
    FAIL: one M7 obstruction, 0.000 0.000 313.200 156.600, covers the whole keep-out
    M7 tracks free across the whole height: 0 of 312: x = none
    M7 tracks free over the keep-out: 0 of 312: x = none
    FAIL: stated sensor track x = 107.920 um is not free across the block on M7
    ...
    Keep-out of sampler in build/sampler_1200_sync/views/sampler.lef: FAIL (19)

Cause: the bloat option of the abstract step. The outline view stays as it
is for the tops' own flows, which read each partition through it so that a
top routes over a partition only on M7; the top's own obstruction covers
the keep-out there as well.

Open abstracts (abstract-2)
---------------------------

The abstract step now writes a second view, ``LEVEL_handoff.lef``, in the
same session (``flow/scripts/open_abstract.tcl``), and the hand-off takes it
as ``LEVEL.lef``. It finds the regions that the floorplan blocks on every
layer from M1 to M6 (a top's keep-out, a lane's blocked corner), cuts them
out of the outline view's obstructions on every layer up to V6 and cuts the
region's full-height column out of M7, and writes the level's own shapes
there: wires, supply wires, vias and pins from the database, and a lane's
obstructions from the lane's own hand-off abstract, placed as the instance
is. It stops where a cell, or a shape up to V6, lies in a region. The filter
has no region, so its abstract is its outline view.

The views sessions of every level ran again in the working build, with the
timing views and the outline views unchanged byte for byte, and every final
DEF equal to that of the clean clone of 7ae4b1f. The tops' flows ran again
too, since their floorplan stage hashes every script of ``flow/sampler/``,
and gave the same DEFs. ``make handoff`` then passed, with the keep-out
check passing on all seven sets:

.. list-table::
   :header-rows: 1

   * - Set
     - Keep-out (um)
     - M7 shapes in the column
     - M7 tracks free over the keep-out
     - M7 tracks free from edge to edge
     - Longest free run, stated for the sensor wiring
   * - closed, revised
     - (104.858, 76.13) to (124.858, 96.13)
     - 636
     - 271 of 312
     - 187 of 312
     - x = 104.912 to 106.000, 18 tracks
   * - compact, compact ECO
     - (91.142, 65.87) to (111.142, 85.87)
     - 469
     - 285 of 312
     - 224 of 312
     - x = 104.336 to 107.024, 43 tracks
   * - grade, revision, lengthened synchronizer
     - (94.382, 68.3) to (114.382, 88.3)
     - 681
     - 269 of 312
     - 190 of 312
     - x = 107.920 to 109.264, 22 tracks

Over the keep-out itself M7 carries only the top's two VDD and VSS strap
pairs; the signal wires on M7 that cut the free runs lie north and south of
it in the column, among them the texel wires that cross the lane cluster to
lanes 2 and 3. Each set's lane abstract opens the lane's blocked corner (the
closed lane's 10 x 10 um, the compact and grade lanes' 35.2 x 10 um and
36.7 x 10 um) on every layer up to M6, and the tops' abstract step read the
lanes that reach into the keep-out through those (all four in the closed top,
the two west lanes in the compact and grade tops), with no obstruction in
the keep-out.

.. image:: sampler_1200_sync/abstract.png
   :width: 240

``make abstract-pictures`` draws the abstracts of the closed, compact and
lengthened synchronizer tops (``runs/sampler/abstract.png``,
``runs/sampler_compact/abstract.png``, ``runs/sampler_1200_sync/abstract.png``)
over the keep-out's column: M1's obstructions in grey with the keep-out
(red) open, M7's in blue with the two strap pairs running the full height
and the signal wires near the north and south edges, and the stated sensor
tracks in green.

The release 1.6 run (``runs/signoff.rst``) built the same layouts from a
fresh clone of commit 32ffc07, and its ``make handoff`` wrote the same seven
top abstracts, byte for byte, and passed the keep-out check on all seven.

The sensor tracks are those that this layout leaves free; no constraint
reserves them. A layout run that routes a top signal across them makes
``make handoff`` fail until the integration notes name other tracks.
