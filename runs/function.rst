Benches, coverage and mutants
=============================

These figures come from ``signoff run --only lock,design,bench,coverage,mutants``
on each level, as CI runs it, on commit 96ec9ee in a clean clone. The benches
run in Verilator under the sign-off command, and in the team's simulator by
hand.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench runs
     - Lines
     - Branches
     - Mutants caught
     - Control mutants caught
   * - lane
     - 10 runs, all pass
     - 100% (125 of 125)
     - 100% (35 of 35)
     - 29 of 30 (96.7%)
     - 100%
   * - filter
     - 6 runs, all pass
     - 100% (95 of 95)
     - 100% (17 of 17)
     - 30 of 30
     - 100%
   * - sampler
     - 10 runs, all pass
     - 99.6% (482 of 484)
     - 99.4% (177 of 178)
     - 26 of 30 (86.7%)
     - 100%

Lines from the sign-off reports::

    lane     PASS  mutants  note: survivor 16 (all): rtl/lane_config.sv:147: u_config.read_select[1] inverted
    sampler  PASS  bench    figures: bench_pixels_per_cycle=1 bench_latency_cycles=23
    sampler  PASS  coverage lines 99.587 % (at least 90), 482 of 484 covered; not rtl/sampler_config.sv:200, 201

The lane survivor changes the channel select of a coefficient read. A
coefficient write stores its word in all three SRAMs of a lane, so every
select returns the same word and no test at the ports can see it. The
sampler's four survivors each move a pixel by less than the bench's 2-ULP
tolerance against the double-precision vectors (filter alignment, lane
rounding, the evaluator's ``c2*dx`` product and a filter product bit). The
exact pixel vectors are the answer to them, and the sampler bench is being
extended to compare them.

The uncovered lines 200 and 201 of ``sampler_config.sv`` abandon a request
that falls in the one cycle in which the core decodes it. The request would
have to rise and fall within about two core cycles of each other at the core,
which a port-level handshake at 200 MHz does not produce.
