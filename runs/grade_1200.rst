1.2 GHz grade runs
==================

This record covers the runs that took the 1.2 GHz grade from its first
synthesis at 833 ps to signed-off layouts: grade-1 (the fixed sources alone),
grade-2 (the grade's patches in the compact outline), grade-3 (the derived
outline), grade-4 and -5 (the top's hold at its link inputs), grade-6 (the
result register kept at full width) and grade-7 (the top's SLVT share). The plan is
the specification's 1.2 GHz grade section, and its review findings are G1 to
G5 in the design review. You rebuild the grade with ``make grade``, and its
own checks with ``make verify-1200``.

First synthesis and placement at 833 ps
---------------------------------------

grade-1 (commit a799ac4 before) synthesized the compact design's sources
after the full-range fix, with no change, at 833 ps, and placed and routed the
lane and the filter in the compact outlines. Placement repair met the ideal
clocks at every level, so the placed figures below show what repair left,
and the routed ones what the trees cost.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed, ideal clocks
     - Routed, SS setup
     - Worst routed path
   * - lane
     - +17.0 ps (``u_evaluator.t`` into ``t_dx_low``); index +115.9 ps
     - +44.4 ps; index +143.7 ps
     - inside the evaluator
   * - filter
     - +55.2 ps (``weight_valid`` into ``stage_valid[1]``)
     - -4.8 ps
     - ``weight_valid`` into a copy of the first stage's clock gate, then
       +9.0 ps into another copy, and +9.6 ps from ``compare_two`` into a
       blend product

The lane met 833 ps with no stage added. Its index cycle had 144 ps, far more
than the 47 ps that the plan feared (G4), but on one placement. The filter
missed only at its first-stage gate, whose enable comes from the
``weight_valid`` pin, and its weight-into-product path kept 9.6 ps, where
the plan expected -92 ps. No level needed a stage, so the grade adds none.

Structure changes
-----------------

grade-2 (commit cca767f) applied the five patches of ``grade/`` and built all
three levels in the compact outlines.

.. list-table::
   :header-rows: 1

   * - Path
     - grade-1
     - grade-2
   * - filter first-stage gate from ``weight_valid``
     - -4.8 ps
     - no such path; filter worst +11.1 ps (into a blend product)
   * - lane index cycle into ``addr_in``
     - +143.7 ps
     - +208.6 ps
   * - lane worst
     - +44.4 ps
     - +43.5 ps
   * - top, routed, views
     - not routed
     - +12.6 ps setup, +9.1 ps hold
   * - lanes' read data into the register block, flat
     - not routed (about -67 ps from +41.2 ps at 941 ps)
     - +14.3 ps into the read stage register

The top closed at the first attempt, but the lane held its netlist at 57.0%
of the compact lane's free area and the filter at 61.5% of its core, against
targets of 54% and 60%. The placed lane read 57.6%.

Outline
-------

The compact outline cannot hold the grade at its targets (specification,
1.2 GHz grade, outline), so grade-3 (commit bed0e7a) widened the lane to
114.48 x 63.18 um and the filter to 58.158 x 58.32 um, and derived a 313.2 x
156.6 um top. The floorplan checks read the lane at 54.0% and the filter at
60.0% at synthesis. The lane and filter closed at once (+44.5 ps and
+10.6 ps). The top met setup (+34.1 ps) but missed hold by 7.1 ps at FF and
10.3 ps at SS, from ``pix_ready`` into the skid buffer's output register::

    0.0  209.1   clock network delay (propagated)
    0.0  209.1 ^ input external delay
         259.9 v u_output.output_data[4]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)
         253.1   clock network delay (propagated)
                  -7.1   slack (VIOLATED)

The rebuilt skid buffer takes ``pix_ready`` at register inputs late in the
top's tree, 44 ps after the mean arrival that the port budget counts from,
while the same net reaches the count register 90 ps early in the tree, where
setup binds (+34.1 ps). Repair padded the shared net and took the padding
back for setup ("8 endpoints that miss hold take setup slack ... setup repair
did not win the slack back").

Hold at the link inputs
-----------------------

grade-4 pads each register that misses hold behind ``pix_ready`` with a
buffer of its own after the tree (``flow/sampler_1200/clock_tree_repair.tcl``):
54 buffers, and ``pix_ready`` then had +19.6 ps of setup at SS and +5.4 ps
of hold at FF, but the texel input ``tex_data[1]`` into ``u_input.quad_data[1]``
missed hold by 1.5 ps at FF after the clock trim. grade-5 (commit 3a3c044)
pads the texel inputs too, to twice the flow's hold margin, since the trim
moves the top's registers by a few picoseconds against the ports: 293
buffers.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS
     - Hold SS
     - Hold FF
     - ``pix_ready`` setup / hold
     - Overflow
   * - grade-3
     - +34.1 ps
     - -10.3 ps
     - -7.1 ps
     - +34.1 / -7.1 ps
     - 1
   * - grade-4
     - +19.6 ps
     - +11.4 ps
     - -1.5 ps
     - +19.6 / +5.4 ps
     - 1
   * - grade-5
     - +17.8 ps
     - +26.2 ps
     - +7.5 ps
     - +17.8 / +17.1 ps
     - 0

Result register
---------------

The first run of the own checks on grade-5 failed the result register check
on bit 19 of each channel (``u_matrix.result[19] has 0 flip-flops``). With
the leading-slot search moved ahead of the register, the top fraction bit of
the result register had no load left, and synthesis removed it. The top slot
of the one-hot ``leading`` is now decoded in the index cycle from that bit
and the registered range flags (one AND-OR a channel), and the other fifteen
slots stay registered (commit 45e79d0). The check passes on the synthesized
and the final lane, and the lane and the top were built and signed off again
(grade-6). The lane's synthesis gave 18,364 cells and 2,802.2 um² with scan
flip-flops, 54.0% of the derived outline's free area.

.. list-table::
   :header-rows: 1

   * - Path or figure
     - grade-5
     - grade-6
   * - lane setup at SS, flow report
     - +44.5 ps
     - +37.4 ps
   * - index cycle into ``addr_in`` at SS
     - +199.5 ps
     - +169.6 ps
   * - into the ``dx`` registers at SS
     - +217.1 ps
     - +204.3 ps
   * - top setup at SS, flow report
     - +17.8 ps
     - +30.5 ps
   * - top hold at FF
     - +7.5 ps
     - +4.0 ps
   * - ``pix_ready`` setup at SS, hold at FF
     - +17.8 ps, +17.1 ps
     - +59.7 ps, +8.3 ps
   * - hold buffers at the link inputs
     - 293
     - 93

The lane's new timing views moved the top's tree, and the padding hook then
found 93 registers short of its margin instead of 293.

SLVT share of the top
---------------------

The own checks on grade-6 then failed the size targets on the top: ``SLVT is
29.6% of the cells of sampler, over 28%``. The partitions stayed near 18%
(lane) and 17% (filter). The top's SLVT cells were almost all buffers that
setup repair put on the long strip and channel wires (1,695 ``BUFx2`` and
1,567 ``BUFx3`` of 4,058 SLVT cells, against 2,038 SLVT cells on the compact
top at 941 ps). The flow's own power recovery (``RECOVER_POWER``) stops in a
session with two corners (``STA-0103 there are several scenes``), so grade-7
(commit 51ebb27) recovers thresholds in a hook after global routing
(``flow/sampler_1200/recover_threshold.tcl``), with the flow's 30 ps setup
margin kept. It was asked for cells of the same footprint, but the recovery
also removed buffers and rebuilt cones of logic, and the detailed router then
routed the changed nets without guides, with no violation::

    Thresholds: SLVT 29.4% of the top's cells before recovery
    [INFO RSZ-0059] Removed 2330 buffers.
    [INFO RSZ-0040] Inserted 74 buffers.
    [INFO RSZ-0051] Resized 6437 instances: 2377 up, 0 up match, 2139 down, 1921 VT
    [INFO RSZ-9903] Rebuilt 43 cones of logic
    Thresholds: SLVT 3.0% of the top's cells after recovery
    Thresholds: worst setup slack 30.6 ps, worst hold slack 10.2 ps

The top's own standard cells fell from 13,694 to 11,358. Sign-off's
``equiv`` check proves the final netlist, rebuilt cones included, equal to
the synthesized one, and its ``rtl`` check matches it to the RTL.

The routed top then gave +33.6 ps of setup at SS and +8.9 ps of hold at FF,
with no overflow and no router violation, and ``pix_ready`` +50.4 ps of
setup at SS and +9.6 ps of hold at FF.

Pictures of the grade's top and lane are ``runs/sampler_1200/placed.png``,
``runs/sampler_1200/routed.png``, ``runs/lane_1200/placed.png`` and
``runs/lane_1200/routed.png``.
