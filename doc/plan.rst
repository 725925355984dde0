Organza-PSL design plan
=======================

Organza-PSL is the partial-sum link engine of one chip in a chain of four.
Each chip adds its 16 antennas' per-user sums to the compressed stream that
arrives from the chip upstream and passes the result on. The block is flat:
one level, ``organza_psl``, signed off on ASAP7 at a core clock of
1105.92 MHz. What is seen at the ports is specified in the interface
specification; this plan covers how the block is built.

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
Adders         ``psl_adder``     16 saturating 20-bit adds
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

Two local samples of one block form a 512-bit pair word. Pair ``k`` goes to
bank ``k mod 2`` at row ``(k / 2) mod 256``, so the two banks of four
256x128 macros hold 1,024 samples. Bank A writes on even cycles and reads on
odd ones, bank B the reverse. Because the combiner delivers one sample a
cycle, each bank sees a write every fourth cycle at most and never needs a
write and a read together.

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
At the slow corner this is about 740 ps with RVT cells against 877 ps
available.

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

================ ============= ========== ==================================
Mode             ``test_mode`` ``scan_en`` Clocks at the registers
================ ============= ========== ==================================
``func``         0             0          functional clocks
``shift``        1             1          ``scan_clk`` everywhere
``capture``      1             0          two functional pulses on core and
                                          link, one ``scan_clk`` pulse on hclk
================ ============= ========== ==================================

Crossings
~~~~~~~~~

======================== ============= ========= =============================
Crossing                 From          To        Scheme
======================== ============= ========= =============================
RX FIFO pointers         link / core   core / link Gray code, two stages
TX FIFO pointers         core / link   link / core Gray code, two stages
Configuration            hclk          core      four-phase, held data
Status snapshot          core          hclk      four-phase, held data
Event levels             core          hclk      two stages
RX overflow              link          core      toggle, two stages
Resets                   pins          each      reset synchronizers
======================== ============= ========= =============================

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
FIFOs. After a core reset the core asks for the committed configuration and
holds the data path until it arrives.

Floorplan
---------

The outline is sized from the synthesized netlist: 8,835 um2 of logic
cells and 18,726 um2 of macros at 52% utilization, with the long edge 1.6
times the short one. The row count is chosen next to the one that the area
asks for so that the core's top edge, and every macro flush with it, sits
on an M4 track of the macros' pins. That gives a core of 292.03 x 182.52 um
(51.7%) inside a die of 294.19 x 184.68 um.

================================= ===============================================
Area                              Placement
================================= ===============================================
Alignment banks (8 x 256x128)     one row along the north edge, four pairs; each
                                  pair is bank A's and bank B's slice of the same
                                  128 bits, facing each other across a 14 um channel
Exponent history (8 x 256x64)     four face-to-face pairs stacked down the east
                                  edge, 1.92 um apart, beside the requantizer
RX FIFO (4 x 64x64)               just north of the ``rx_data`` pins, south-west
TX FIFO (4 x 64x64)               just north of the ``tx_data`` pins, south
Link port registers               a 10.8 um strip along the south edge, under
                                  their own pins
Combiner input registers          south-west, beside the west pins
================================= ===============================================

Pins use M5 on the south and north edges and M6 on the west and east. Every
macro has a 2 um halo. The stacked history pairs keep 40 M4 tracks apart
because abutted macros put pins of both at the shared edge, where the router
cannot keep M4 spacing.

Clock trees
-----------

============ ============================== ======================================
Tree         Root                           Sinks
============ ============================== ======================================
core_clk     output of the core controller  every core register and the 24 core-
             (moved beside its north pin)   side macro clock pins
link_clk     output of the link controller  link registers in the south strip and
             (moved beside the south pin)   the FIFO macros' link-side pins
TX branch    the same output, own buffer    the 256 TX port registers only
hclk         output of the hclk test mux    AHB-Lite registers
scan_clk     scan_clk pin                   the controllers' scan legs
============ ============================== ======================================

Clock wires are estimated on M5, where the trunks run, and the trees use
LVT and SLVT buffers. Each SRAM clock pin gets a buffer of its own on the
net that feeds the nearest leaf buffer, so that a macro is clocked with the
flops around it; one 25 fF macro pin on a shared leaf cost about 40 ps.
The controllers' own flops run on the clock ahead of the controller and sit
behind a buffer beside the pin. Insertion delay (controller included) and
skew are measured from the routed database by ``scripts/clock_report.tcl``
and recorded in the run records.
