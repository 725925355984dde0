First placement
===============

This run took the complete RTL through synthesis, floorplan, power grid,
scan insertion and placement, and is the first measure of size and timing.
The synthesized netlist is proved equal to the RTL (in 13 s). The
clock mux wrapper was replaced for this run by the two-cell form that
``clock_mux_as_rtl.rst`` describes.

Size
----

Synthesis gave 62,159 cells, 12,740 of them registers, with 8,827 um2 of
logic (LEF area) beside 18,726 um2 of macros. The plan expected about
40,000 cells and 8,500 flops. Most registers sit in the alignment buffer
(5,300, mostly the tag FIFO and the pair registers), the requantizer
(2,700) and the two link units (1,600 and 1,500). SLVT cells are 3.1% of
the netlist and 4.8% after placement.

========================================= ========== ==========
Count                                     LANES = 8  LANES = 6
========================================= ========== ==========
Cells after synthesis                     62,159     55,633
Registers                                 12,740     11,229
Instances after global placement          75,352
Instances after detailed placement        75,919
  of which logic cells                    68,077
  of which taps and end caps              7,818
  of which macros                         24         20
========================================= ========== ==========

Global placement added about 4,600 buffers for timing, and the electrical
and setup repair before legalization about 570 more. Clock buffers and the
hold buffers at the fast corner are still to come (about 2,800 by the plan), so
the routed block will hold about 79,000 instances at LANES = 8, against
the 50,000 of the plan. LANES = 6 saves about 7,000 cells.

Choice of LANES
---------------

The sizing rule of the plan sets ``LANES`` from 6 to 8 to come nearest
50,000 placed instances. With the growth that this run measured, 8 lanes
place about 79,000 instances and 6 lanes about 70,000, so both miss the
figure by far, and 6 would be the nearer. ``LANES`` stays 8: 6 lanes would
cut the throughput to 6.64 G sums/s against the specification's 8.847 and
the macros from 24 to 20, to save about 11% of the instances. The excess
comes from the design itself (the 88-entry tag FIFO with its search
registers, the packer's and unpacker's unit buffers, and one inverter on
each QN-only scan flop's output), and it stays listed as an open item.

Floorplan
---------

At 52% utilization with macros counted and an aspect ratio of 1.6 the core
would be 291.17 x 181.98 um. The row count is then moved by two so that the
core's top edge lies on an M4 track, since the macros flush with it have
their pins on M4. The core is 292.03 x 182.52 um (53,302 um2) at 51.7%. The
history column needs 168 um of core height and gets 182.52, so the east-edge
arrangement holds with 14.5 um to spare below it. The alignment row takes
189.9 um of the 292.0 um width.

Timing after detailed placement
-------------------------------

Ideal clocks, SS, 5% derates and uncertainty, scan flops in place:

========= ========= ======== ==================================================
Clock     WNS (ps)  TNS      Worst path
========= ========= ======== ==================================================
core_clk  +36.5     0        u_align.u_tags.head -> u_align.u_head.out_check
link_clk  +307.2    0        u_link_tx.tx_data -> tx_data
hclk      +1264.5   0        u_ahb_regs.addr_q -> hrdata
========= ========= ======== ==================================================

The next core paths are in the alignment buffer's tag match too
(u_align.u_tags.head_start to u_align.up_hold, +47.0 ps, and to
u_align.ev_nomatch, +51.6 ps). The first path outside it, in the
requantizer's lanes (exponent to out_row), had +51 ps in a run with the
previous row count. Before the setup repair that now runs ahead of
legalization, the worst core path was u_align.read_offset to
u_align.ev_nomatch at -91.0 ps, with a 19 fF wire to a flop that the placer
had pulled towards the status counters.

Every crossing and reset path is bounded at 904 ps. The slowest synchronizer
input (an RX write pointer bit, u_link_rx.u_fifo.u_write_sync.stage1[3]) has
464 ps of that left, so no synchronized bit takes longer than about 440 ps.

The TX port registers are SDFHx2 SLVT cells held in a strip under their
pins. Their path to the pin takes 102 ps, which leaves 293 ps for the
link_clk insertion delay after the 5% derate, against the 230 ps the plan
allows. Before they were held there and kept at SLVT, the same path took
250 ps (an RVT SDFHx1 with a 12 fF wire).

Scan
----

12,718 flops became SDFH. The 16 chains hold 794 or 795 flops each, start
and end on hclk flops and change clock tree 33 times, each time through a
DLLx1 lockup latch. The clock controllers' flops and the reset synchronizers
stay off the chains.

Sign-off, early
---------------

``signoff run --early`` on the placed DEF gave SIGNOFF PARTIAL: lock,
placement (taps), sdc, constrained and exceptions pass in func, shift and
capture, with every set_max_delay at 0.904 ns.

Not run
-------

Clock tree synthesis, hold repair at the fast corner, routing, extraction
and the whole sign-off are still to come. Hold after placement (+27.6 ps)
is with ideal clocks and means little.

Congestion
----------

The routing estimate after global placement puts the fullest 1% of the die
at 1.09 of its target and the fullest 5% below it (0.92 horizontal, 0.87
vertical). A global route of an earlier placement found 23 gcell edges over
their adjusted capacity, all with free tracks beside them, so no placement
blockage was added.
