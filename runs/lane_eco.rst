Lane clamp ECO
==============

This record covers runs eco-1 to eco-3, which added the late change to the
closed lane as an ECO on its routed database. You rebuild the revised lane
with ``make final-lane-eco views-lane-eco``; the script is
``flow/eco/lane_clamp.tcl`` and the patched RTL that it matches is built by
``make eco-source``.

Cause
-----

An R', G' or B' from the matrix outside 0 to 1 wrapped into the wrong
segment, since the closed lane indexed with the 20 fraction bits of the
result register alone. The revised lane clamps the result ahead of the
segment index, as the interface gives it. The clamp lies in the index cycle,
for which the closed lane held 120 ps of setup slack in reserve, and the
lane's outline, pins, clock tree and placement stay as they were.

The script's steps
------------------

1. Read the closed lane's final database and its extracted parasitics, with
   the revised constraints, which time the SRAM address at the full period.
   Report the index cycle.
2. Take out the fill and decap cells, keeping their masters.
3. In each channel, for each group of five of the 20 index bits, add an
   inverter for the sign and two AND3 gates for "integer bits all zero", and
   one AO31 gate on each bit. The scan flip-flops have only QN, so each gate
   computes the inverted clamped bit, ``sign | (~bit & ~over)``.
4. Move every functional load of each bit's register output onto its gate.
   A buffer that feeds the scan chain stays on the register output, and the
   functional loads below it move instead, so the chains shift unclamped
   data. The script stops on an inverter that feeds both.
5. Place each new cell at the mean of the pins that it joins, legalize the
   new cells with every other cell locked, and connect their supplies.
6. Remove the wires of every touched net, route them globally and then in
   detail on M2 to M6, fill again, and write the database and constraints.
7. The flow's last steps then write the final database, DEF, netlist and
   GDS, and the timing report of each corner reads its own extraction.

Runs
----

eco-1 put one AO21 gate on each bit, fed by a single sign inverter and one
AND tree of the integer bits for the whole channel. The tree's last gate
drove 20 loads, and the index cycle kept only +7.2 ps at the full period on
the global route's estimate::

    clamp_channel0_integer_low/Y (AND3x1_ASAP7_75t_R)   47.3 ps
    clamp_channel0_in_range/Y (AND2x2_ASAP7_75t_R)      80.8 ps, fanout 20
    clamp_channel0_bit10/Y (AO21x1_ASAP7_75t_R)         65.8 ps

eco-2 gave every group of five bits its own copies of the sign and of the two
halves of the integer test, so that the AND2 stage went away and no gate
drives more than five loads, and used AO31 gates of the LVT flavour. The
index cycle kept +68.0 ps after extraction. Its hold report showed a path
from the result register through a clamp gate into the scan input of
``u_matrix.high_part[16]``: a repair buffer on that bit drove both index
logic and the next scan flip-flop, and had been moved onto the clamp output,
so the chain would have shifted clamped data.

eco-3 keeps such a buffer on the register output for the chain and takes its
functional loads from below it. Every clamp gate now drives functional
loads alone, and the loads that the buffer served are driven by the gate
directly, which also shortened the index path::

    Index SS: slack 111.0 ps against the bound
    Clamp SS setup: slack 89.3 ps over 96 gates, u_matrix.result[80]$_DFF_P_/QN to g_channel[2].u_channel.u_index.dx[16]$_DFF_P_/D
    Clamp SS dx registers: setup slack 89.3 ps over 51 registers
    Clamp FF hold: slack 32.0 ps over 96 gates, u_matrix.result[73]$_DFF_P_/QN to g_channel[2].u_channel.u_ram.u_sram/addr_in[0]
    ECO: cells added 96, removed 0, resized 0, moved 0; nets routed again 177

The index cycle's worst path now starts at the sign bit of channel 0
(146 ps of clock-to-output into six loads), passes its group's sign
inverter and the AO31 gate, and reaches ``addr_in[0]`` of that channel's
SRAM. No repair was needed, so no existing cell was resized or moved.

Before and after
----------------

Slack is from the flow's extracted reports and the sign-off run of the
revised lane (``lane_eco``), setup at SS and hold at FF. The index cycle is
timed at the full period in both columns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed lane
     - Revised lane
   * - worst setup, sign-off
     - +26.9 ps
     - +26.9 ps
   * - worst hold, sign-off
     - +9.3 ps
     - +9.2 ps
   * - index cycle to the SRAM address, SS
     - +218.2 ps
     - +111.0 ps
   * - index cycle into the ``dx`` registers, SS
     - not reported
     - +89.3 ps
   * - hold through the clamp, FF
     - none
     - +32.0 ps
   * - router violations, sign-off DRC
     - 0, pass
     - 0, pass
   * - logic cells (fill, decap and taps apart)
     - 18,903
     - 18,999
   * - cell area
     - 2,755.1 um²
     - 2,772.2 um²
   * - die
     - 91.26 x 73.44 um, 6,702.13 um²
     - unchanged
   * - cells added, removed, resized, moved (sign-off ``frozen``)
     - 
     - 96, 0, 0, 0
   * - nets routed again (sign-off ``frozen``)
     - 
     - 185
   * - SLVT share
     - 15.7%
     - see ``make verify-eco``

Sign-off's ``frozen`` check held the revised lane to the closed one's ports,
pins, pin order, outline, clock tree and placement, and found no change in
any. Its ``equiv`` check proved the revised lane's netlist equal to a new
synthesis of the patched RTL, and ``rtl`` compared it with the patched RTL
itself. The revised lane's LEF has the closed lane's outline and 258 pins
with equal shapes in the same order (``make final-lane-eco``).

What was not checked
--------------------

The script's placement of the new cells was judged by the timing and the
router's result, not by a picture of the cells. The SRAM paths rest on the
SRAM's typical view, so their slack is an estimate. The flow's own repair was
not run on the revised lane, since no path needed it.
