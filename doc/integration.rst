Integration notes
=================

The sampler is delivered as a hardened block: a GDS with its two hardened
partitions merged in, a LEF abstract, Liberty views for the slow, typical and
fast corners, the final netlist, SPEF and the SDC of each mode. This page
tells you what the chip must provide and what you can expect at the
boundary. The ports, registers and their behaviour are given in the
Calicuta-TS interface document.

Placement on the chip
---------------------

The outline is a 2:1 rectangle, 344.52 x 172.26 um in the placement runs
recorded in ``runs/``. The outline is not yet frozen, so take these figures
as the current ones.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - north
     - ``tex_valid``, ``tex_ready``, ``tex_data``, ``clk``, ``rst_n``
   * - south
     - ``pix_valid``, ``pix_ready``, ``pix_data``
   * - west
     - register port, ``cfg_clk``, ``cfg_rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``

The block routes signals on M1 to M7, and M8 and M9 carry its power mesh.
Leave the thermal and process monitor's 20 x 20 um keep-out free of your own
wiring below M7. It is centred at one third of the width from the west edge
and at half the height, and the block places and routes nothing on M1 to M6
there. The sensor wiring may cross the block on M7 over the keep-out only.

Supplies
--------

VDD and VSS are the M9 straps of the block's mesh. Feed each rail from bumps
at a 50 um pitch or closer, each bump spread over several points of its pad.
The IR-drop budget of 3% per rail is split 2.4% for the top's mesh and 0.6%
inside each partition. The SRAMs are taken at 3 mW each, which is an
estimate, since their only Liberty view is typical.

Clocks and resets
-----------------

``clk`` runs at 1.0625 GHz and ``cfg_clk`` at 200 MHz, and both must run in
every mode, scan included, because the reset synchronizers are clocked flops.
The two clocks are asynchronous to each other. Hold each reset low for at
least 40 ns. A reset of one domain leaves the other domain running and its
port open, as the interface document describes.

Timing at the ports
-------------------

Port budgets count from the mean clock arrival at the block's registers,
which you get from the Liberty view.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside budget in ``func``
   * - ``tex_*``
     - 376 ps each way
   * - ``pix_*``
     - 470 ps each way
   * - ``reg_*``
     - 2.5 ns each way, on ``cfg_clk``
   * - all ports in ``shift`` (10 ns clocks)
     - 3 ns each way

Every input is assumed to be driven by a ``BUFx4f_ASAP7_75t_R`` and every
output to drive 4 fF.

Test
----

Hold ``scan_en`` and ``test_mode`` low in functional operation. In test mode
each reset follows its pin directly, and ``scan_en`` shifts the 23 chains.
Every flop, the reset synchronizers included, is a scan flop, and the ASAP7
scan flop inverts, so a chain of n flops inverts the shifted data n times.

Software
--------

After power-up, load the 128 coefficient words into all twelve SRAMs with
``COEF_ADDRESS``, ``COEF_DATA_LOW``, ``COEF_DATA_HIGH`` and ``COEF_WRITE``,
then write the matrix and offsets, if the BT.2020 reset values do not suit,
and ``COMMIT``. The table that the model generates is
``tests/cases/coefficient_table.hex``. A core reset keeps the SRAM contents,
so you need not load them again after one.

Hand-off views
--------------

``make handoff`` collects the views of each level from its final layout into
``build/handoff/LEVEL/``, where LEVEL is ``sampler`` for the block and
``lane`` or ``filter`` for a partition. Like the other targets, it first
brings each final layout up to date. Take the ``sampler`` folder for the
chip. The top's GDS already holds the merged
partitions, and the partition folders are there for timing the top's netlist
down through the hierarchy.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - the final layout
   * - ``LEVEL.lef``
     - the abstract, with the pins and the blocked layers
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - the timing model at the SS, TT and FF corners
   * - ``LEVEL.v``
     - the final netlist
   * - ``LEVEL.spef``
     - the parasitics extracted from the final layout
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode

Each Liberty view is written in a session of its own from the routed layout
and its extracted parasitics, in functional mode and without the input
driving cell, so that the drive you give the ports is not counted twice. The
top's views load the partitions' views of the same corner. ``test_mode`` has
no arcs, because the constraints hold it low, and neither has
``pix_data[63:48]``, which is constant. The models leave out the
exceptions that name an end point, such as the bound on each reset into its
synchronizer, so their arcs can be tighter than the block's own timing.

Each SDC is the level's constraints file with a first line that sets
``SIGNOFF_MODE`` to its mode, so you read one file for one mode. It takes the
reference of the port budgets from the procedures of the sign-off tool's SDC
support, which the file sources, so read it where those procedures are
available.

``make handoff`` ends by checking that every file is present and not empty,
and that each Liberty view of the top has both clock pins and the arcs of
the texel, pixel and register ports. ``make handoff-check
HANDOFF_CHECK_DIR=folder`` runs the same check on a copy you received.

Known limits of this version
----------------------------

- An R', G' or B' outside 0 to 1, negative or of one and above, wraps into
  the segment index and gives a wrong output. The sticky flags in ``STATUS``
  show that it happened. Full-range and narrow-range peak white (R' of
  exactly 1.0) lie in this case. A clamp ahead of the segment index is
  planned as a late change.
- The coefficient table is within 15 FP16 ULP of the exact PQ curve in the
  top octave of R' and within 3 ULP of HLG, as
  ``tests/cases/coefficient_table.txt`` reports. The hardware matches the
  table's own curve within 2 ULP.
