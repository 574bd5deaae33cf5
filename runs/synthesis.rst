First synthesis and the evaluator width
=======================================

Every level was synthesized at full size at the SS corner for 941 ps, with
RVT, LVT and SLVT cells and registers kept as written. The lane figures are
for ``EVALUATOR_WIDTH`` = 21, from commit 87ef4c6. The W = 18 figure is from
a trial synthesis of the lane RTL with only the package value changed.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Area (um²)
     - Plan
   * - lane, W = 21
     - 17,049
     - 2,538
     - 3,505 (SRAMs 1,032)
     - 24,000
   * - lane, W = 18
     - 16,571
     - 2,451
     - not recorded
     - 24,000
   * - filter
     - 12,282
     - 1,838
     - 1,775
     - 19,000
   * - sampler, own cells
     - 3,830
     - 1,601
     - partitions excluded
     - 10,000
   * - whole sampler, W = 21
     - 84,308
     -
     -
     - 125,000

The whole design comes to 84,308 cells at W = 21 (four lanes, the filter and
the top's own cells), well under the 125,000 of the plan, and each width
below 21 only lowers the count. W = 21 is therefore the width nearest the
plan, and it is the setting in the package.

The accuracy bound allows any width in the range. The model's evaluator
study (``tests/cases/evaluator_width.txt``) compares the fixed-point
evaluator with the double-precision model over all 2^20 inputs of both
curves. No lane result differs by more than 1 ULP at any width from 18 to 21,
and the number of 1-ULP differences falls from 14,127 (PQ) and 15,390 (HLG)
at W = 18 to 1,076 and 1,217 at W = 21, with the minimax coefficient table.

The counts fall short of the plan's estimates because the lane's multipliers
are split in halves with carry-save sums rather than built as full arrays,
and because the filter keeps its products exact in 27 bits. Nothing was added
to reach the estimate.
