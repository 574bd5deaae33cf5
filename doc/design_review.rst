Design review
=============

The plan was read against the requirements before any design work, by
engineers with no part in it, who worked concrete cases through it. Each
finding below was shown with a failing case, and the plan was changed as
stated. A second reading of the plan added the findings S1 to S3. The last
column names the test or run that covers each finding. Bench runs are named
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
