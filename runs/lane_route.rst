Lane routing
============

This record covers run lane-4, which took the lane from the repaired
placement through the clock tree, global and detailed routing, filler cells
and the final database, GDS and views. You rebuild it with
``make final-lane views-lane``, and stop at global routing with
``make global-route-lane``.

lane-4: clock tree, routing and the index cycle
-----------------------------------------------

The clock tree is built on the repaired placement with clock wires priced
as M5, and setup and hold are repaired behind it at the slow and fast
corners together, with the lane SDC read again so that the port budgets
count from the tree's mean arrival. Hold is repaired with a 10 ps margin on
top of the 50 ps hold time of the SRAMs.

The tree builder kept the SRAM clock pins on the register tree. Each SRAM is
clocked through its own clock gate, and the three SRAM clock pins arrived
within 2.5 ps of the latest register at both corners, with no separate macro
tree. The SRAM clock pins therefore needed no moving. After the tree::

    Arrival clk SS registers  2538 pins: min  209.7, max  232.1, mean  221.3, skew  22.4 ps
    Arrival clk SS macros        3 pins: min  232.5, max  234.1, mean  233.3, skew   1.6 ps
    Arrival clk FF registers  2538 pins: min  108.7, max  122.9, mean  115.8, skew  14.2 ps
    Arrival clk FF macros        3 pins: min  122.3, max  123.9, mean  123.1, skew   1.6 ps

Repair behind the tree took setup from -3.6 ps to +15.3 ps and added 329 hold
buffers. Global routing found no overflow, with setup at +12.0 ps, and its
own repair added 313 hold buffers, most of them on scan paths. Detailed
routing left no violations. With extracted parasitics, one corner a session::

    Worst slack SS: setup 21.2 ps, hold 18.3 ps
    Index SS: slack 98.2 ps against the bound
    Overflow: 0 horizontal, 0 vertical, 0 total
    Router violations: 0
    Worst slack FF: setup 148.0 ps, hold 8.7 ps

The index cycle keeps its 120 ps reserve with 98.2 ps to spare, because its
bound is already the period less the reserve. The worst index path runs from
``u_matrix.result[11]`` through 11 gates to ``addr_in[0]`` of the bottom
SRAM. Hold into the SRAMs, with the 50 ps hold time of their view, keeps
126.1 ps at the slow corner and 28.6 ps at the fast one.

Sign-off passed its slack, electrical, clocks, routing, placement, macros
and grid checks on the routed lane, with 26.9 ps of setup slack at SS,
9.3 ps of hold slack at FF, 200 ps of clock latency and 20 ps of skew.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement (lane-3)
     - Routed (lane-4)
   * - Setup worst slack, SS
     - +29.4 ps, ideal clock
     - +21.2 ps
   * - Hold worst slack, FF
     - not judged
     - +8.7 ps
   * - Index cycle slack against its bound, SS
     - +124.9 ps
     - +98.2 ps
   * - Insertion delay, SS (registers, mean)
     - none
     - 210.2 ps
   * - Skew at the registers, SS and FF
     - none
     - 21.0 ps and 12.7 ps
   * - Overflow
     - 0.099 (placement density)
     - 0
   * - Router violations
     - not routed
     - 0
   * - Design area
     - 3,785 um²
     - 3,862 um²

Not checked
-----------

The routed lane passed sign-off's ``equiv`` and ``rtl`` checks, and the
project's equivalence job proved its routed netlist equal to the RTL. Its
drop, power, antenna and DRC checks were not run here. The final report of
the flow read a drop of 0.72% on VDD and 0.67% on VSS, above the 0.6% that
the partition takes of the drop limit, with the grid fed over all of its top
straps.
