Organza-PSL design plan
=======================

Organza-PSL is the partial-sum link engine of one chip in a chain of four.
Each chip adds its 16 antennas' per-user sums to the compressed stream that
arrives from the chip upstream and passes the result on. The block is flat
and signed off on ASAP7 at a core clock of 1105.92 MHz. The same RTL is
built at two levels. ``organza_psl`` has ``LANES`` = 6, six lanes of
complex sums, and holds 20 SRAM macros (see Size). The derivative
``organza_psl_x8`` has ``LANES`` = 8 and 24 macros (see Derivative:
organza_psl_x8). The top module is ``organza_psl`` at both levels. What is
seen at the ports is specified in the interface specification, and this
plan covers how the block is built.

Data flow
---------

A group (one block of every lane) enters on ``rx_data`` as link words, is
written into the RX FIFO on ``link_clk`` and read on ``core_clk``. From there
one stream of row beats runs through the core units, one row of all lanes a
cycle:

============== ================= ===========================================
Unit           Module            Work
============== ================= ===========================================
Link receiver  ``psl_link_rx``   port registers, FILL drop, RX FIFO, deframer
                                 with CRC-32 check, unpacker
Alignment      ``psl_align``     combiner input, pairing, two banks, tag FIFO,
                                 matching, head-chip source
Decompressor   ``psl_decomp``    mantissa times 2^exponent, 20 bits
Adders         ``psl_adder``     saturating 20-bit adds, I and Q of
                                 each lane (12 at 6 lanes, 16 at 8)
Requantizer    ``psl_requant``   prediction, error feedback, true exponent,
                                 history update, one lane per submodule
Transmitter    ``psl_link_tx``   packer with CRC-32, TX FIFO, FILL insertion,
                                 port registers
============== ================= ===========================================

Every beat carries its group's tag, flags and exponents. The first beat of a
group is its header and row 0 together, so a group passes any unit in 12
cycles. An end-of-frame marker follows the last group of each frame and
carries the RX frame's CRC result, so the TX EOF waits for it without any
count of groups on the TX side. The marker rides on the first beat of the
next frame when that beat is ready in the same cycle, and otherwise takes an
idle cycle of its own, so frames can follow each other without a gap. The
only backpressure is a two-cycle hold from the alignment buffer to the
unpacker after a younger match.

Combining
~~~~~~~~~

Two local samples of one block form a pair word of 64 bits a lane, 384 bits
at 6 lanes and 512 at 8. Each sample contributes its lanes. At 6 lanes that
is ``cmb_sum[191:0]``, and bits [255:192] of ``cmb_sum`` are not read. At 8
lanes all 256 bits are read. Pair ``k`` goes to bank ``k mod 2`` at row
``(k / 2) mod 256``, so the two banks hold 1,024 samples at either lane
count, with three 256x128 macros each at 6 lanes and four at 8. Bank A
writes on even cycles and reads on odd ones, bank B the reverse. Because the combiner delivers one sample a cycle, each bank sees a
write every fourth cycle at most and never needs a write and a read
together.

A tag FIFO in flip-flops holds one entry for every block that touches the
buffer: 1,024 samples can touch 87 blocks, and one more entry covers the block
being written, so it has 88. A block enters the search only when its sixth
pair word is written, about 15 cycles after its first sample.

Every block starts at an even pair index, so its pair 0 is always in bank A
and pair ``j`` is in bank ``j mod 2``. While the buffer waits for a header,
pairs 0 and 1 of the oldest block are read ahead into the two read
registers. During a group, pair ``j+2`` is read once row ``2j+1`` has left,
and pair 0 of the next block is read during rows 8 to 11, so groups can
follow each other without a gap. A header that matches a younger block holds
the unpacker for two cycles, or three when the header falls on an even cycle,
because bank A reads only on odd cycles.

The header compare runs against all 88 entries in the header's cycle, a
search from the head follows in the next, and the commit that drops older
blocks in the one after. A drop caused by a new pair write always wins over
a match in the same cycle; if the picked block is gone by its commit, the
group becomes unmatched. A block that is being read is never overwritten:
the block being written is discarded and counted instead.

Requantizer
~~~~~~~~~~~

Each lane's loop handles one subcarrier a cycle for I and for Q. The
coefficient select is a multiplexer of shifted copies of the kept error, so
the loop is a 20-bit add, a saturation and the selection of the low bits.
We estimate about 740 ps for it at the slow corner with RVT cells, against
877 ps available.

The history holds 16 four-bit exponents in each 64-bit row, 205 rows a lane.
Consecutive blocks usually share a row, and the next block's read comes
before the previous block's write-back. The one-entry write buffer per lane
serves that read and builds the next write.

Clocks and modes
----------------

================ ================= ============ ======== ========
Clock            Source            Period       Setup u. Hold u.
================ ================= ============ ======== ========
``core_clk``     chip PLL          904.224 ps   27.1 ps  8 ps
``link_clk``     PHY, south        1,280 ps     38.4 ps  8 ps
``hclk``         control fabric    4,000 ps     120 ps   8 ps
``scan_clk``     test controller   10,000 ps    300 ps   8 ps
================ ================= ============ ======== ========

The four clocks are asynchronous to each other. ``core_clk`` and ``link_clk``
each pass a clock controller (``psl_occ``). With ``test_mode`` low it passes
the functional clock. In test mode ``scan_clk`` passes a clock gate enabled
by ``scan_en``, and after ``scan_en`` falls the controller sends exactly two
functional pulses. ``hclk`` is replaced by ``scan_clk`` whenever ``test_mode``
is high.

================ ============= =========== ==================================
Mode             ``test_mode`` ``scan_en`` Clocks at the registers
================ ============= =========== ==================================
``func``         0             0           functional clocks
``shift``        1             1           ``scan_clk`` everywhere
``capture``      1             0           two functional pulses on core and
                                           link, one ``scan_clk`` pulse on hclk
================ ============= =========== ==================================

Crossings
~~~~~~~~~

======================== ============= ============= =============================
Crossing                 From          To            Scheme
======================== ============= ============= =============================
RX FIFO pointers         link / core   core / link   Gray code, two stages
TX FIFO pointers         core / link   link / core   Gray code, two stages
Configuration            hclk          core          four-phase, held data
Status snapshot          core          hclk          four-phase, held data
Event levels             core          hclk          two stages
Interrupt events         core          hclk          four-phase, held data
RX overflow              link          core          toggle, two stages
Resets                   pins          each          reset synchronizers
FIFO flush               pins          each          two stages
======================== ============= ============= =============================

The table gives revision 5. Up to revision 4 the interrupt events crossed
as the counter-nonzero levels alone, and the FIFO flush through a reset
synchronizer. In revision 5 the reset pins reach only their reset
synchronizers and the flush synchronizers' first stages.

Every crossing is bounded by ``set_max_delay -datapath_only`` of 904 ps or
less, so that the bits of a Gray pointer cannot arrive more than one core
period apart.

Port budgets
------------

The link ports are timed against the ``link_clk`` edge at the block's pin.
An RX bit has 1,280 - 832 - 38.4 = 409.6 ps from the pin to its register,
and the clock's insertion delay helps it. A TX bit has the same 409.6 ps for
the insertion delay, the register's clock-to-output and the wire to the
pin, all derated by 5%. An RVT scan flop takes 103 to 125 ps at SS, so the
TX port registers are LVT or SLVT, sit within a few microns of their pins
and are reached by a short branch of the link clock with at most 230 ps of
insertion delay.

The combiner has 904 - 407 - 27 = 470 ps from the mean clock arrival, and
its input registers sit in the south-west corner next to the west pins.

Latency
-------

The limit is 24 core plus 12 link cycles (37.06 ns) from a group's header
word at ``rx_data`` to the same header word at ``tx_data``.

=============================================== ======= =======
Step                                            core    link
=============================================== ======= =======
Port register and RX FIFO write                         2
Pointer synchronizer and FIFO read              3
Deframer and CRC check                          2
Unpacker                                        2
Alignment (oldest match)                        2
Decompressor                                    1
Adders                                          1
Requantizer                                     3
Packer, until the first TX word is full         7
TX FIFO write                                   1
Pointer synchronizer, read and port register            4
Total                                           22      6
=============================================== ======= =======

That is about 27.6 ns. The testbench measures the worst case in the
workload.

Resets
------

Each reset pin is asserted asynchronously and released through a two-stage
synchronizer in its own domain. All other flip-flops use the synchronized
reset synchronously, because no ASAP7 scan flop has an asynchronous reset.
The FIFOs are reset from both sides: ``core_rst_n & link_rst_n`` is
synchronized into each clock, so a reset of either domain flushes both
FIFOs. Logic that keeps running through a flush uses it as data, so from
revision 5 on each domain samples it with two plain flops and every
register sees it change at one clock edge. After a core reset the core asks
for the committed configuration and holds the data path until it arrives.

Size
----

The specification estimated about 40,000 cells and 8,500 flip-flops at
synthesis and about 50,000 placed instances at 8 lanes, with 24 macros. It
lets ``LANES`` take any value from 6 to 8, and the lane count nearest that
size is chosen, which gave 6. Placed instances are every instance of the
routed database except fill and decap cells, so taps, end caps, port, clock
and repair buffers all count.

Both levels are built from the frozen RTL, and each level's planned size is
taken from its measured count:

===================== ============ ============ =======================
Count                 LANES = 6    LANES = 8    Specification (8 lanes)
===================== ============ ============ =======================
Cells at synthesis    55,175       62,396       about 40,000
Registers             11,229       12,740       about 8,500
After the clock trees 68,942       78,812
Placed instances      70,435       81,133       about 50,000
Planned size          70,400       81,200
SRAM macros           20           24           24
===================== ============ ============ =======================

The 6-lane figures are from the synthesis of the frozen RTL and from the
routed layout of the closing sign-off run (``runs/signoff_six_lanes.rst``),
where 1,493 hold and repair buffers were added after the clock trees. The
8-lane figures are from the derivative's layout run of 23 December 2026
(``runs/eight_lanes.rst``). It had 81,110 instances after routing, 3,930 of
them hold buffers, and the ECO round added 23 cells. Its whole sign-off
(``runs/signoff_eight_lanes.rst``) counts 62,372 cells in the synthesized
netlist, 62,245 of them logic cells, and 81,133 placed instances. An
earlier 8-lane row (62,159 cells and 81,181 placed instances, from the first
placement run and the third whole sign-off) was made before the RTL freeze
and is superseded.

The excess over the estimate comes from what the block has to do. The tag
FIFO holds 88 entries, and a group header is compared with all of them.
The unpacker and the packer keep buffers of 16-bit units to turn 15-unit
link words into rows and back. Each requantizer lane keeps its history row
and a one-entry write buffer in flip-flops. On top of that, every scan flop
of the kit has only a QN output, so each flop is followed by an inverter.
Neither lane count comes near 50,000 placed instances, and 6 lanes come
nearer, so ``LANES`` is 6 in ``organza_psl``. The derivative takes 8 lanes
for the specification's throughput.

The planned size of each level is therefore corrected to its measured
count. No function is cut or added to move the count. The targets script
(``scripts/targets.py``, ``make targets``) holds the placed instances of
each level within 5% of its planned size, counted on the routed database
without fill and decap. The measured counts are those of each level's whole
sign-off:

================== ======== ======== ====================
Level              Planned  Measured Accepted
================== ======== ======== ====================
``organza_psl``    70,400   70,435   66,880 to 73,920
``organza_psl_x8`` 81,200   81,133   77,140 to 85,260
================== ======== ======== ====================

Throughput follows the lane count. The block adds one complex sum per lane
per core cycle, 6 x 1105.92 MHz = 6.6355 G sums/s at 6 lanes and
8.8474 G sums/s at 8. A group is 4 header units and 12 row units a lane,
76 units at 6 lanes and 100 at 8. Because the group layout follows
``LANES``, every chip of one chain must have the same lane count. The link
words and framing, the latency limit, the clocks, the port budgets and the
FIFOs do not depend on ``LANES``.

Floorplan
---------

The outline of the 6-lane block is sized from its synthesized netlist, and
the derivative's is sized the same way (see Derivative: organza_psl_x8).
For 6 lanes the floorplan run counts 7,789.6 um2 of logic cells and
14,513.0 um2 of macros (six 256x128 at 16.72 x 84 um, six 256x64 at
16.72 x 42 um and eight 64x64 at 8.36 x 28 um). At 52% utilization and
1.6:1 that asks for a core of 606 rows of 0.27 um. We use 604 rows instead, so that the core's top edge, and every
macro flush with it, sits on an M4 track of the macros' pins (1.08 + 604 x
0.27 = 164.16 um, a whole number of 48 nm tracks). That gives a core of
260.93 x 163.08 um (42,552 um2, 52.4%) and, with a margin of 1.08 um, a die
of 263.09 x 165.24 um (43,473 um2).

::

              north: AHB-Lite, irq, hclk, hresetn, core_clk, core_rst_n
        +-----------+-----------+-----------+-----------------+-----------+
        |           |           |           |                 | H0     H1 |
        | A0     B0 | A1     B1 | A2     B2 |                 +-----------+
        |           |           |           |                 | H2     H3 |
        |           |           |           |                 +-----------+
        |           |           |           |                 | H4     H5 |
        +-----------+-----------+-----------+                 |           |
   west |                                                     +-----------+ east
   cmb_*|  combiner input     core logic          requantizer             | test
        |      [ RX FIFO ]              [ TX FIFO ]                       |
        |  RX port registers    link OCC    TX port registers             |
        +-----------------------------------------------------------------+
             south: rx_data[255:0]    link_clk    tx_data[255:0]

``A`` and ``B`` are bank A's and bank B's slices of the same 128 bits, and
``H0`` to ``H5`` are the history macros of lanes 0 to 5.

================================= ===============================================
Area                              Placement
================================= ===============================================
Alignment banks (6 x 256x128)     one row along the north edge, three pairs; each
                                  pair is bank A's and bank B's slice of the same
                                  128 bits, facing each other across a 14.04 um
                                  channel that holds the slice's write register,
                                  read multiplexer and read register
Exponent history (6 x 256x64)     three face-to-face pairs stacked down the east
                                  edge from the top, 1.92 um apart, beside the
                                  requantizer
RX FIFO (4 x 64x64)               just north of the RX port registers, centred
                                  on the ``rx_data`` pins
TX FIFO (4 x 64x64)               just north of the TX port registers, centred
                                  on the ``tx_data`` pins
Link port registers               a 10.8 um strip along the south edge, under
                                  their own pins
Combiner input registers          south-west, beside the west pins
================================= ===============================================

The alignment row takes 3 x (2 x 16.72 + 14.04) = 142.44 um of the 260.93 um
width. The history column needs 3 x 42 + 2 x 1.92 = 129.84 um of the
163.08 um height, which leaves 33 um below it at the south-east corner and
71 um of the north edge between the row and the column. Each FIFO is two
back-to-back pairs of register files, 40.46 um wide, with the middle two
facing each other across a 7.02 um channel.

Pins use M5 on the south and north edges and M6 on the west and east. One
spacing is used for every pin, set by the most crowded stretch. The
combiner's 274 pins must stay on the west edge below the alignment row, in
about 75 um, which leaves 4 M6 tracks a pin. The RX and TX pins have about
98 um each for 256 pins, nearly 8 M5 tracks a pin. On the south edge the RX
pins take the west part in bit order, ``link_clk`` and ``link_rst_n`` sit in
the middle and the TX pins follow to the east, all at least 6 um clear of
the history column.

Every macro has a 2 um halo. The stacked history pairs keep 40 M4 tracks
apart because abutted macros put pins of both at the shared edge, where the
router cannot keep M4 spacing.

Clock trees
-----------

============ ============================== ======================================
Tree         Root                           Sinks
============ ============================== ======================================
core_clk     output of the core controller  every core register and the core-
             (moved beside its north pin)   side macro clock pins (20, or 24 at
                                            8 lanes)
link_clk     output of the link controller  link registers in the south strip and
             (moved beside the south pin)   the FIFO macros' link-side pins
TX branch    the same output, own buffer    the 256 TX port registers only
hclk         output of the hclk test mux    AHB-Lite registers
scan_clk     scan_clk pin                   the controllers' scan legs
============ ============================== ======================================

Clock wires are estimated on M5, where the trunks run, and the trees use
LVT and SLVT buffers. Each SRAM clock pin gets a buffer of its own on the
net that feeds the nearest leaf buffer, so that a macro is clocked with the
flops around it. A 25 fF macro pin on a shared leaf would slow that leaf by
tens of picoseconds. The controllers' own flops run on the clock ahead of
the controller and sit behind a buffer beside the pin. Insertion delay
(controller included) and skew are measured from the routed database by
``scripts/clock_report.tcl`` and recorded in the run records.

Derivative: organza_psl_x8
--------------------------

The derivative is the frozen RTL with ``LANES`` = 8, selected by the define
``PSL_LANES=8`` in its own design file, while the RTL's default stays 6. It
has the clocks, modes, ports, budgets, test structure and clock controllers
of the 6-lane block, and its ID register reads 0x50530108 instead of
0x50530106. It has its own sign-off configuration and builds in
``build/organza_psl_x8`` with ``make LEVEL=organza_psl_x8``, and
``make signoff`` signs off both levels in turn.

============================ ======================= =======================
Item                         LANES = 6               LANES = 8
============================ ======================= =======================
Alignment banks (256x128)    6, two banks of three   8, two banks of four
Exponent history (256x64)    6, one a lane           8, one a lane
FIFOs (64x64)                8, four a direction     8, four a direction
SRAM macros                  20                      24
Pair word                    384 bits                512 bits
Group                        4 + 72 = 76 units       4 + 96 = 100 units
Two groups per frame         13 words in 16.95 link  16 words in 16.95 link
                             cycles (77%)            cycles (94%)
Throughput                   6.6355 G sums/s         8.8474 G sums/s
============================ ======================= =======================

The throughput at 8 lanes is 8 x 1105.92 MHz = 8.8474 G sums/s. The group
layout, and with it the link format, depends on ``LANES``, so every chip of
one chain must have the same lane count. Software can check it in the low
byte of the ID register (0x06 or 0x08).

Outline
~~~~~~~

The outline follows the rule of the 6-lane block, 1.6:1 at 52% of the 8-lane
netlist of the frozen RTL, macros counted. The floorplan run counts
8,852.2 um2 of cells and 18,726.4 um2 of macros (eight 256x128, eight 256x64
and eight 64x64), which asks for 674 rows. Only every eighth row count puts
the core's top edge on an M4 track, and the nearest one is 676 (1.08 + 676 x
0.27 = 183.6 um, 3,825 tracks of 48 nm). That gives a core of 292.03 x
182.52 um (53,301.7 um2, 51.7%) and a die of 294.19 x 184.68 um
(54,331 um2), inside the die-area goal of 53,500 to 55,350 um2. By the same
rule 668 rows would give a die of 53,065 um2 and 684 rows one of
55,613 um2, so the goal holds the 676-row core only. The figures are from
the derivative's layout run (``runs/eight_lanes.rst``).

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan scripts are those of the 6-lane block. They find the macros
and port registers by query, so the larger set is placed without a change.

::

              north: AHB-Lite, irq, hclk, hresetn, core_clk, core_rst_n
        +-----------+-----------+-----------+-----------+---------+-----------+
        |           |           |           |           |         | H0     H1 |
        | A0     B0 | A1     B1 | A2     B2 | A3     B3 |         +-----------+
        |           |           |           |           |         | H2     H3 |
        |           |           |           |           |         +-----------+
        |           |           |           |           |         | H4     H5 |
        +-----------+-----------+-----------+-----------+         +-----------+
   west |                                                         | H6     H7 | east
   cmb_*|  combiner input     core logic          requantizer     |           | test
        |      [ RX FIFO ]              [ TX FIFO ]               +-----------+
        |  RX port registers    link OCC    TX port registers                 |
        +---------------------------------------------------------------------+
             south: rx_data[255:0]    link_clk    tx_data[255:0]

``A`` and ``B`` are bank A's and bank B's slices of the same 128 bits, and
``H0`` to ``H7`` are the history macros of lanes 0 to 7.

The four alignment pairs stand in one row along the north edge, beside the
AHB-Lite pins, and take 4 x (2 x 16.72 + 14.04) = 189.9 um of the
292.03 um width. The eight history macros form four face-to-face pairs
stacked down the east edge. The column is 47.48 um wide and 4 x 42 + 3 x
1.92 = 173.76 um high, which leaves 8.76 um of the 182.52 um core height
below it and 54.6 um of the north edge between the row and the column. Each
FIFO's four register files stand just north of the port registers of its
bus on the south edge, as at 6 lanes.

The 512 link pins use the south edge from 6 um east of the west core edge
to 6 um short of the history column, about 232.5 um. The RX and TX pins get
about 113 um each, nine M5 tracks a pin. The combiner's 274 pins have
94.5 um of the west edge below the alignment row, which leaves five M6
tracks a pin. Five tracks is also the most that the floorplan script
allows, so every pin of the derivative stands 5 tracks apart, against 4 at
6 lanes.

Grid and power
~~~~~~~~~~~~~~

The power grid is that of the 1.0 design: rails on M1 and M2, M5 and M6
stripes every 5.4 um, M7 strap pairs every 10.8 um, 2 um M8 and M9 straps
every 6 um, and the macros' own grids. It is fed by the chip's bumps over
the block at the pitch given in the Organza-PSL integration notes, Power
grid and IR drop.

The specification's power estimates for the macros rise from 33 mW to
40 mW:

============================== ============= =========== ===========
Macro                          Per macro     LANES = 6   LANES = 8
============================== ============= =========== ===========
256x128 SRAM (alignment)       3 mW          18 mW       24 mW
256x64 SRAM (history)          0.5 mW        3 mW        4 mW
64x64 register file (FIFOs)    1.5 mW        12 mW       12 mW
Total                                        33 mW       40 mW
============================== ============= =========== ===========

The IR analysis adds these estimates to each macro's Liberty power at the
workload's activity. The derivative's whole sign-off
(``runs/signoff_eight_lanes.rst``) measured 172.8 mW at the workload,
132.1 mW of it in the macros, and a static drop of 1.69% on the worse rail.
At 6 lanes the closing sign-off run measured 146.2 mW and 1.24%.

Revision 2: commit and snapshot interrupts
------------------------------------------

Revision 2 lets software wait on ``irq`` for the end of a commit or a
snapshot instead of polling COMMIT or SNAPSHOT. It adds COMMIT_DONE and
SNAPSHOT_DONE as bits 6 and 7 of IRQ_STATUS and IRQ_ENABLE and moves the ID
to version 0x02. Each bit is set at the end of a handshake that an accepted
write started, and one flop a bit remembers that write, because the core's
own reload after a core reset runs the same handshake and must set nothing.
The rules are in the Organza-PSL interface specification, Registers. Both
events are in the hclk domain, so no crossing is added, and the clocks,
modes, ports, budgets, macros and every other register stay as they are.

Both levels were signed off and released before the change, so it is made
as an ECO on the routed database of each, not by a new layout. The change
needs 51 gates and 6 scan flops in the register block. They are placed in
free sites beside the AHB registers on the north side. No cell of the
released layout is moved, removed or resized, and the pins, their order and
the outline are kept. Each new cell starts at the mean place of the cells it
connects to and is legalized with every standing cell locked. Fill is taken
out and put back, and its names follow their sites, so the fill changes only
where the new cells went. The six flops join the nearest chain, chain 15,
between two AHB registers on hclk. Both neighbours are on the same clock
tree, so no lockup latch is needed. Only the nets that gained or lost a pin
are routed again.

The new nets are repaired in ``func``, ``shift`` and ``capture`` at SS and
FF with the standing cells marked dont_touch. Hold repair is limited to
endpoints that miss its 3 ps margin. Without that limit it pads revision 1
endpoints that meet hold narrowly, which in a first try rerouted nets that
the change does not touch. The ECO round of revision 1 is not run on
revision 2 for the same reason.

The frozen RTL, testbench, tests and flow scripts are not edited.
``eco/revision2.patch`` changes ``rtl/psl_ahb_regs.sv``, the testbench and
the register unit test, and ``make eco-sources`` applies it to a copy in ``build/eco1/src``. The
revision 2 levels are ``organza_psl_eco1`` and ``organza_psl_x8_eco1``
(``make LEVEL=organza_psl_eco1``), built in ``build/organza_psl_eco1`` and
``build/organza_psl_x8_eco1``. Their stage ``eco/functional.tcl`` reads a
copy of the level's revision 1 final database and writes the new final
database, and the GDS follows as for revision 1. Each revision 2 level has a
sign-off configuration of the same name. It includes that level's locked
limits, so the bars are those of revision 1, compares the layout with the
synthesized patched RTL, and holds the layout to the revision 1 final DEF in a frozen
table that keeps placement, pins, pin order and outline. Its goals bound the
size of the change:

================ ============ ================================================
Figure           Goal         Reason
================ ============ ================================================
Cells moved      0            standing cells are locked
Cells removed    0            nothing of revision 1 is taken out
Cells added      57 to 65     51 gates and 6 flops, and up to 8 repair buffers
Nets rerouted    100 or fewer the new nets and the nets that gain or lose a pin
================ ============ ================================================

The ECO stage's log of each level (``be/10_eco.log`` in
``build/organza_psl_eco1`` and ``build/organza_psl_x8_eco1``) counts 57
cells added and 84 nets rerouted at both levels, and the router reported no
violation. The 57 cells keep each level well within 5% of its planned
size. The chains grew to 700 to 707 flops at 6 lanes and 794 to 801 at
8, within 1% of each other. The slack of ``core_clk`` and ``link_clk`` did
not change, and the worst hclk setup slack at SS stays above 1.1 ns at both
levels. The release notes of release 1.2 give the figures.

Revision 1 stays buildable from the frozen files, and ``make signoff``
rebuilds it before revision 2 (see Spare cells and revision 3, Build
order).

Spare cells and revision 3
--------------------------

Release 1.3 makes the block ready for fixes in metal. The chip team orders
the base masks once, from a layout that holds spare cells, so from now on a
fix must be possible with metal and via masks alone. The release holds the
spare-cell layouts ``organza_psl_spare`` and ``organza_psl_x8_spare`` and
revision 3, ``organza_psl_eco2`` and ``organza_psl_x8_eco2``, the first fix
made that way.

Spare cells
~~~~~~~~~~~

A spare-cell layout is revision 2, unchanged in function and ID, with
clusters of spare cells placed into its routed layout. A cluster holds a
TIELOx1 that ties every input, two INVx2, two NAND2x1, two NOR2x1, an
AOI22x1, an OAI22x1, a BUFx4 and an SDFHx1, all RVT, with the outputs open.
The cells are named ``spare_NNN_*`` (``spare_007_nand0``, with the tie net
``spare_007_low``). The spare flop has CLK, D, SI and SE tied low and is on
no scan chain and no clock tree, so the chains stay those of revision 2.

=========== ======== ===== ======================== =========== =================
Lanes       Clusters Cells Beside the AHB registers On the grid Grid pitch
=========== ======== ===== ======================== =========== =================
6           64       704   10                       54          23.13 um
8           74       814   10                       64          21.52 um
=========== ======== ===== ======================== =========== =================

That is about 1% of the placed instances, and each level keeps its planned
size. Register changes are the most likely, so clusters 000 to 009 take the
free sites nearest the AHB register block, in the channel between the north
alignment macros and the rows beside it. A square grid alone cannot put ten
clusters there (design review, row 25). The other clusters stand on a
regular grid over the standard-cell rows outside the macros and their
halos, at the pitch that gives the count.

Spares usually go in at global placement. Revision 2 was already released,
and placing them there would have laid out the whole block again, so the
stage ``eco/spares.tcl`` puts them into the routed layout of revision 2
instead. No standing cell is moved or removed, and the pins, their order
and the outline stay. Fill is placed again around the spares, and the new
tie nets are routed. Unused spares and their tie cells add only leakage.

The sign-off configuration of each spare-cell layout holds it to revision
2's final DEF in a frozen table that keeps placement, pins, pin order and
outline, and proves the routed netlist against revision 2's patched RTL.
Its goals bound the change:

================ ==================== ==============================================
Figure           Goal                 Reason
================ ==================== ==============================================
Cells moved      0                    standing cells are locked
Cells removed    0                    nothing of revision 2 is taken out
Cells added      exactly 704 (814)    64 (74) clusters of 11 cells
Nets rerouted    from a trial run     the tie nets and the neighbours that the router
                                      disturbs at each site (design review, row 29)
================ ==================== ==============================================

The spare-cell run record gives the figure of the trial run and its reason.

Revision 3
~~~~~~~~~~

Revision 3 keeps an AHB-Lite transfer that a master starts at the first
``hclk`` edges after ``hresetn`` rises, which revisions 1 and 2 end with OKAY
without performing it (design review, row 26). The interface specification
gives the behaviour under Registers, Transfers after hresetn. The change is
in the register block:

* the address-phase write flag is held while ``hready`` is low,
* the address-phase registers leave the synchronized reset, and load when
  ``hready`` is high and hold otherwise,
* the data-phase writes are qualified by the ready flop,
* a pending flop without reset loads ``hsel`` AND ``htrans[1]`` while
  ``hready`` is high,
* ``hreadyout`` becomes NOT ``hresetn`` OR the ready flop OR NOT the pending
  flop,
* ID bit 8 goes back to its revision 1 net, which gives version 0x03.

Release 1.3 drove ``hreadyout`` as the ready flop OR NOT ``hresetn`` and
declared the path from ``hresetn`` false. At the release of ``hresetn`` that
fall is untimed, and a fabric whose HREADY is the block's own ``hreadyout``
samples it at the next edge (design review, rows 30 and 31). With the
pending flop, ``hreadyout`` stays high across the release, since the pending
flop and the ready flop are both 0 then, and it falls only when a transfer
to the block is taken while the ``hclk`` logic is still in reset. Every fall
therefore comes from the pending flop and is timed against the 2 ns output
budget. An IDLE after the release gets its zero-wait OKAY (row 33). The
exception left on the gate's input from ``hresetn`` covers the asynchronous
assertion, while the master is in reset, and the release, whose edge the
gate masks. A bench on the routed netlists with cell delays releases
``hresetn`` at points spread over an ``hclk`` period and checks that
``hreadyout`` stays high. The corrected revision 3 replaces that of 1.3,
whose views are withdrawn, and keeps ID 0x03 (row 35).

Every new path is in hclk, with its 4 ns period and 2 ns AHB budget. The
change is made with spare cells only. No cell is added, moved, removed or
resized, the fill stays, and only metal and via masks change.

``eco/revision3.patch`` changes the RTL and the testbench, and
``make eco2-sources`` applies it after ``eco/revision2.patch`` to a copy in
``build/eco2/src``. The stage ``eco/revision3.tcl`` works on the final
routed database of the spare-cell layout. It finds registers, ports and
spares by name, takes for each gate the nearest free spare of its kind,
rewires spares and existing nets, and reroutes only the nets that it
touched. The sign-off configuration of each revision 3 level holds the
layout to the spare-cell layout's final DEF in a frozen table that keeps
the base layers, pins, pin order and outline, with goals of no cell added,
moved, removed or resized. The mask list (``make mask-list``) compares the
GDS of revision 3 with that of its spare-cell layout layer by layer and must
name metal and via layers only.

Build order
~~~~~~~~~~~

Revisions 2 and 3 were made on the routed databases of the layouts before
them, in a chain at each lane count:

======= ================== ======================= ======================== =======================
Lanes   Revision 1         Revision 2              Spare-cell layout        Revision 3
======= ================== ======================= ======================== =======================
6       ``organza_psl``    ``organza_psl_eco1``    ``organza_psl_spare``    ``organza_psl_eco2``
8       ``organza_psl_x8`` ``organza_psl_x8_eco1`` ``organza_psl_x8_spare`` ``organza_psl_x8_eco2``
======= ================== ======================= ======================== =======================

Revision 4, ``organza_psl_lp``, was laid out from synthesis on the outline
and pins of revision 1. Revisions 5 and 6 are laid out the same way and need
none of the ECO stages, so ``make signoff`` builds revision 1 of each lane
count and then ``organza_psl_rev5``, ``organza_psl_x8_rev5`` and
``organza_psl_lp_rev6``, holds each final DEF to ``eco/release_defs.md5``
(``make check-release-defs``) and signs off all five levels. The ECO stages,
the spare cells and the levels of revisions 2 to 4 stay in the tree. Each
can still be built with ``make build-level LEVEL=...``, and ``make signoff``
at commit ``92a4087`` builds and signs them off as released in 1.4.

Revision 4, the low-power block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the workload, ``organza_psl`` takes 146.1 mW at TT, and 112.3 mW of it
is in the macros. Their Liberty views charge 1.345 pJ on every edge of a
macro clock pin whether or not the macro is enabled, and the macro clocks
run in every cycle, while a history SRAM is accessed in 2 of 12 core
cycles, an alignment bank in about half and a register-file group in 54%
to 77% of its clock's cycles. The power run record splits the figure by
macro kind, clock pin and logic and gives each macro clock's enable rate.

Revision 4 has the function of the corrected revision 3 and gates every
macro clock pin with an ICG of its own (6 history, 6 alignment and 16
register-file pins). One ICG cannot drive a group's four pins within the
clock slew limit (design review, row 32), so each gate stands beside its
pin at the end of its branch and is sized for that pin's 25 fF. The ICGs
of a macro group share the enable of that cycle's access (``ce``, ``we`` or
``re`` of the wrapper), and their test enable is ``scan_en``, so shift and
capture clock the macros as before. An ICG's clock pin sees the edge
earlier than the macro's, so its enable has less time than the macro's own
enable pin. An enable that is late there is registered a cycle earlier in
the RTL, and none gets a timing exception.

A gated macro keeps its read data while its clock is stopped. The logic
uses read data in a later cycle than the read in four places, the
predicted exponent, the head words of the RX and TX FIFOs and the
alignment read, and a unit test checks each of them with the clock
stopped.

======================= ==================================================
Item                    Revision 4
======================= ==================================================
Level                   ``organza_psl_lp``, ``LANES`` = 6, 20 macros
Sources                 the frozen RTL with the patches of revisions 2, 3
                        and 4 applied to a copy (``make lp-sources``)
Footprint               outline, pins and pin order of ``organza_psl``
                        revision 1, held by a frozen table
Clock trees             skew 80 ps or less and insertion 350 ps or less on
                        each fast domain, controller and ICG included
ID                      0x50530406
Power goal              115 mW or less on the same workload and macro
                        estimates (about 108 mW expected)
======================= ==================================================

Revisions 5 and 6
~~~~~~~~~~~~~~~~~

Revision 5 mends five faults that every earlier revision shows at its
ports, and revision 6 is revision 4 with the same change. The interface
specification gives the behaviour that results.

* Leaving the head source waited only for the head frame to end, so the
  upstream stream was taken up inside a frame. The rest of that frame left
  as a TX frame of its own with a good CRC, and the tail of a group was
  counted on top of the last head group until ``rows_taken`` wrapped and
  the head source stalled. The alignment buffer now returns to the upstream
  only between RX frames, and takes a beat that carries an end marker and
  the next frame's first beat as that frame's first beat.
* A change of ``HEAD`` had no bound. The head source now starts no group
  once ``HEAD`` is clear, and a head frame that waits for a block is closed
  at once with the groups that it holds. When ``HEAD`` is set, a forwarded
  frame that has not ended after 1,024 core cycles is cut by the deframer,
  as an SOF would cut it, so the unpacker completes or drops its group and
  the frame fails. A 10-bit counter in the deframer times its own open
  frame while the alignment buffer waits, and restarts with each frame, so
  a frame that follows one that ended in time is never cut for it.
* A frame that overflowed the RX FIFO stayed open until the next SOF, with
  its matched block in flight. The receiver now writes a cut marker into
  the first free FIFO place after the overflow (header 0xFFFF, which a
  received word never keeps, since one with that header is written as
  0xFFFE), and the deframer closes the frame there.
* Interrupt bits 0 to 5 followed counter-nonzero levels, so a level that
  changed for a core cycle or two around a snapshot was not seen. The core
  now also sends each counter's "leaves zero" event, held in a pending
  register and carried with the others by a four-phase handshake. The
  levels stay, so that a counter above zero still sets its bit again after
  ``hresetn``.
* The FIFO flush came from a reset synchronizer whose output falls at any
  time, and the deframer, the packer and the TX read side use it as data.
  Each domain now samples it with two plain flops.

The sign-off configuration of revisions 5 and 6 lists the reset pins with
their reset synchronizers as targets and the flush as a synchronized
crossing, and the constraints bound the reset pins only to those stages in
functional mode. A fault case of each configuration checks revision 1's
netlist against these crossings, and it must fail.

======================= ==================================================
Item                    Revisions 5 and 6
======================= ==================================================
Levels                  ``organza_psl_rev5`` (6 lanes),
                        ``organza_psl_x8_rev5`` (8 lanes) and
                        ``organza_psl_lp_rev6`` (6 lanes, macro clock gates)
Sources                 ``eco/revision5.patch`` with its tests, after the
                        patches of revisions 2 and 3 (``make rev5-sources``)
                        or of revisions 2 to 4 (``make rev6-sources``), then
                        the ID patch of the revision
Footprint               outline, pins and pin order of revision 1 of the
                        lane count, held by a frozen table
Added logic             31 flops at 6 lanes (11,267 registers against
                        11,236), the event handshake and the wait counter
                        the largest parts
ID                      0x50530506 and 0x50530508, 0x50530606
======================= ==================================================

The base masks of the spare-cell layouts were ordered, but the change needs
a counter, a new crossing and new flops in four units, more than the spare
flops near them offer, so both revisions are laid out again from synthesis.
