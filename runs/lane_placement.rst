Lane placement
==============

lane-1: index cycle short of its reserve
----------------------------------------

The first placement of the full lane met 941 ps with 17.2 ps to spare, but
the index cycle, from the matrix result register to the SRAM address, kept
only 112.9 ps of the 120 ps that the late clamp will need::

    g_channel[0].u_channel.u_ram.u_sram/addr_in[1]  863.0  750.1  112.9 (MET)

The path runs through nine x1 gates from a scan flip-flop with 130 ps of
clock-to-output, and the bottom SRAM of the column is the farthest from the
index logic. Nothing in the constraints asked synthesis or placement to do
better than the period. The lane SDC now bounds every SRAM address pin with
``set_max_delay`` at the period less 120 ps, with its reason above it, so
the reserve is held by the tools and checked as slack.

lane-2: scan check and corner blockage
--------------------------------------

With the bound, the index cycle closed with 124.9 ps against it (244.9 ps
against the period), but the floorplan check failed::

    FAIL: instance u_matrix.result\[22\]$_DFF_P_ lies in the corner blockage
    FAIL: chain 3 branches or stops after 347 flops
    FAIL: 3 complete scan chains, 4 planned

The check ran on the globally placed DEF, in which two flip-flops still
overlapped the blocked corner, and its chain trace stopped at a
``CKINVDCx20`` that synthesis had put on a scan net. Detailed placement is now
on by default, and the trace follows clock buffers and inverters as it does
other buffers.

lane-3: passed
--------------

After legalization the lane met setup with 2.3 ps to spare, the index cycle
kept 124.9 ps beyond its reserve, the four chains held 634, 635, 634 and 635
flip-flops, and utilization was 55.9% against the 54% target. SLVT cells were
12.4% of all cells.

Not checked
-----------

Hold, clock tree, routing and extraction were not run. The index-cycle
reserve must be measured again on the routed, hold-repaired and extracted
lane, because hold repair on the SRAM address can add delay on the same
nets.
