Full-range luma sources
=======================

The full-range luma fix widens a 10-bit full-range Y code to 12 bits by
repeating its two top bits below it, as the Calicuta-TS interface document
gives in its unpack and range expansion section. Code 1023 then gives 4095
and code 0 gives 0, so 10-bit full-range white and black reach exactly the
R', G' and B' of 12-bit white and black. Chroma, narrow range and 12-bit
codes are widened as before. The change is made on the revised sources, the
frozen sources with the clamp patches applied, and lives in the patches of
this folder. Each patch holds one concern and begins with a sentence or two
that say what it changes.

.. list-table::
   :header-rows: 1

   * - Patch
     - Files
     - Change
   * - ``01_lane_luma_range.patch``
     - ``rtl/lane_unpack.sv``
     - In 10-bit full range the Y code takes ``container[9:8]`` (low
       aligned) or ``container[15:14]`` (high aligned) as its two low bits
       instead of zeros. Cb and Cr keep their zeros, and no register is
       added.
   * - ``02_model_luma_range.patch``
     - ``model/sampler_model.py``, ``model/test_model.py``
     - The reference model widens each component with its own rule. The
       model checks cover every 10-bit code in both placements, the
       unchanged chroma, narrow and 12-bit codes, and 10-bit full-range
       white and black against 12-bit ones.
   * - ``03_vectors_luma_range.patch``
     - ``model/make_vectors.py``
     - The segment search of the vector generator widens Y and chroma codes
       each with its own rule.
   * - ``04_lane_bench_luma_range.patch``
     - ``tb/lane_tb.sv``
     - The lane bench reads the vectors of this copy, and its own expansion
       widens Y as the lane does.
   * - ``05_sampler_bench_luma_range.patch``
     - ``tb/sampler_tb.sv``
     - The sampler bench reads the vectors of this copy, and its own lane
       model widens Y as the lane does.

Building the copy
-----------------

Run ``make eco-range-source`` from the project root. It builds the revised
copy first (``make eco-source``), copies its ``rtl``, ``tb``, ``model`` and
``tests`` folders into ``build/eco_range/src/``, applies ``eco/range/*.patch``
there in name order with ``patch -p1``, and writes every vector file again
with the patched model into ``build/eco_range/src/tests/cases/``. A rejected
hunk stops the target. The target runs again whenever a patch of this folder
changes or the revised copy is built again. To check the model and its files
in the copy, run ``python3 build/eco_range/src/model/test_model.py``.

The patches apply to the revised copy, not to the committed sources, and
``make eco-source`` reads only ``eco/*.patch``, so the revised copy never
carries this change. After you change a patch of the revised copy or a file
that one of these patches touches, run ``make eco-range-source`` and look for
a rejected hunk in its output.

Vectors
-------

The copy adds no vector file. Every file of the revised copy is written
again by the patched model, so each 10-bit full-range texel of the random,
format, wrap, exact and clamp files carries the new widening, and the wrap
search finds its texels next to 0 and 1 with it. In register set 0 of the
clamp vectors, 10-bit full-range white now gives ``r = 2^20`` in every
channel and sets all three flags, as 12-bit full-range white does.

Bench runs
----------

The lane bench keeps the twelve runs of the revised lane and the sampler
bench its twelve runs, in ``designs/lane_compact_eco.json`` and
``designs/sampler_compact_eco.json``. These name the RTL, benches, data and
model of this copy, so the benches run from the project root and read
``build/eco_range/src/tests/cases/``, which the patched benches name
themselves. Every run that converts 10-bit full-range texels fails when the
widening is missing, because its expected results and flags come from the
patched model. ``tests/cases/eco_revert_luma_range.patch`` reverts the
widening in ``build/eco_range/src/rtl/lane_unpack.sv`` to show this, and the
sign-off configurations ``lane_compact_eco`` and ``sampler_compact_eco`` name
it as their fault.

Designs
-------

Only the compact design after its metal-only change carries the fix, under
the sign-off configurations ``lane_compact_eco`` and ``sampler_compact_eco``.
The closed, revised and compact designs as released keep the zero widening.
The closed design reads the frozen sources, and the revised and compact
designs read the revised copy, ``build/eco/src``.
