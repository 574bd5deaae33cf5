Design review
=============

The plan was read against the requirements before any design work, by
engineers with no part in it, who worked concrete cases through it. Each
finding below was shown with a failing case, and the plan was changed as
stated. A second reading of the plan added the findings S1 to S3, and a
reading of the closed design added C1 and C2. The late change and the compact
floorplan had reviews of their own, below. The last column names the test
or run that covers each finding. Bench runs are named
``bench:run`` after the bench and its ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Back-to-back quads with ``pix_ready`` low for one cycle. An SRAM whose
       clock runs with ``ce_in`` low drives ``rd_out`` unknown, so the texel
       waiting in the read stage captures X when the pipeline moves again.
     - Each SRAM clock goes through its own clock gate, enabled only for a
       read with ``advance`` high or for a configuration access. The SRAM
       simulation model drives X on an edge with ``ce_in`` low.
     - ``sampler:stalls``, ``lane:stalls``
   * - R2
     - high
     - The lane stage list adds up to 14 edges. A weight delay line sized for
       13 blends each pixel with the next quad's weights and tag.
     - Lane latency 14, and the delay line follows ``LANE_LATENCY`` in the
       package.
     - tag and weight check on every pixel in every ``sampler`` run, with
       fractions changing every quad; ``FIGURE latency_cycles`` in
       ``sampler:workload`` and ``lane:workload``
   * - R3
     - high
     - A coefficient write waits on the drain with ``pix_ready`` low,
       ``cfg_rst_n`` pulses and a read of another word follows. The core
       finishes the stale write, and its acknowledge is taken for the read.
     - The core copies the request at its synchronized rise, watches it in
       every cycle, abandons the action when it falls, and acknowledges only
       while it is high. The register block raises a new request only while
       its synchronized acknowledge is low.
     - ``sampler:cfg_reset``, ``sampler:core_reset``
   * - R4
     - high
     - A lane that only wraps reads no sign or integer bit of the matrix sum,
       so synthesis removes them and the late clamp would have to rebuild the
       adders.
     - The matrix result is registered at its full signed width, and a sticky
       out-of-range flag per channel, shown in ``STATUS``, reads the range
       bits.
     - ``sampler:formats``, ``lane:wrap``, ``lane:exact``; the netlist check
       of the result register after synthesis and placement
       (``tests/check_result_register.py``, in CI) and in the final netlist
       (``make result-register``)
   * - R5
     - high
     - 10-bit narrow code Y 237, Cb 512, Cr 392 with BT.2020 gives an exact R'
       of -3.7e-6, which wraps to the top segment, while the fixed-point R' is
       +5.4e-6. The two outputs differ by about 1,000 ULP.
     - The reference model is bit-exact with the RTL up to the matrix result
       register and uses double precision from the curve on.
     - wrap-boundary vectors in ``sampler:formats``, ``lane:wrap`` and
       ``lane:exact``, for both curves and code widths
   * - R6
     - medium
     - ``rst_n`` falls just after an edge and quads are still taken while the
       pipeline is being cleared, so they are lost.
     - The reset timing at the ports is defined: ``tex_ready`` and ``reg_ack``
       are gated by the synchronized reset, quads taken in the two edges
       before it acts are discarded, and no transfer is taken while the logic
       is in reset. See S1 for the synchronizer.
     - ``sampler:core_reset``, ``sampler:reset_length``
   * - R7
     - medium
     - A matrix change at full rate takes many writes, each drained alone,
       and quads in between are converted with a mixed matrix.
     - Shadow registers in the top and one ``COMMIT`` write that drains once
       and applies the whole set.
     - ``sampler:matrix``
   * - R8
     - medium
     - ``reg_rdata`` driven from ``clk``-domain flops has a path from a 941 ps
       clock to a 5 ns clock with no common edge.
     - A 32-bit ``cfg_clk`` read data register, loaded when the synchronized
       acknowledge rises, drives ``reg_rdata``.
     - sign-off ``crossings`` and ``constrained`` at the top, both passed on
       the routed top (``runs/signoff.rst``)
   * - R9
     - medium
     - Hold repair on ``addr_in`` (50 ps SRAM hold, short configuration leg)
       adds buffers on nets that the index path shares, eating the reserve for
       the clamp.
     - The reserve is measured on the routed, hold-repaired and extracted
       lane, and the configuration leg and curve select come from registers
       ahead of the address mux.
     - the lane SDC bounds every SRAM address at the period less 120 ps,
       and the routed, hold-repaired and extracted lane meets the bound with
       98.2 ps to spare (``runs/lane_route.rst``)
   * - R10
     - medium
     - A bump fed as one point drops 2.1 to 2.6% at the top, over a 2% share.
     - The drop is split 2.4% at the top and 0.6% in each partition, and each
       bump is fed as several points across its pad.
     - sign-off ``ir`` at each level (2.32%, 0.48% and 0.32% on VDD) and
       ``make ir-total`` for the sum (2.80%)
   * - S1
     - high
     - A reset synchronizer that asserts asynchronously feeds synchronous
       logic. When ``rst_n`` falls close to an edge, the configuration bus
       register can capture a write bit of 1 with a partly cleared address,
       and the next edge overwrites another coefficient. ``tex_ready`` can
       also fall at any point of the cycle.
     - Both edges of each reset are synchronized by two plain flip-flops,
       since both clocks always run. Their output drives every reset and
       gates ``tex_ready`` and ``reg_ack``. The extra two edges are part of
       the stated reset timing and minimum length.
     - ``sampler:core_reset``, ``sampler:reset_length``; sign-off
       ``crossings``
   * - S2
     - high
     - A coefficient write waits on the drain and a core reset clears the
       staging registers. The request is still high, so the core repeats the
       write after the reset and stores zeros in all 12 SRAMs.
     - The staging registers and ``COEF_ADDRESS`` keep their values through a
       core reset, so a repeated write uses the original operands.
     - ``sampler:core_reset``
   * - S3
     - high
     - A core reset lands while an acknowledged coefficient read is still
       crossing to ``cfg_clk``. The read holding register is cleared before
       the register block loads ``reg_rdata``, and the read returns zero.
     - The read holding registers keep their values through a core reset, and
       the minimum core reset (40 ns) lets a captured acknowledge finish and
       the request fall before the core acts again.
     - ``sampler:core_reset``
   * - C1
     - medium
     - The 23 scan chains cross the partition boundaries, and the top's tree
       and the partitions' trees differ. Flat timing ran only ``func``, setup
       at SS and hold at FF, so a shift-mode hold miss between a top scan
       port and a partition's first scan flip-flop, or a hold miss at SS,
       would reach sign-off unseen by every run on the partitions' views.
     - ``make flat-timing`` runs setup and hold at SS and FF in ``func`` and
       ``shift``, each with its mode's case analysis, and reports the worst
       path through every boundary, the scan entries and exits included.
     - ``make flat-timing``: every session passes; the least boundary slack
       is the shift-mode hold from ``scan_in[8]`` into lane 2 at FF,
       +15.5 ps (``runs/own_checks.rst``)
   * - C2
     - low
     - A coefficient write puts one word into all three SRAMs of a lane, so a
       read that selects the wrong SRAM returns the right word, and the
       mutant that swaps the read's channel select survived.
     - The SRAM simulation model fills each instance with words of its own
       when ``+sram_distinct_ns`` is given, as a memory test sees a faulty
       array, and the lane bench reads every address through each select.
     - ``lane:select``; sign-off ``mutants`` at the lane, 30 of 30 caught

Review of the late change
-------------------------

The late change, the clamp ahead of the segment index, was read before its
patch was written, by an engineer with no part in it, against the
requirements and the specification alone. The findings and what became of
them are below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - medium
     - Every reachable negative result also has integer bits set. If the
       integer bits won, narrow black with an offset of -1 (``r = -16``)
       would index ``X = 2^20 - 1`` and give 1.0, the wrap that the change
       removes.
     - The interface gives ``X = r[26] ? 0 : (|r[25:20] ? 2^20 - 1 :
       r[19:0])``, sign first, and the patched RTL follows it.
     - ``lane:clamp`` with the synthetic table, ``sampler:formats``,
       ``sampler:model``; sign-off ``equiv`` of the revised lane
   * - E2
     - medium
     - The 120 ps reserve bounded only the SRAM address, while the clamp
       also delays ``dx``. If only the address were clamped, narrow white
       would give the value at ``dx = 0`` of segment 63.
     - The specification states that every load of the index bits takes
       the clamped value. The ECO's timing report gives the worst path
       through the clamp gates and into the ``dx`` registers.
     - ``lane:clamp``, ``sampler:formats``; ``runs/lane_eco.rst``
   * - E3
     - low
     - Nominal white (narrow Y = 940 or 3760, and 12-bit full white) gives
       ``r >= 2^20`` and sets all three flags on ordinary peak white.
     - Stated in the interface's out-of-range section. No change.
     - ``lane:clamp``, ``sampler:formats``
   * - E4
     - low
     - 10-bit full range scales code 1023 to 0.999268, 14 PQ codes below
       12-bit white. This predates the change.
     - None: the range factors are part of the frozen interface, and the
       model follows them. Listed as a known limit.
     - none
   * - E5
     - low
     - Below ``EVALUATOR_WIDTH`` = 21 the low clamp truncates ``c0``, and
       the lane result may differ from the model by more than 1 ULP for a
       word whose ``c0`` is not a multiple of the dropped bits.
     - None: the package sets W = 21, at which the evaluator keeps every
       bit of ``c0``. The 1-ULP statement holds at that width.
     - ``tests/cases/evaluator_width.txt``
   * - E6
     - low
     - The clamp adds cells inside the fixed lane outline, whose size came
       from the 54% target.
     - The ECO record gives the revised lane's utilization.
     - ``make verify-eco`` (``targets-check``), ``runs/lane_eco.rst``
   * - E7, E8
     - low
     - "Outside 0 to 1" left ``r = 2^20`` open, and "the last code of the
       curve" was not defined.
     - The interface writes ``0 <= r < 2^20`` and names the table value at
       ``X = 2^20 - 1``.
     - ``lane:clamp``, ``sampler:formats``
   * - E9
     - low
     - The closed lane's index bound was not given as a number.
     - The specification gives 821 ps, measured like the period.
     - ``runs/lane_route.rst``
   * - E10
     - low
     - The specification did not say whether the top is signed off again.
     - It is, with the revised lane's layout and views in each placement.
     - sign-off of ``sampler_eco``
   * - E11
     - low
     - Both behaviours were described without saying which one is
       delivered.
     - The interface names the revised lane as the delivered design and the
       closed one as the database before the change.
     - none
   * - E12
     - low
     - It was not stated whether a stalled texel or a bubble sets a flag
       again.
     - A flag is set once for each valid texel, at the edge that moves it
       into the index stage.
     - ``lane:clamp`` (clear during a stall), the lane's other runs for
       bubbles

Review of the compact floorplan
-------------------------------

The compact floorplan was read before its first placement by an engineer
with no part in it, on the requirements and the specification alone, who
worked the outline arithmetic, the pins against the new lane edge, the
result and texel wiring, the keep-out, the power feed and the clock chains.
The findings D1 to D5 below changed the specification's compact floorplan
section as stated. The first draft had a 10.04 um west strip, a 10.63 um
filter channel with the clock chains in it and a 30.564 um blocked corner.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - high
     - The 10.04 um west strip and the 10.63 um filter channel leave rows
       under 14 um beside partitions, which get no well taps on this kit,
       yet the register block and the clock chain buffers were to stand
       there. The filter channel can never reach 14 um under the 12 um
       limit.
     - West strip 14.04 um, so the blocked corner grows to 35.208 um and
       the lane to 109.728 x 63.18 um. The filter channel (now 5.34 um) has
       its rows cut over the filter's height, and the chains pass it with a
       buffer north and south of the filter.
     - the tap rule of ``signoff run --early`` and of the whole sign-off of
       ``sampler_compact``; the floorplan script stops on a channel outside
       4 to 12 um
   * - D2
     - medium
     - The specification did not say that the lane's rails and straps stop
       at the blocked corner. Any M5 strap pitch under 20 um would put a
       lane strap under the keep-out.
     - The specification states that the rows end at the blockage and its
       obstructions cover M1 to M6, so the lane's grid leaves it.
     - the lane's floorplan check (no supply wire in the corner);
       ``targets-check`` in ``make verify-compact``, which maps the keep-out
       into ``u_lane0`` and ``u_lane2``
   * - D3
     - low
     - A 225-row lane also fitted the first draft's rules, so 226 rows was
       not the smallest.
     - The lane takes an even row count, for the same rails at its edges in
       all four placements, and every channel is at least 4 um. With the
       14.04 um strip, 224 rows leave a 0.59 um channel, so 226 is the
       smallest.
     - the outline reports of ``lane_compact`` and ``sampler_compact``
   * - D4
     - low
     - The lane has 256 signal pins, not 258, the filter channel was said
       to be unchanged, and the clock figures of release 1.0 were said to
       hold for a lane laid out afresh.
     - Counts and slot pitch corrected, the channel given, and the clock
       arrivals measured again on the compact lane.
     - ``make final-sampler_compact`` (``boundary.txt``)
   * - D5
     - low
     - "Bumps clipped to the smaller die" left the bump rows undefined, and
       clipping the release rows leaves the north strip up to 44 um from a
       VDD bump.
     - The bump rows are centred on the die, VDD at 11.07 to 140.67 um and
       VSS at 32.67 to 119.07 um, by ``flow/scripts/bumps.py``.
     - ``ir`` in the sign-off of ``sampler_compact``

Review of the spare pool and the full-range luma fix
----------------------------------------------------

The spare pool of the compact design and the luma fix that it was to serve
were read before the first placement with spares by an engineer with no part
in either, on the requirements, the specification and the interface
document alone. The findings F1 to F6 below changed the specification, the
interface document, the ECO script or the sign-off configuration as stated.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - high
     - The change puts an x1 AOI21 and an x1 inverter, with up to 18 um of
       wire each way, between the driver of luma code bit 0 and its adder
       loads, and adds loads to the format bits, which select the unpack of
       every channel. The stage has no stated reserve, so a path at the
       repair's 30 ps margin would end at about -8 ps, and a metal-only
       change can neither size nor buffer it.
     - The reserve was measured on the compact lane with its pool before
       the change: +73.7 ps through the code bits and the format bits at
       the slow corner. The ECO keeps every load that acts only in narrow
       range (an AND with narrow range) on the old code bits, so the stage's
       critical narrow-range path keeps its driver, and only the full-range
       loads move. No constraint was added to the compact lane.
     - the ECO record (changed path before and after at both corners);
       ``timing`` of ``lane_compact_eco``; ``make verify-compact-eco``
       (flat timing, joint-input timing on and off)
   * - F2
     - medium
     - Base layers compare cells and fill alone, so a route that moved a
       neighbour's M5 segment or added a V4 would pass. Limiting the
       detailed router to M4 takes every net that reaches M5 or M6 down to
       M4.
     - ``lane_compact_eco`` freezes V4, M5, V5 and M6. The global route of
       the change is held to M2 to M4 and the detailed router gets no layer
       limit. A net that only gains a spare input keeps its wiring and gets
       a branch, and only the nets that lose loads are routed again. Fill
       stays in place.
     - ``frozen`` of ``lane_compact_eco`` (layers, base layers, clock tree)
   * - F3
     - medium
     - A cluster that moves into the west strip would stitch a ``clk``
       spare flip-flop into the ``cfg_clk`` chain, mixing clocks, and a
       register fix in the register block would need a ``cfg_clk`` spare.
     - A spare flip-flop joins the nearest link of a chain and takes that
       chain's clock. In the layout every cluster's nearest link is on
       ``clk``, since the register block's ``clk`` shadow registers stand
       in the west strip too, so the pool holds no ``cfg_clk`` flip-flop.
       That is stated in the specification and left open.
     - the floorplan check's chains; ``make verify-compact`` (scan shift
       through every chain); ``timing`` of ``sampler_compact`` in ``shift``
   * - F4
     - low
     - The pool was sized for a 20 um reach, but the top's 10 x 5 grid
       leaves cells up to 30 um from a cluster.
     - The specification states a 30 um reach for the top, about 29 ps for
       an x1 inverter, and the spare check measures the largest distance.
     - the spare check of ``make verify-compact`` (27.6 um at the top,
       21.1 um in the lane)
   * - F5
     - low
     - 10-bit full-range white sets the flags after the change and not
       before, while ``ID`` reads the same in every design, so a driver
       cannot tell which widening a part has.
     - The interface document names the design that carries each change,
       states that ``ID`` does not tell the widenings apart, and gives the
       test that does (one 10-bit full-range white texel, then
       ``STATUS``).
     - ``lane:clamp`` of ``lane_compact_eco`` (flags of each texel alone,
       10-bit full-range white flagged); no sampler run converts that texel
       alone, which is left open
   * - F6
     - low
     - Both documents said that white sets the flags because the range
       factors are rounded up, which holds for narrow Y only. The
       full-range factor times 4095 is 2^28 - 16, and white reaches 2^20
       through the rounding term.
     - The interface document and the known limits give each cause where
       it applies.
     - the white vectors of ``lane:clamp`` and ``sampler:formats``

Review of the 1.2 GHz grade
---------------------------

The findings G1 to G5 below were found in the plan of the 1.2 GHz grade
before its first synthesis, against the requirements, the specification and
the interface document, and changed the plan as stated. Smaller points were
folded into it: partition budgets
derived again for 805 ps, first-stage clock gates enabled from registers,
the lanes' read-back into the register block and the filter's weight into a
blend product known to fail, the RTL changes made as patches on a copy, the
SRAMs taken at 3.4 mW, and the synchronizers' MTBF computed again.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - high
     - ``pix_ready`` into the skid buffer's entry clock gates has +60.2 ps
       at 941 ps. With the 470 ps budget kept, 335 ps remain inside at
       833 ps, about -48 ps, and no added stage helps a handshake input.
     - The skid buffer is rebuilt so that ``pix_ready`` reaches only
       multiplexer selects and register inputs, never a clock gate's enable
       (``grade/04_skid_buffer.patch``). The budget stays.
     - the named path from ``pix_ready`` on the routed ``sampler_1200``
       (``paths.txt``); the stall runs of the grade's sampler bench; the
       fault that drops ``pix_ready`` from the output register's select,
       which the bench must catch
   * - G2
     - medium
     - Adding one lane stage fails the sampler bench's exact-latency check
       (24 against ``LATENCY`` 23) and its in-flight check (31 against
       ``MAX_IN_FLIGHT`` 30).
     - A stage would change ``LATENCY`` of all three benches,
       ``LANE_LATENCY`` and ``MAX_IN_FLIGHT`` in the grade's copies by one
       patch and nothing else. No stage was needed, so the grade's benches
       are the fixed sources' benches unchanged and no such patch exists.
     - the grade's benches at the latencies of the compact design (14 and 23)
   * - G3
     - medium
     - The package constants do not move the stages. A convergence constant
       of 1 would blend quad k's texels with quad k-1's weights and tag.
     - Each stage would be an edit at a named place with its constant in the
       same patch. No stage was added and no constant changed.
     - the tag check on every pixel of the grade's sampler bench
   * - G4
     - medium
     - The index cycle's 47 ps at 833 ps rests on one placement. Another run
       of the same netlist gave 104 ps at 941 ps (-4 ps at 833), and the
       ``dx`` registers had 22 ps less.
     - The clamp's range compare and the leading-slot search are registered
       flags of the matrix sum stage from the start
       (``grade/01_lane_index_flags.patch``). The status bits keep reading
       the result register, and both ``addr_in`` and ``dx`` are timed.
     - the named paths to ``addr_in`` and ``dx`` on the routed ``lane_1200``
       (``paths.txt``); the result register check of ``make verify-1200``
   * - G5
     - medium
     - The compact outline has 1.34 um of spare width at the filter channel,
       while one lane stage needs about 1.7 um a lane.
     - The grade was counted at the 833 ps synthesis first. No stage was
       added, but the lane grew by 148.5 um² of cells and the filter by
       50.3 um², beyond what the compact outline holds at 54% and 60%, so a
       2:1 outline was derived with the same pin edges and order.
     - the outline derivation in the specification; the floorplan checks and
       the pin order check of ``make verify-1200``

Review of the curve accuracy revision
-------------------------------------

The findings A1 to A5 below were found in the plan of the curve accuracy
revision of the 1.2 GHz grade, against the requirements, the specification
and the interface document, and changed the plan as stated.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - A1
     - medium
     - ``ID`` exists only as a case value of the register block's read
       multiplexer, folded into the D logic of the 32-bit read holding
       register (``u_config.hold_data``). Made in metal, ``0x31`` to
       ``0x32`` needs a decode of the read address and two rewired D pins,
       about ten spares, which empties the clusters by the register logic
       that the top's pool keeps for a register fix after silicon. The
       lane's all-layer ECO needs new base layers in any case.
     - The ``ID`` change is an all-layer ECO of the top, with new cells
       beside the register. Both spare pools stay whole.
     - ``frozen`` of ``sampler_1200_eco``; the spare check; the ``ID``
       reads of the revision's sampler bench
   * - A2
     - medium
     - A target stated on the model (within 2 ULP of the exact curve)
       allows 3 ULP at the lane's output, because the lane may lie 1 ULP
       from the model.
     - The target is stated on the lane's own integer evaluation at
       ``EVALUATOR_WIDTH``, over all 2^20 inputs of each curve.
     - the accuracy check (``tests/check_accuracy.py``,
       ``make accuracy-check``) and its damaged table
   * - A3
     - medium
     - The placement rule of ``frozen`` fails on any cell of the start
       database that the ECO removes, and the grade's index cells have flat
       generated names.
     - ``lane_1200_eco`` lists the removed cells as exceptions, with their
       reason. The ECO writes the list, and it is compared with the
       committed one.
     - ``frozen`` of ``lane_1200_eco``
   * - A4
     - medium
     - The sampler bench has its own segment map and ``ID`` value, and the
       grade's sampler bench does not run in CI, so CI would never check
       the new map at the top or the new ``ID``.
     - The bench patch changes that map and ``ID`` value, and CI runs a
       short part of the revision's sampler bench that reads ``ID``, beside
       the revision's lane bench.
     - CI
   * - A5
     - low
     - No octave of the new map keeps more than 15 significant bits of
       ``dx``, so ``dx[1:0]`` and their copies, 24 flip-flops a lane,
       always hold 0 after the change. The plan had said 17 bits.
     - The specification states it, and that the 24 flip-flops stay on
       their scan chains.
     - the scan shift simulation; the result register check

Review of the third synchronizer stage
--------------------------------------

The findings T1 to T3 below were found in the plan of the third stage in the
curve accuracy revision's request synchronizer, against the requirements,
the specification and the interface document, and changed the plan as
stated.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - high
     - The plan accepted three stages at a τ of one FO4 while saying that
       one FO4 is no bound near 0.63 V. At τ = 28.5 ps (1.5 FO4) and
       1,308 ps for two resolution intervals, a chip of 96 samplers reaches
       only about 2 x 10^4 years at full rate, and three stages reach
       10^9 years only for τ up to 23 ps. The inverter's FO4 need not
       describe the synchronizer's own flip-flops, whose threshold may
       differ after the top's threshold recovery.
     - τ and T_w are measured by a transistor-level simulation of the
       flip-flop flavors that the routed top uses, at SS, 0.63 V and 100 C,
       with the kit's SPICE models. The target is the chip's MTBF above
       10^6 years at 1.2 times the measured τ, and the stage count is the
       least that meets it.
     - the characterization (``tests/characterize_flop.py``, ``make
       resolution``) and its failing sweep; the MTBF check of ``make
       verify-1200-sync`` and its damaged report
   * - T2
     - medium
     - The plan kept "the base layers and layers M1 to M4" in ``[frozen]``,
       but ``layers`` lists the layers that must not change. The first
       rewired net on M2 would fail the check, and V4 to M9 would go
       unchecked.
     - ``keep`` holds the base layers, and ``layers`` lists every layer
       from V4 up.
     - ``frozen`` of ``sampler_1200_sync``
   * - T3
     - low
     - The specification took 50 MHz of request edges from "at least 8
       ``cfg_clk`` cycles" an access, but the interface allows an access
       every six cycles (request at c, ``reg_ack`` at c+4, request lowered
       at c+5, next request at c+6), so full-rate requests toggle at
       66.7 MHz and every MTBF in the specification and the integration
       notes was a third too high.
     - The MTBF figures are computed again at 66.7 MHz, for the released
       designs too.
     - the specification's synchronizer sections; the integration notes;
       the MTBF check's table
