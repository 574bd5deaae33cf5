Third synchronizer stage of the 1.2 GHz revision
================================================

This record covers the runs that made the lengthened synchronizer design
(specification, third synchronizer stage of the 1.2 GHz revision): the
transistor-level characterization of the flip-flop (sync-1), the register
port's timing at every phase (sync-2), the metal-only ECO of the revision's
top with its stage report (sync-3), and its sign-off and own checks
(sync-4). You rebuild them with ``make resolution`` (by hand, about ten
minutes), ``make register-timing``, ``make sync-source
final-sampler_1200_sync`` and ``make verify-1200-sync``.

Characterization (sync-1)
-------------------------

``make resolution-update`` ran ``tests/characterize_flop.py`` on four
processes in 608 s and wrote ``tests/cases/flop_resolution.txt`` and
``runs/sampler_1200_sync/resolution.png``. The first trials were
refused by the script's own test of a log-linear stretch, which then allowed
0.03 τ around the line, while the points of the RVT flip-flop scattered by
up to about 3 ps. The simulator's tolerances were tightened (relative
tolerance 10^-7, Gear integration, a step cap of 0.25 ps, which moves clock
to QN by under 0.3 ps against 0.1 ps), and the test now allows 0.1 τ. The far side of the metastable point never brought QN
to VDD/2 (0.16 V at most), so that side adds no window.

Some choices of the run bear on the figures. The deck generator drops each
transistor's W, which the compiled model does not take, after checking that
W equals nfin times 27 nm. Each run ramps the supply from zero and starts the
transient without an operating point, since the operating point sometimes
ended in NaN. The model cards are written for BSIM-CMG 107 and the compiled
model is 111, which ignores four of their parameters (version, coremod,
capmod, nseg), and the cells' parasitics are the kit's only extraction, at
27 C. Below about 3 x 10^-17 s the points scatter by 1 to 2 ps, and a few
sweep points that landed on the wrong side of the metastable point were left
out. The curves are nearly, not exactly, log-linear: the slope drifts by
about 1% a decade, and the fit over the deepest three decades gives the
larger τ. Fitted from 10^-16 to 10^-13 s instead, τ is 2 to 4% lower
(21.44 ps for the RVT rising edge).

.. list-table::
   :header-rows: 1

   * - Flip-flop, data edge
     - τ
     - T_w
     - Clock to QN far from the edge
     - Largest deviation from the fit
   * - SDFHx1 RVT, rise
     - 21.88 ps
     - 2.79 ps
     - 92.8 ps
     - 0.81 ps
   * - SDFHx1 RVT, fall
     - 21.42 ps
     - 1.57 ps
     - 89.6 ps
     - 1.31 ps
   * - SDFHx1 LVT, rise
     - 12.16 ps
     - 1.72 ps
     - 66.5 ps
     - 0.63 ps
   * - SDFHx1 LVT, fall
     - 12.07 ps
     - 1.80 ps
     - 66.2 ps
     - 0.68 ps
   * - FO4, INVx1 LVT and RVT
     - 18.88 ps and 25.12 ps
     -
     -
     -

The RVT flip-flop's τ is 1.16 times the LVT inverter's FO4, which the grade's
estimate took as τ. ``make resolution-fault`` swept only 30, 50 and 80 ps
from the edge. All four flavor-edge sweeps were refused with "the sweep
never reaches the metastable region", clock to QN rising 0.4 ps at most, and
no figures were written (4.5 minutes).

.. image:: sampler_1200_sync/resolution.png
   :width: 600

Register port timing (sync-2)
-----------------------------

``tests/register_timing_tb.sv`` ran the top's RTL with two and three request
stages at 416 phases of ``cfg_clk`` against ``clk`` at 833 ps. Every figure
of the interface held for both (specification, register port and resets),
with 1,668 ps to spare for c+4 at two stages and 835 ps at three in a
simulation without cell delays. Runs by hand with four stages left 2 ps,
and at a clock of 834 ps they gave c+5, so a fourth stage would change the
interface. Eight stages fail the sweep with "read: reg_ack in cycle c+5, the
interface states c+4" (``make register-timing-fault``).

ECO and stage report (sync-3)
-----------------------------

``flow/eco/top_request_stage.tcl`` ran on the revision's routed top in
2.5 minutes: the spare flip-flop on ``clk`` nearest the second stage is
``spare_14_flop_0`` (RVT, 17.3 um away, on the same clock leaf), with
``spare_14_inv_0`` 4.2 um from it. Four loads moved from the second stage's
QN to the spare's QN, four nets were routed again, the detailed router
reported no violation, and no cell was added, removed, moved or resized.

.. code-block:: text

   ECO: stage 3 is spare_14_flop_0 (SDFHx1_ASAP7_75t_R), 17.3 um from u_config.u_request_synchronizer.stage2$_DFF_P_, with spare_14_inv_0 (INVx1_ASAP7_75t_L) 4.2 um from it
   ECO: spares used 2, cells added 0, removed 0, resized 0, moved 0; nets routed again 4
   ECO: nets routed again _01659_ spare_14_tie_low spare_14_flop_scan request_stage3_d

The stage report (``flow/scripts/report_request_stages.tcl``) walks the
chain from the first stage through an inverter or a direct wire, with scan
links aside, and reports each stage's setup and hold slack, the loads, the
copy gate's enable and the two crossing paths.

.. list-table::
   :header-rows: 1

   * - Path
     - Revision, SS setup / FF hold
     - Lengthened, SS setup / FF hold
   * - into stage 2 (resolution time of stage 1)
     - +654.0 / +34.7 ps
     - +653.9 / +34.6 ps
   * - into stage 3 (resolution time of stage 2)
     - none
     - +640.6 / +40.0 ps
   * - last stage to its loads
     - +303.6 / +68.5 ps
     - +277.8 / +76.8 ps
   * - last stage to the copy gate's enable
     - +380.2 / +143.3 ps
     - +357.2 / +152.9 ps
   * - crossing paths, request and acknowledge, SS
     - +663.3 and +674.7 ps of 833 ps
     - the same

.. image:: sampler_1200_sync/changed.png
   :width: 480

The picture shows only the four changed nets and the cells that they join:
the two stages at the left, the spare cluster at the top and the former
loads below.

Sign-off and own checks (sync-4)
--------------------------------

The first whole run of ``sampler_1200_sync`` failed ``levels`` alone: the
fresh checkout's file dates had made the working build write the revision's
lane again, with the same DEF and a GDS whose header carries a new date, so
no lane run had judged that GDS, and the power check took the lanes at their
Liberty figure (11.2 mW in all). After the lane's sign-off was run again on
it, the second run with ``--record`` gave SIGNOFF PASS (31 checks, 119.5 mW,
+38.7 / +10.2 ps, drop 1.81% VDD and 1.80% VSS, ``frozen`` with 0 changes in
every kept item and layer, 4 nets rerouted, the fault caught by ``rtl``).
Its mutants leave the two control survivors of the revision (90,
``output_want`` held at 1, and 103, ``config_valid`` inverted for
``command_select``).

``make verify-1200-sync`` passed the scan shift through every chain, the
reset simulation, the targets, flat timing (func SS setup +22.4 ps, +22.0 ps
with joint inputs, FF hold +2.1 ps, least boundary +11.2 ps in shift and
+27.9 ps in func), the combined drop (2.339% VDD, 2.306% VSS), the result
register, the spare check, the pins, the register timing and the MTBF with
their faults:

.. code-block:: text

   MTBF sampler_1200_eco: 2 stages, resolution 654.0 ps, T_w of SDFHx1_ASAP7_75t_R, sampler 1.36 years, chip 0.0142 years, chip at 1.2 x tau 9.71e-05 years, target missed
   MTBF sampler_1200_sync: 3 stages, resolution 653.9 + 640.6 ps, T_w of SDFHx1_ASAP7_75t_R, sampler 7.02e+12 years, chip 7.31e+10 years, chip at 1.2 x tau 3.82e+06 years, target met (required)
   Handshake sampler_1200_sync: 5 core periods and 328.0 ps on the crossing paths, margin 507.0 ps to the acknowledge in the fourth cfg_clk cycle
   Spares in use: 1 inv, 1 flop
   Spares free: 27 tielo, 53 inv, 54 nand2, 54 nor2, 54 aoi21, 54 aoi22, 27 oai21, 27 oai22, 27 xor2, 26 flop, 27 tiehi, 4 config_flop

Not run: a four-stage layout, which the register timing rules out, and any
check of τ against silicon.
