Sign-off runs
=============

Each level was signed off with a whole ``signoff run`` on the final layouts
of commit 049ad75, the partitions first, since the top's ``levels`` check
reads their runs. ``runs/signoff.csv`` holds the recorded figures.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - Drop
     - Power
     - Run time
   * - lane
     - SIGNOFF PASS, 29 checks
     - +26.9
     - +9.3
     - 0.48%
     - 23.5 mW
     - about 5 min
   * - filter
     - SIGNOFF PASS, 27 checks
     - +16.5
     - +6.4
     - 0.32%
     - 7.5 mW
     - about 5 min
   * - sampler
     - SIGNOFF PASS, 29 checks
     - +65.8
     - +6.6
     - 2.32%
     - 103.1 mW
     - 13 min

The last lines of each report::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS filter: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    PASS  drc          3 of 3 items passed, 793 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS sampler: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The first whole run of the filter failed only in ``structure``, on its
constant alpha outputs and the unread FP16 sign bits of the lane results.
Both are listed with their reasons in ``signoff/filter.toml``. The earlier
top run sampler-11 failed DRC with 19,656 V6 spacing markers in the M2 to M7
via stacks, which the top's grid now builds at a 78 nm cut pitch
(``runs/sampler_route.rst``).

Power is taken on the workload run of each bench at SS, with each SRAM at
the specification's 3 mW, and the drop is fed from bumps on the M9 straps
at the top and over the partitions' M6 pins. Figures that include the SRAMs
are estimates, because their Liberty view is typical only. Antenna rules do
not exist in the kit, so that check does not apply.
