Filter and top placement
========================

filter-1
--------

The filter met 941 ps after legalization with 12.4 ps to spare, on a path
from the exponent compare register into the mantissa products. Its core is
square at 60.3% utilization, and its four chains hold 459 and 460 flops.

sampler-0 and sampler-1: reset pin in functional timing
-------------------------------------------------------

The first top placement, with the lanes and the filter as placed views,
missed by 139.4 ps. Its worst path ran from the reset pin to a port::

    rst_n -> tex_ready   -116.8

Synthesis had merged the test-mode select of the reset synchronizer with the
gate that holds ``tex_ready`` low in reset. The RTL now gates ``tex_ready``
and ``reg_ack`` with the synchronizer's output alone, so no path runs from a
pin to either. The next run (sampler-1, -177.1 ps) showed the same merge from
``test_mode`` into the skid buffer's reset logic, since the flow left
``test_mode`` free.

sampler-2: case analysis does not cut a merged select
-----------------------------------------------------

Holding ``test_mode`` low in the flow's functional constraints made things
worse, -548.8 ps::

    rst_n (input port) -> u_config.state[2]   -137.9 (and worse endpoints)

The select had become part of OA222 gates, whose arcs from the reset pin stay
live with ``test_mode`` at 0. The select is now two instantiated cells (an
inverter and an AO22) that synthesis keeps, so case analysis cuts the pin's
arc. The skid buffer also stopped storing the constant alpha, and the port
drives it directly.

sampler-3
---------

With the kept select the top reached -14.6 ps, on a functional-mode scan path
(``u_lane3`` to ``scan_out[13]``), and -8.5 ps from the core reset
synchronizer to ``u_lane3``.

sampler-4: wire-bound path into the skid buffer
-----------------------------------------------

New partition budgets moved the placement, and one path came out at
-55.7 ps::

    u_output.capture_advance -> u_output.buffer_filled   -55.7

Of its 950 ps, about 500 ps are buffers on one long wire from a flip-flop
placed away from its load. No stage of the flow repaired setup before the
clock tree. The placement stage now ends with the flow's own setup repair
step after detailed placement.

all-5: every level met
----------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Worst setup slack (ps)
     - Index cycle beyond its reserve (ps)
     - SLVT share
     - Utilization
   * - lane
     - +29.4
     - +88.4
     - 15.7%
     - 54.8%
   * - filter
     - +28.4
     -
     - 8.9%
     - 60.3%
   * - sampler
     - +100.8
     -
     - 2.3%
     - 53% of the core, partitions included

The top's own report groups its paths as follows (worst slack, ps).

.. list-table::
   :header-rows: 1

   * - Group
     - Slack
   * - texel distribution to lanes 2 and 3, across the cluster
     - +130.7
   * - texel distribution to lanes 0 and 1
     - +357.5
   * - lane results into the filter
     - +453.6
   * - weights and tag into the filter
     - +641.8
   * - texel and pixel links at the ports
     - +235.7
   * - pipeline advance to its consumers
     - +211.6 The top is timed through views of placed, not routed,
partitions, so these figures are estimates until the partitions are routed
and their views written again.
