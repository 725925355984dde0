Eight lanes: floorplan, placement and route of the derivative
=============================================================

This run took the frozen RTL at ``LANES`` = 8 (the derivative
``organza_psl_x8``, ``PSL_LANES`` = 8 from its design file) through
synthesis, floorplan, grid, scan, placement, clock trees, routing, fill and
the ECO round with ``make LEVEL=organza_psl_x8``, on 23 December 2026, with
the same scripts as the 6-lane block. Nothing in them had to change for the
lane count: they find the macros, pins and port registers by query, and the
outline follows from the netlist. The layout went to the whole sign-off without a
second attempt (``signoff_eight_lanes.rst``).

Size
----

Synthesis gave 62,396 cells, 12,740 of them registers (6 lanes: 55,175 and
11,229). The 6-lane netlist synthesized from the same commit is byte for
byte that of release 1.0, so selecting the lane count by the design file
changed nothing at 6 lanes. After the clock trees the block holds 78,812
instances without fill and decap, after routing 81,110 (3,930 of them hold
buffers), and after the ECO round 81,133.

Floorplan
---------

At 52% and 1.6:1, 8,852.2 um2 of cells and 18,726.4 um2 of macros give a
core of 292.03 x 182.52 um at 51.7% and a die of 294.19 x 184.68 um
(54,331 um2), inside the derivative's die-area goal of 53,500 to
55,350 um2. The four alignment pairs take 189.9 um of the north edge and
the history column 173.76 um of the east edge, four face-to-face pairs with
1.92 um between them. The FIFO register files stand just north of their
port strips.

.. image:: eight_lanes_floorplan.png

The pin spacing comes out at five tracks. The link pins have 232.5 um of the
south edge, about nine M5 tracks a pin, so the combiner's 274 pins in the
94.5 um below the alignment row set it, at five M6 tracks. The floorplan
check passes on the placed design: 24 macros placed, oriented and flush,
no cell in a halo, every pin on its edge and layer, SLVT 9.5% of the cells
at placement, 16 chains of 794 to 795 flops with 33 lockup latches.

Timing
------

Slack in ps at SS with 5% derates and the setup uncertainty; hold at FF.
Every stage from the clock trees on times all three modes; the table gives
the worst of them.

============== ========= ========= =========== ===========
Stage          core_clk  link_clk  core hold   link hold
============== ========= ========= =========== ===========
placement      +44.6     +231.3    n/a         n/a
clock trees    +46.8     +74.0     +6.1        +6.2
global route   +42.3     +72.0     -11.1       +4.0
repaired       +49.0     +68.6     +7.2        +8.4
routed         +42.6     +86.3     +7.1        +8.1
ECO            +42.6     +86.3     +7.1        +9.6
============== ========= ========= =========== ===========

As at 6 lanes, the worst core paths after placement run from the
alignment buffer's tag match (``u_align.u_head.out_tag[12]`` to
``u_align.hold_left[0]``). The 39 hold misses at FF on global routes were
repaired there with 2,298 buffers. Global routing left 23 gcell edges over
their adjusted capacity, all with free tracks, and detailed routing closed
with no violation in 152 s for the whole stage. The ECO round added 23 cells
and rerouted 42 nets.

The clock report of the routed layout gives 305.5 ps of insertion on
``core_clk`` (skew 44.6 ps) and 174.9 ps on ``link_clk`` (skew 10.6 ps),
with the TX port registers at 173.3 ps against the plan's 230 ps.

What was not checked here
-------------------------

This record covers the layout alone. Its sign-off, the clock controllers'
simulation with SS and FF delays and the hand-off views are recorded
elsewhere.
