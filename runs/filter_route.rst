Filter routing
==============

This record covers runs filter-2 to filter-4, which took the filter from
the repaired placement to the final database. You rebuild the last, with its
GDS and views, by ``make final-filter views-filter``. All three read the
slow and fast corners from placement on, so the filter was placed again
first (worst setup slack +23.7 ps, design area 1,916 um²).

filter-2: stage gate clocked at the root
----------------------------------------

With the same clock tree and repair settings as the lane, the filter routed
with no overflow and no router violations, but setup failed at the slow
corner on one path, from the ``weight_valid`` port to the enable of the
first stage's clock gate::

    Startpoint: weight_valid (input port clocked by clk)
    Endpoint: g_stage_gate[1].u_clock_gate.u_icg
              (rising clock gating-check end-point clocked by clk)
                          206.0  206.0   clock network delay (propagated)
                          706.0  912.0 ^ input external delay
                           49.3  990.3   clock network delay (propagated)
                          -64.5  897.8   library setup time
                                 -54.5   slack (VIOLATED)

The RTL gates the input register with ``weight_valid`` straight from the
pin, so the 706 ps that the top takes of the period leaves this path the
207 ps that the filter keeps of every port. The tree builder placed each
stage gate as one cell near the root, behind the first clock buffer, and
built the branch below it. The first gate's clock pin was thus reached about 150 ps before
the registers, on whose mean arrival the input delay counts, and the gate
wants 65 ps of setup at the slow corner. Repair behind the tree and at
global routing could not recover this, since the path holds only a buffer
and an AND gate. Global routing had already shown the miss at -68.9 ps. This
run went on to the final database in the same call, which took seconds, and
``make global-route-filter`` now prints the overflow and the worst slack for
a look before detailed routing.

filter-3: larger leaf clusters
------------------------------

With leaf clusters of up to 64 registers (``CTS_ARGS =
-sink_clustering_size 64``) the tree had four levels in place of five, and
the first stage's gate stood later in it. The path improved but still
failed, at -38.5 ps at global routing and -27.3 ps routed at the slow
corner. A single gate whose registers lie along both the north and the south
edge needs a deep branch below it, whatever the clusters.

filter-4: stage gates copied to the leaves
------------------------------------------

The tree builder now copies the stage gates down to the leaf clusters, with
the router's option in ``CLOCK_GATE_COPY_OPTION`` as ``CTS_ARGS``. It takes
its copies from the clock gate cells, which the flow keeps from synthesis
and repair, so the filter's tree hook frees those cells for the tree step
alone. The tree made 38 copies of the gates, fell from five levels to
three, and its latency at the slow corner from 210 to 166 ps. Repair behind
the tree may size the gates too, and gave the copy on the worst path an
``ICGx8DC``. The latest copy of the first stage's gate is now reached 58 ps
before the registers' mean, against 157 ps before, and the path meets::

    Startpoint: weight_valid (input port clocked by clk)
    Endpoint: clone_6_g_stage_gate_1__u_clock_gate_u_icg
              (rising clock gating-check end-point clocked by clk)
                                  15.7   slack (MET)

Global routing found no overflow, with setup at +8.6 ps, and detailed routing
left no violations. With extracted parasitics, one corner a session::

    Worst slack SS: setup 15.7 ps, hold 26.0 ps
    Overflow: 0 horizontal, 0 vertical, 0 total
    Router violations: 0
    Worst slack FF: setup 105.8 ps, hold 5.4 ps
    Arrival clk SS registers  1838 pins: min  150.9, max  160.7, mean  155.3, skew   9.9 ps
    Arrival clk FF registers  1838 pins: min   81.0, max   91.0, mean   86.2, skew  10.0 ps

Sign-off passed its slack, electrical, clocks, routing, placement and grid
checks on the routed filter, which has no macros, with 16.5 ps of setup
slack at SS, 6.4 ps of hold slack at FF, 148 ps of clock latency and 9.6 ps
of skew.

The gate path still sets the filter's worst setup slack. It has 15.7 ps in
hand, which a later change of the input budget or of the tree can use up.

In the filter's own runs the path starts at the ``weight_valid`` pin with the
706 ps input budget. Flat timing across the hierarchy (``make flat-timing``
on the layouts of the release run) times it from the top's weight delay line
instead, through the 11 enable pins of the first stage's gate and its
copies::

    Gate filter first-stage clock gate  func slow setup slack 510.6 ps over 11 enable pins,
      u_weight_delay.stage_valid[14]$_SDFFE_PP0P_/QN to u_filter/clone_6_g_stage_gate_1__u_clock_gate_u_icg/ENA
    Gate filter first-stage clock gate  func fast hold  slack  90.4 ps over 11 enable pins,
      u_filter/advance_q$_DFF_P_/QN to u_filter/clone_3_g_stage_gate_1__u_clock_gate_u_icg/ENA

No miss shows there, so the gate and its copies stay as they are.

A register on ``weight_valid`` ahead of the gate, or a first stage gated by
``advance`` alone, would remove the path from the pin to a clock gate in the
RTL, and the copies with it.

The copies add 38 clock gate cells that the RTL does not have. Sign-off's
equivalence checks (``equiv`` and ``rtl``) take clock gates as enables and
passed on the routed filter. The project's equivalence job, in which
registers match freely from power-up, takes each copy for a register
without a partner, and gave no answer after 6 minutes. With a few clock
cycles allowed to settle after power-up, the same checker proved the routed
filter equal in under a minute. The placed filter, and the filter of
filter-3 after its tree, proved equal under the project's job in seconds.

.. list-table::
   :header-rows: 1

   * - Figure
     - filter-2
     - filter-3
     - filter-4
   * - Setup WNS and TNS, SS
     - -54.5 ps, -54.5 ps
     - -27.3 ps, -27.3 ps
     - 0 (+15.7 ps worst), 0
   * - Setup at global routing
     - -68.9 ps
     - -38.5 ps
     - +8.6 ps
   * - Hold worst slack, FF
     - +8.4 ps
     - +6.7 ps
     - +5.4 ps
   * - Tree levels and clock buffers
     - 5, 90
     - 4, 71
     - 3, 49
   * - Clock gates
     - 8
     - 8
     - 46
   * - Insertion delay after the tree, SS (registers)
     - 209.7 to 216.9 ps
     - 179.0 to 193.0 ps
     - 163.6 to 170.7 ps
   * - Skew at the registers routed, SS and FF
     - 12.7 ps and 13.0 ps
     - 12.1 ps and 10.2 ps
     - 9.9 ps and 10.0 ps
   * - Overflow
     - 0
     - 0
     - 0
   * - Router violations
     - 0
     - 0
     - 0
   * - Design area
     - 2,009 um²
     - 2,006 um²
     - 2,009 um²

Not checked
-----------

The filter's drop, power, antenna and DRC checks were not run here. The
final report of the flow read a drop of 0.80% on VDD and 0.79% on VSS,
above the 0.6% that the partition takes of the drop limit, with the grid fed
over all of its top straps.
