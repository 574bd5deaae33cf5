Calicuta-TS interface
=====================

The sampler takes one bilinear quad of YCbCr texels a cycle from the texture
cache and returns one filtered FP16 RGBA pixel a cycle to the shader. Each
texel goes through its own conversion lane: unpack and range expansion, a
programmable 3x3 matrix with offsets, and an inverse transfer curve (PQ or
HLG) evaluated from a coefficient table. The filter blends the four linear
texels with the bilinear weights. This page gives everything that is seen at
the ports and in the registers, fully enough to verify the design from it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0625 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - configuration clock, 200 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - configuration reset, active low
   * - ``tex_valid``
     - in
     - 1
     - ``clk``
     - a quad is offered
   * - ``tex_ready``
     - out
     - 1
     - ``clk``
     - the sampler takes the quad at this edge
   * - ``tex_data``
     - in
     - 220
     - ``clk``
     - quad, see `Texel quad`_
   * - ``pix_valid``
     - out
     - 1
     - ``clk``
     - a pixel is offered
   * - ``pix_ready``
     - in
     - 1
     - ``clk``
     - the shader takes the pixel at this edge
   * - ``pix_data``
     - out
     - 72
     - ``clk``
     - pixel, see `Pixel`_
   * - ``reg_req``
     - in
     - 1
     - ``cfg_clk``
     - register request, held until ``reg_ack``
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - one-cycle acknowledge
   * - ``reg_write``
     - in
     - 1
     - ``cfg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - ``cfg_clk``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data, valid in the ``reg_ack`` cycle and held until the next read completes or a configuration
       reset clears it
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in functional operation
   * - ``scan_in``
     - in
     - 23
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 23
     -
     - scan chain outputs

Both clocks run in every mode. ``scan_en`` and ``test_mode`` must be low in
functional operation.

Data formats
------------

Texel quad
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``tex_data``
     - Field
   * - ``[48n+15:48n]``
     - Y container of texel n (n = 0 to 3)
   * - ``[48n+31:48n+16]``
     - Cb container of texel n
   * - ``[48n+47:48n+32]``
     - Cr container of texel n
   * - ``[199:192]``
     - ``frac_u``, horizontal fraction in units of 1/256
   * - ``[207:200]``
     - ``frac_v``, vertical fraction in units of 1/256
   * - ``[215:208]``
     - tag
   * - ``[219:216]``
     - format code

Texel 0 is at (u, v), texel 1 at (u+1, v), texel 2 at (u, v+1) and texel 3 at
(u+1, v+1).

Format code
~~~~~~~~~~~

All 16 codes are legal. Each bit selects one property, and the format applies
to all four texels of the quad.

.. list-table::
   :header-rows: 1

   * - Bit
     - 0
     - 1
   * - 0
     - 10-bit code
     - 12-bit code
   * - 1
     - code in the low bits of the container (``[W-1:0]``)
     - code in the high bits of the container (``[15:16-W]``)
   * - 2
     - narrow range
     - full range
   * - 3
     - PQ
     - HLG

The other container bits are ignored.

Pixel
~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``pix_data``
     - Field
   * - ``[15:0]``
     - R, FP16
   * - ``[31:16]``
     - G, FP16
   * - ``[47:32]``
     - B, FP16
   * - ``[63:48]``
     - A, always ``16'h3C00`` (1.0)
   * - ``[71:64]``
     - tag of the quad

Conversion
----------

The lane arithmetic up to the segment index is fixed-point and exact, so the
reference model reproduces it bit for bit. ``>>>`` is an arithmetic shift
right (floor division by a power of two).

Unpack and range expansion
~~~~~~~~~~~~~~~~~~~~~~~~~~

The code ``c`` of width W (10 or 12) is taken from the container as the
format says and widened to 12 bits (``c12 = c << 2`` for a 10-bit code).

The compact design after its metal-only change (sign-off configurations
``lane_compact_eco`` and ``sampler_compact_eco``) widens a 10-bit full-range
Y code by repeating its two top bits below it, ``c12 = (c << 2) | (c >> 8)``,
so that code 0 gives 0 and code 1023 gives 4095. Every Y code then lies
within 0.75 of a 12-bit code of ``c * 4095 / 1023``, the BT.2100 full-range
value, and 10-bit full-range black and white give exactly the results of
12-bit ones. Cb and Cr keep ``c << 2``, which holds code 512 exactly at the
neutral level. The closed, revised and compact designs as released widen
every 10-bit code with ``c << 2``.

Each component is then expanded to a signed value ``n`` with 16 fraction bits
(18 bits in all):

.. list-table::
   :header-rows: 1

   * - Component
     - Range
     - Offset ``d``
     - Factor ``K``
   * - Y
     - narrow
     - ``c12 - 256``
     - 76609
   * - Y
     - full
     - ``c12``
     - 65552
   * - Cb, Cr
     - narrow
     - ``c12 - 2048``
     - 74898
   * - Cb, Cr
     - full
     - ``c12 - 2048``
     - 65552

``n = (d * K + 2048) >>> 12``. The factors lie within one unit of
``2^28 / 3504``, ``2^28 / 3584`` and ``2^28 / 4095``, and the table above
defines them.

Matrix and offsets
~~~~~~~~~~~~~~~~~~

The matrix coefficients ``M[i][j]`` are signed 18-bit values with 14 fraction
bits (range -8 to 8), and the offsets ``O[i]`` are signed 20-bit values with
16 fraction bits. With ``v = (nY, nCb, nCr)``, the result of row ``i`` (R', G'
and B' for i = 0, 1 and 2) is

``r[i] = (M[i][0]*v[0] + M[i][1]*v[1] + M[i][2]*v[2] + (O[i] << 14) + 512) >>> 10``

a signed 27-bit value with 20 fraction bits. Every register setting and code
fits this width without overflow.

Out-of-range status
~~~~~~~~~~~~~~~~~~~

A result with ``r[i] < 0`` or ``r[i] >= 2^20`` (R', G' or B' outside the
range ``0 <= r[i] < 2^20``) sets the sticky out-of-range flag of that lane and
channel in ``STATUS``. A flag is set once for each valid texel, at the edge
that moves the texel from the matrix result register into the index stage, so
a stalled texel or a bubble sets nothing more. Note that nominal white sets
the flags. Narrow-range Y = 940 (10-bit) or 3760 (12-bit) gives
``r[i] = 2^20 + 16``, because the narrow Y factor is rounded up. 12-bit
full-range white gives exactly ``r[i] = 2^20``, which the rule counts as out of
range. 10-bit full-range white (Y = 1023, Cb = Cr = 512) gives ``r[i] = 2^20``
and sets the flags too in the compact design after its metal-only change, and
gives ``r[i] = 2^20 - 768`` and sets none in the other designs.

``ID`` reads ``0x43545331`` in every design but the curve accuracy revision
of the 1.2 GHz grade, and does not tell the two 10-bit widenings apart. A
part whose ``ID`` reads ``0x43545332`` is the revision and carries the luma
fix. To find out which widening another part carries, clear ``STATUS``,
convert one 10-bit full-range texel with Y = 1023 and Cb = Cr = 512, and read
``STATUS``: its flags are set only by a design with the luma fix.

Segment index
~~~~~~~~~~~~~

The closed lane indexes with ``X = r[i][19:0]``, the 20 fraction bits, so a
result outside 0 to 1 wraps: -2^-20 gives the last segment.

The revised lane, the closed lane with the late change applied, is the
delivered design. It clamps the result before the index, and the sign takes
precedence over the integer bits, since every reachable negative result also
has integer bits set:

``X = r[i][26] ? 0 : (|r[i][25:20] ? 2^20 - 1 : r[i][19:0])``

.. list-table::
   :header-rows: 1

   * - Result
     - ``X``
     - Segment and ``dx``
   * - ``r[i] < 0``
     - 0
     - segment 0, ``dx = 0``
   * - ``0 <= r[i] < 2^20``
     - ``r[i][19:0]``
     - by the part's segment map below, in the revised lane bit for bit the
       closed lane's
   * - ``r[i] >= 2^20``
     - ``2^20 - 1``
     - segment 63 and the largest ``dx`` of the map, ``(2^17 - 1) / 2^17``
       in the first map and ``(2^15 - 1) / 2^15`` in the second

Both the segment and ``dx`` come from the clamped ``X``, and only the
out-of-range flags read the unclamped result. A result of exactly 1.0
(``r[i] = 2^20``) is out of range, sets its flag and gives the table's value
at ``X = 2^20 - 1``. The clamp adds no stage, so the lane latency stays 14
edges and texel-in to pixel-out stays 23. The revised lane keeps the closed
lane's registers, ports, port timing and latency, and ``ID`` reads the same in
both. The closed lane is the database before the change, kept so that it can
be rebuilt and compared. The compact design carries the clamp too, and the
compact design after its metal-only change, the one that a new chip
floorplan integrates, carries the clamp and the luma fix of the unpack and
range expansion section. The 1.2 GHz grade and its curve accuracy revision
carry both as well.

Two segment maps are in use, and ``ID`` tells them apart:

.. list-table::
   :header-rows: 1

   * - ``ID``
     - Designs
     - Segment map
   * - ``0x43545331``
     - every design but the curve accuracy revision
     - the first map, four segments in every octave
   * - ``0x43545332``
     - the curve accuracy revision of the 1.2 GHz grade (sign-off
       configurations ``lane_1200_eco`` and ``sampler_1200_eco``)
     - the second map, with more segments in the top octaves

In both maps the 64 segments of each curve are log-spaced and rise with
``X``, and the SRAM word address is ``{curve, segment}`` (``64 x curve +
segment``), with curve 0 for PQ and 1 for HLG. The coefficient word and the
evaluation below are the same in both. A table written for one map loads
into a part with the other without error and converts wrongly, and nothing
but ``ID`` tells the two parts apart. Read ``ID`` before you load the table.

With ``lz`` the number of leading zeros of the 20-bit ``X`` (20 for
``X = 0``) and ``e = min(lz, 15)``, the leading one of ``X`` is at bit
``p = 19 - e`` for ``e < 15``. Octave ``e`` holds R' from 2^-(e+1) to
2^-e, and ``e = 15`` holds every code below 2^-15.

In the first map each octave from 1/2 down to 2^-15 has four equal segments,
and the codes below 2^-15 four segments of 8 codes each:

- For ``e < 15`` the sub-segment is ``s = X[p-1:p-2]`` and the position is
  ``dx = X[p-3:0] / 2^(p-2)``.
- For ``e = 15``, ``s = X[4:3]`` and ``dx = X[2:0] / 8``.

The segment is ``4*(15 - e) + s`` (0 to 63). ``dx`` has at most 17
significant bits and lies in [0, 1).

In the second map octave ``e < 15`` has ``2^n`` segments, of which the
first is ``B``, as the table below gives:

- For ``e < 15`` the segment is ``B + X[p-1:p-n]`` (``B`` alone when
  ``n = 0``) and the position is ``dx = X[p-n-1:0] / 2^(p-n)``.
- For ``e = 15`` the segment is ``X[4:3]`` and ``dx = X[2:0] / 8``, as in
  the first map.

.. list-table::
   :header-rows: 1

   * - ``e``
     - R'
     - ``n``
     - Segments of each curve
     - Significant bits of ``dx``
   * - 0
     - 1/2 to 1
     - 4
     - 48 to 63
     - 15
   * - 1
     - 1/4 to 1/2
     - 3
     - 40 to 47
     - 15
   * - 2
     - 1/8 to 1/4
     - 3
     - 32 to 39
     - 14
   * - 3
     - 1/16 to 1/8
     - 2
     - 28 to 31
     - 14
   * - 4
     - 1/32 to 1/16
     - 2
     - 24 to 27
     - 13
   * - 5
     - 1/64 to 1/32
     - 1
     - 22 and 23
     - 13
   * - 6
     - 1/128 to 1/64
     - 1
     - 20 and 21
     - 12
   * - 7
     - 1/256 to 1/128
     - 0
     - 18
     - 12
   * - 8 to 14
     - 2^-15 to 1/256
     - 1
     - ``32 - 2e`` and ``33 - 2e`` (16 and 17 for ``e = 8``, down to 4 and 5
       for ``e = 14``)
     - ``18 - e`` (10 down to 4)
   * - 15
     - below 2^-15
     -
     - 0 to 3
     - 3

Every ``B`` is a multiple of ``2^n``, so the ``n`` bits fill the low bits of
``B`` and the sum has no carry. Segment 19 is not used, and the words at SRAM
addresses 19 and 83 are never read in conversion. ``dx`` has at most 15
significant bits and lies in [0, 1). For example, ``X = 0x90000``
(R' = 0.5625) gives segment 50 and ``dx = 0`` in the second map, and
segment 60 and ``dx = 0.5`` in the first.

Coefficient word
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - ``[63:58]``
     - ``s``, scale
     - unsigned
   * - ``[57:36]``
     - ``c0``
     - signed, 21 fraction bits
   * - ``[35:16]``
     - ``c1``
     - signed, 18 fraction bits
   * - ``[15:0]``
     - ``c2``
     - signed, 14 fraction bits

The curve value in a segment is ``y = 2^-s * (c0 + c1*dx + c2*dx^2)``.

Curve evaluation and rounding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The evaluator computes the quadratic in Horner form with ``W =
EVALUATOR_WIDTH`` fraction bits (18 to 21) and truncates each product to that
width. All values below are integers in units of 2^-W:

- ``dxw = dx * 2^W`` (exact)
- ``t = (c1 << (W - 18)) + ((c2 * dxw) >>> 14)``
- ``yw = (c0 >>> (21 - W)) + ((t * dxw) >>> W)``

The lane result is ``yw * 2^-(W + s)`` rounded to FP16, to nearest with ties
to even, subnormals included. A result of zero or below gives +0. Every
result lies below 8, so none overflows.

The reference model evaluates ``y`` in double precision from the same
coefficient word and rounds it to FP16 the same way. With the delivered tables
the lane result matches the model within 1 FP16 ULP at every input. Other words are evaluated exactly as
above, and where the terms cancel or the result is small the truncation can leave it further from the model.

Bilinear filter
~~~~~~~~~~~~~~~

With ``fu = frac_u`` and ``fv = frac_v``, the weights are the integers
``w0 = (256-fu)(256-fv)``, ``w1 = fu(256-fv)``, ``w2 = (256-fu)fv`` and
``w3 = fu*fv``, which add up to 65536. Each of R, G and B is
``(w0*L0 + w1*L1 + w2*L2 + w3*L3) / 65536`` of the four lane results, rounded
once to FP16 (to nearest, ties to even). The model computes the sum in double
precision. With the delivered tables every channel of every pixel matches the model within 2 FP16 ULP,
counted as the difference of the two 16-bit codes (all results are zero or
positive). Alpha is 1.0.

Texel and pixel links
---------------------

Both links are valid/ready links. A quad is taken at a rising edge of ``clk``
with ``tex_valid`` and ``tex_ready`` both high. A pixel is taken at a rising
edge with ``pix_valid`` and ``pix_ready`` both high. ``pix_valid`` and
``pix_data`` do not change while ``pix_valid`` is high and ``pix_ready`` is
low. ``tex_ready`` does not depend on ``tex_valid`` in the same cycle, and
``pix_valid`` does not depend on ``pix_ready``. Pixels leave in the order in
which their quads arrived, each with its own tag.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With ``tex_valid`` and ``pix_ready`` held high and no configuration drain, the
sampler takes a quad and delivers a pixel at every edge.

Latency is counted in rising edges of ``clk`` from the edge that takes a quad
to the edge after which its pixel is first presented on ``pix_valid``, with
``pix_ready`` held high. It is exactly 23 edges (``SAMPLER_LATENCY``) when the output buffer is empty.
Pixels that a stall left in the buffer stay there while quads arrive at full rate, and each adds one edge,
up to 29 edges in all: ``advance`` stays high while at most four of the seven slots are full, and three more
pixels arrive before the pipeline stops, so at most six wait behind the one on the port. Of the 23 edges,
14 are in the lane, counted from the lane's input pins to its output
pins (``LANE_LATENCY``), 8 in the filter and 1 in the output buffer.

Stalls
~~~~~~

When ``pix_ready`` is low the pixel on the port waits, and up to six pixels
queue in the output buffer. The whole datapath then stops in one cycle, and
``tex_ready`` is low while it is stopped. No pixel is lost or repeated for
any pattern of ``pix_ready``. After ``pix_ready`` returns high the sampler
resumes at one pixel a cycle.

Register port
-------------

Handshake
~~~~~~~~~

The register port is synchronous to ``cfg_clk``. To make an access, raise
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and hold all
four until ``reg_ack`` is high for one cycle. Lower ``reg_req`` in the cycle
after ``reg_ack``. For a read, ``reg_rdata`` holds the data in the ``reg_ack``
cycle and keeps it until the next read completes. You can raise the next
request in the cycle after you lower ``reg_req``. The block does not answer a
request that falls before its acknowledge, and answers every request that is
held exactly once. A request that falls at the edge at which ``reg_ack`` rises has been answered.

A register read or write that needs no drain takes 4 ``cfg_clk`` cycles: a
request raised in cycle c gets ``reg_ack`` in cycle c+4. A STATUS write takes
at most 8, because it clears the flags in each lane in turn. A commit or a
coefficient access takes at most 11 cycles with ``pix_ready`` held high (a coefficient access at most 9),
and longer by the time that ``pix_ready`` low holds quads in the lanes. After you
withdraw a request, the block waits until the core's acknowledge has stayed
low for three cycles before it takes the next one, so a request raised right
after a withdrawn one takes up to five cycles more than alone: at most 9 for an access without drain and
13 for a ``STATUS`` write. A request that you drop before its acknowledge is not answered, but its
action may already have been applied. These figures hold at every phase of
``cfg_clk`` against ``clk``, in the design with the three-stage request
synchronizer as well.

Register map
~~~~~~~~~~~~

Addresses are word addresses. Reading an address that is not listed returns
0, and writing it has no effect, but both are acknowledged.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - ``0x00``
     - ``ID``
     - RO
     - ``0x43545331``, or ``0x43545332`` in the curve accuracy revision
     - identifies the block and its segment map (see `Segment index`_)
   * - ``0x01``
     - ``STATUS``
     - RO, W1C
     - 0
     - bit ``3n+c`` is the out-of-range flag of lane n and channel c (0 R', 1 G', 2 B'); bits 31:12 read 0
   * - ``0x04`` to ``0x0C``
     - ``MATRIX_00`` to ``MATRIX_22``
     - RW
     - BT.2020
     - shadow ``M[i][j]`` at ``0x04 + 3i + j``, in bits 17:0, read sign-extended
   * - ``0x0D`` to ``0x0F``
     - ``OFFSET_0`` to ``OFFSET_2``
     - RW
     - 0
     - shadow ``O[i]``, in bits 19:0, read sign-extended
   * - ``0x10``
     - ``COMMIT``
     - WO
     -
     - a write drains the datapath and applies the whole shadow set to all four lanes
   * - ``0x11``
     - ``COEF_ADDRESS``
     - RW
     - none
     - word address in bits 6:0, lane for reads in bits 9:8, channel for reads in bits 13:12 (0 R', 1 G', 2 and 3 B')
   * - ``0x12``
     - ``COEF_DATA_LOW``
     - RW
     - none
     - bits 31:0 of the word to write
   * - ``0x13``
     - ``COEF_DATA_HIGH``
     - RW
     - none
     - bits 63:32 of the word to write
   * - ``0x14``
     - ``COEF_WRITE``
     - WO
     -
     - a write drains the datapath and writes the staged word to ``COEF_ADDRESS[6:0]`` of all 12 SRAMs
   * - ``0x15``
     - ``COEF_READ``
     - WO
     -
     - a write drains the datapath and reads the word at ``COEF_ADDRESS`` from the selected lane and channel
   * - ``0x16``
     - ``COEF_READ_LOW``
     - RO
     - none
     - bits 31:0 of the word last read
   * - ``0x17``
     - ``COEF_READ_HIGH``
     - RO
     - none
     - bits 63:32 of the word last read

Unused bits of a written register are ignored, and read 0 (or the sign, where
stated). Reading a WO register returns 0. Registers marked "none" keep their
value through a core reset and are unknown after power-up. The BT.2020 reset
values of the matrix, in register order, are 16384, 0, 24160, 16384, -2696,
-9361, 16384, 30825 and 0.

Configuration against traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A shadow matrix or offset write, and every register read, take effect at once
and do not stop traffic. The lanes convert every texel with the working copy,
which only a commit changes.

A commit, a coefficient write and a coefficient read each drain the datapath
first. ``tex_ready`` falls at the third ``clk`` edge after the synchronized
request rises in the core, and stays low until the action is complete. The core waits until no quad remains in the input register or in any
lane, performs the action, and releases ``tex_ready``. Quads taken before the
drain are converted entirely with the old matrix or table, and quads taken
after it entirely with the new one, so no pixel ever mixes the two. While
``pix_ready`` low holds quads in the lanes, the drain cannot finish and the request waits. It completes once
they have left the lanes, and quads held only in the filter and the output buffer do not delay it.

The STATUS flags are set by traffic and cleared by a W1C write with no
drain. If a flag is set and cleared at the same edge, it stays set.

The port serves one request at a time. A coefficient read issued after a
coefficient write to the same word returns the written word. A commit after a
shadow write applies that write.

Resets
------

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk`` domain.
Each is synchronized on both edges by two flip-flops clocked by its own clock,
so each reaches its domain at the second rising edge of its clock after the pin
changes, where it gates ``tex_ready`` or ``reg_ack``, and clears the registers at the third. In
``test_mode`` the pin drives the registers' synchronous reset directly, so it acts at the first rising edge
of its clock after the pin changes.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
     - Minimum low time
   * - ``rst_n``
     - the pipelines and their valid bits, the output buffer, the shadow and
       working matrices and offsets, STATUS, the core side of the register
       crossing
     - the SRAM contents, ``COEF_ADDRESS``, ``COEF_DATA_LOW``, ``COEF_DATA_HIGH``,
       ``COEF_READ_LOW``, ``COEF_READ_HIGH``
     - 40 ns
   * - ``cfg_rst_n``
     - the register block: its request, acknowledge and read data state
     - everything in the ``clk`` domain
     - 40 ns

The minimum low time is long enough for the synchronizers, for every pipeline
stage, and for a handshake that was in flight to finish or to be abandoned
on both sides. Between two pulses the pin may be high for any time. A core reset does not stop ``cfg_clk``
logic, and a configuration reset does not stop traffic.

Transfers around a reset
~~~~~~~~~~~~~~~~~~~~~~~~

``tex_ready`` is low from the second rising edge after ``rst_n`` falls until
the third rising edge after ``rst_n`` rises, so the first quad can be taken at
the fourth edge after ``rst_n`` rises. A quad taken at the first or second
edge after ``rst_n`` falls is discarded with the rest of the pipeline, and no
pixel is delivered for it. ``pix_valid`` is low from the third edge after
``rst_n`` falls until the first pixel of a new quad arrives.

``reg_ack`` is low from the second rising edge of ``cfg_clk`` after
``cfg_rst_n`` falls until the request that follows the reset has been served. ``reg_rdata`` reads 0 from
the third edge after ``cfg_rst_n`` falls. At the second it may take the data of a held read whose
``reg_ack`` the reset suppresses.
A request held through a configuration reset is served once after the reset
ends, with ``reg_ack`` after the sixth ``cfg_clk`` edge after ``cfg_rst_n``
rises for an access that needs no drain, and after the eighth at most for a
STATUS write. A request raised after the k-th ``cfg_clk`` edge after ``cfg_rst_n`` rises gets ``reg_ack``
after edge max(6, k + 4) if it needs no drain. If ``cfg_rst_n`` falls while an action waits on the drain, the core
abandons the action. An action that had already been applied stays applied,
and its acknowledge is dropped.

A core reset during a request does not lose the request. A request that the
core had not yet acknowledged is performed again after the core reset, with
the same operands, because the staging registers keep their values. A
coefficient read that had already been acknowledged returns the word read,
because the read registers keep their values. A commit performed again
applies the shadow set as the reset left it, that is, the reset values.
