Revised lane sources
====================

The revised lane is the closed lane with the clamp of R', G' and B' ahead of
the segment index, as the Calicuta-TS interface document gives it in its
segment index section. The frozen sources stay as they are, and the change
lives in the patches of this folder. Each patch holds one concern and begins
with a sentence or two that say what it changes. The 10-bit full-range luma
fix of the compact ECO design lives in ``eco/range/``, whose patches apply
to a copy of this folder's copy, and its own README describes them. The
curve accuracy revision of the 1.2 GHz grade lives in ``eco/accuracy/``, and
the third stage of its request synchronizer in ``eco/sync/``, whose one patch
``make sync-source`` applies to a copy of the revision's copy
(``build/sync/src``). The specification describes both.

.. list-table::
   :header-rows: 1

   * - Patch
     - Files
     - Change
   * - ``01_lane_clamp.patch``
     - ``rtl/lane_matrix.sv``
     - The index input ``fraction`` is 0 when the result register is
       negative, all ones when any integer bit is set, and the fraction bits
       otherwise. The sign is tested first. ``out_of_range`` still reads the
       unclamped register, and no register is added.
   * - ``02_model_clamp.patch``
     - ``model/sampler_model.py``, ``model/test_model.py``
     - The reference model clamps the result before the segment index
       instead of wrapping it. The model checks cover the clamp and the table
       values that nominal white and a negative result give.
   * - ``03_vectors_clamp.patch``
     - ``model/make_vectors.py``, ``model/test_model.py``
     - The vector generator also writes the clamp files below, and the model
       checks compare every line of them with the exact model.
   * - ``04_lane_bench_clamp.patch``
     - ``tb/lane_tb.sv``
     - The lane bench reads the vectors of the copy and gains the run
       ``+test=clamp``.
   * - ``05_sampler_bench_clamp.patch``
     - ``tb/sampler_tb.sv``
     - The sampler bench reads the vectors of the copy, its own lane model
       clamps, and its ``formats`` and ``model`` runs carry the clamp quads.

Building the copy
-----------------

Run ``make eco-source`` from the project root. It copies ``rtl/*.sv``,
``tb/*.sv``, ``tb/models/*.sv``, ``model/*.py`` and ``tests/cases/*`` into
``build/eco/src/`` with their folder names, applies ``eco/*.patch`` there in
name order with ``patch -p1``, and writes every vector file again with the
patched model into ``build/eco/src/tests/cases/``. The target runs again
whenever a patch or a copied file changes. To check the model and its files
in the copy, run ``python3 build/eco/src/model/test_model.py``.

A patch must apply to the sources as they are committed. After you change a
file that a patch touches, run ``make eco-source`` and look for a rejected
hunk in its output, which stops the target.

``designs/lane_eco.json`` and ``designs/sampler_eco.json`` name the RTL,
benches and data of the copy, so the benches run from the project root and
read ``build/eco/src/tests/cases/``. The patched benches name that folder
themselves. The wrap files keep their names, but in the copy they hold the
results of the clamp, since the model that writes them clamps.

Clamp vectors
-------------

Every clamp vector is exact: the lane results and pixels are those of the
fixed-point evaluation at the package's ``EVALUATOR_WIDTH``, and the benches
compare them bit for bit. The vectors use seven register sets.

.. list-table::
   :header-rows: 1

   * - Set
     - Registers
     - Texels
   * - 0
     - BT.2020 reset matrix, zero offsets
     - nominal white of each code width and range (``r = 2^20 + 16`` in
       narrow range, ``2^20`` for 12-bit full range, ``2^20 - 768`` and no
       flag for 10-bit full range), black (``r = 0``), and a texel with R'
       below 0 and G' inside 0 to 1
   * - 1 to 4
     - Y coefficient 2^-14 and no chroma in every row, so that
       ``r = 16 * O + k`` with ``k = (nY + 512) >> 10``; the rows take the
       offsets -1, 0, 65535 and 65536 in turn
     - Y codes that give ``k`` = 0, 1, 5 and 15, which put each channel on
       -2^-20, 0, 1 - 2^-20, 1.0, 1 + 2^-20 and their neighbours
   * - 5 and 6
     - the rows of the largest and the smallest result that the registers
       allow, alternating over R', G' and B'
     - the largest Y code with the smallest chroma codes, narrow range, which
       gives ``r = +27,166,122`` and ``-27,166,135`` with 12-bit codes and
       ``+27,158,954`` and ``-27,158,967`` with 10-bit codes

Sets 0 to 4 hold both code widths in narrow and full range with both
curves, and sets 5 and 6 both code widths in narrow range with both curves.
The sampler quads put each texel of a set and format once in
every position of the quad. Four more quads of each narrow format mix a
texel with R' below 0, nominal white and greys of 0.25 and 0.5, with
``frac_u`` 64 and ``frac_v`` 192.

.. list-table::
   :header-rows: 1

   * - File
     - Fields of a line
   * - ``clamp_matrices.hex``
     - register value (8 digits, sign-extended), 12 lines per set in the
       order ``MATRIX_00`` to ``OFFSET_2``
   * - ``clamp_table.hex``
     - coefficient word (16 digits), line k at SRAM address k
   * - ``lane_clamp.hex``
     - set (1 digit), ``texel_data`` (12 digits), format code (1 digit),
       ``result_data`` with the fitted table (12 digits), flags (1 digit),
       ``result_data`` with ``clamp_table.hex`` (12 digits)
   * - ``sampler_clamp.hex``
     - set (1 digit), ``tex_data`` (55 digits), ``pix_data`` (18 digits),
       flags (3 digits)

In ``clamp_table.hex`` every word has its own ``c0`` and a nonzero ``c1``
and ``c2``. With the fitted table the lowest segments of both curves round to
+0, so an index taken from a wrong X near 0 shows only with this table.

Bench runs
----------

The lane bench has twelve runs in ``designs/lane_eco.json``, the eleven of
the closed lane and ``+test=clamp``. The sampler bench keeps its twelve runs.
Every run reads the files of the copy, whose random, format, wrap and exact
vectors already hold results outside 0 to 1, so every run that converts
texels fails when the clamp is missing. ``tests/cases/eco_revert_clamp.patch``
reverts the clamp in ``build/eco/src/rtl/lane_matrix.sv`` to show this.

``+test=clamp`` writes each register set and converts its texels with the
fitted table, at full rate or with random ``advance`` and gaps. It then
checks the flags of each texel alone. For one flagged texel of each set it
holds the texel in the result register, clears the flags there, and checks
that they rise exactly at the edge that moves the texel into the index
stage and stay clear afterwards, under bubbles with random ``advance``,
while the register keeps the clamped value. Coefficient writes and reads of
words 0, 5, 63, 64 and 127 through every select follow, with that value
still in the register. Last, it loads ``clamp_table.hex`` and converts every
set again under stalls.

In the sampler bench, ``+test=formats`` commits each register set in turn,
sends its clamp quads at full rate or under stalls, and reads ``STATUS``
after each set. The last set leaves a clamped result in every lane, and
``STATUS`` must stay 0 after a clear, over idle cycles and a commit.
``+test=model`` first checks its own lane model, which clamps, against every
line of ``sampler_clamp.hex``, and ends by sending the clamp quads of every
set with ``clamp_table.hex`` loaded.

The findings of the design review on the revised lane are covered as
follows.

.. list-table::
   :header-rows: 1

   * - Finding
     - Case
     - Covered by
   * - E1
     - the sign wins over the integer bits for every negative result
     - ``lane:clamp`` (r = -1, -11, -15 and -16 in every channel with both
       tables, and the smallest result), ``sampler:formats``,
       ``sampler:model``
   * - E2
     - the segment and ``dx`` both come from the clamped X
     - ``lane:clamp`` and ``sampler:formats`` (nominal white at the table's
       value for X = 2^20 - 1, and r = 2^20 + 1, + 5 and + 15, whose
       fraction bits would give other segments and positions), with
       ``clamp_table.hex`` in ``lane:clamp`` and ``sampler:model``; the
       coefficient accesses after a clamped texel in ``lane:clamp``
   * - E3
     - nominal white sets the flags
     - ``lane:clamp`` (flags of each texel alone) and ``sampler:formats``
       (``STATUS`` of each set): 10- and 12-bit narrow and 12-bit full white
       flag all three channels, 10-bit full white none
   * - E7, E8
     - r = 2^20 exactly is out of range, sets its flag and gives the table's
       value at X = 2^20 - 1
     - ``lane:clamp`` (12-bit full white, and offset 65536 with ``k`` = 0 in
       every channel), ``sampler:formats``
   * - E12
     - a flag is set once for each valid texel, and neither a stall nor a
       bubble sets it again
     - ``lane:clamp`` (the held texel in each set), ``sampler:formats``
       (``STATUS`` after a clear with clamped results left in the lanes)

The other findings need no test of their own here. E4 and E5 concern the
range factors and the evaluator width before the change and at its limits,
which the existing vectors cover, and E6 and E9 to E11 concern the layout,
timing and documents.
