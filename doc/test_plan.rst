Test plan
=========

Organza-PSL is verified at three levels. A bit-exact reference model
(``model/psl_model.py``) is written from the interface specification and
checked by its own tests. Unit testbenches drive one or two modules each,
and the self-checking top-level testbench (``tb/``) drives the block at its
ports only.

The same RTL is signed off at two lane counts: ``organza_psl`` at 6 lanes and
the derivative ``organza_psl_x8`` at 8. The ``PSL_LANES`` define in each
level's design file selects the count, and sign-off passes it to the
simulator. The model tests, the top-level testbench, the mutants and the
coverage run at both counts, and the unit testbenches at 6. Every figure below
gives its lane count and the run that made it.

Reference model
---------------

``python3 -m pytest -q tests/model`` runs the model tests. They check the
CRC-32 against a bitwise and a zlib formulation, the CRC-8 tag check over
all 65,536 tags, the word and group layout (76 units at 6 lanes, 100 at 8),
invalid words and failed frames, the hold boundary at 1,024 samples, matching
after skipped tags, tag errors, partial blocks, the requantizer's error
feedback on clipped subcarriers, blocks that double between symbols, and two
symbols over every block index. Every test that depends on the lane count
runs at 6 and at 8 lanes. ``make -C model cases`` writes the cases in
``tests/cases`` from the model, and the 8-lane cases in ``tests/cases/x8``.

Top-level testbench
-------------------

The testbench sends upstream frames on ``rx_data`` and local blocks on
``cmb_*``, configures the block over AHB-Lite and receives ``tx_data`` as the
chip downstream would. Its own model of the data path follows every
upstream group and every local block. Every TX group is compared unit by
unit with the expected group, including the predicted exponents, and every
TX frame with the RX frame it comes from (its groups, where it ends and its
CRC, right or inverted). At the end of a run the counters are read by a
snapshot and compared with what the run caused, and the IRQ_STATUS bits that
they set are cleared one at a time. Port rules are checked in
every cycle, for example ``cmb_ready`` low in core reset and ``tx_data``
zero in link reset. At 6 lanes, bits [255:192] of ``cmb_sum`` (lanes 6 and 7)
carry a pattern, so a read of them would show in the sums.

Sign-off runs the twelve runs below in Verilator. Together they take a few
seconds of simulation.

============================ =================================================
Run                          What it checks
============================ =================================================
``workload``                 Register reset values, then three symbols of 200
                             blocks with the upstream 240 cycles behind.
                             Prints the throughput (fit over the TX group
                             times) and the worst latency from RX header to
                             TX header.
``align``                    Empty buffer, skips of 1, 2 and 30 tags, single
                             drops on both cycle parities, corrupted tags,
                             upstream 1,100 cycles late and back to 240, the
                             local stream 500 cycles early, a full buffer,
                             partial blocks, and a header that meets a block
                             paused for 20 cycles after its fourth sample.
``link``                     Bad CRCs, invalid words, cut frames, stray words
                             between frames, frames of 1 to 15 groups with
                             and without FILL words inside, each TX frame
                             checked to end where its RX frame ended, a
                             frame of 70 groups that runs about 61 words
                             ahead of the core (12 groups at 6 lanes, 9 at
                             8) and holds the RX FIFO at 61 or 62 of its 64
                             words without losing a word, and an RX FIFO
                             overflow from a long burst frame.
``lagsweep``                 Upstream lag swept from 1,000 to 1,040 cycles in
                             steps of 4. Every group is added below the hold
                             time and none above it, and the threshold is
                             crossed once. Then four blocks are matched at a
                             lag of 1,000 to 1,009 cycles with one row every
                             4 cycles, so that the local blocks that need
                             their space are dropped, and the ten blocks
                             after those must match whole.
``head``                     Head chip with ``GROUPS`` 2 and 3, writes of 0
                             and 1 to ``GROUPS``, ``COEF`` and ``DEFEXP``
                             changed in traffic, a change to a middle chip
                             between frames, and back to head while an
                             upstream frame of 15 groups is arriving, which
                             must still leave whole with a good CRC.
``regs``                     Unmapped addresses, ``hsize``, reserved bits, a
                             read behind another slave's wait states, a
                             commit while busy, interrupts, and test mode:
                             scan shift and capture with exactly two
                             functional pulses at rising clock edges, and the
                             return to functional mode through all three
                             resets.
``resets``                   Each reset alone in traffic after one and after
                             two commits, the applied configuration after
                             each, and a transfer in the first cycle after
                             each reset ends.
``coreload``                 A core reset alone in the workload, with
                             ``cmb_ready`` low in the first cycle after it.
``history``                  Two symbols over 3,300 block indices with 0 to 3
                             idle cycles between groups, clipped first
                             subcarriers and doubled blocks. All 39,600
                             exponents (52,800 at 8 lanes) are checked, and
                             upstream exponent slots of absent lanes must
                             leave as zero.
``minreset`` (seeds 1 to 3)  Resets of the minimum length of 64 ns, alone and
                             together, swept over the cycles of a header word
                             and of a commit, from random start states. A
                             frame with an invalid word comes first, because
                             the deframer's word flags have no reset, and a
                             flag that is never loaded shows only from some
                             start states.
============================ =================================================

The ``workload`` run prints the throughput and the worst latency:

===== ================ =============
Lanes Throughput       Worst latency
===== ================ =============
6     6.6355 G sums/s  28.160 ns
8     8.8474 G sums/s  28.160 ns
===== ================ =============

The rows come from the sign-off's bench check, run from the project's root:

.. code-block:: sh

   signoff run signoff/organza_psl.toml -j 6 --out build/h_bench/six_bench --only design,bench
   signoff run signoff/organza_psl_x8.toml -j 6 --out build/h_bench/x8_bench --only design,bench

The twelve runs take about 3.7 s of simulator time together at either lane
count.

Unit tests
----------

====================== =========================================================
Test                   What it checks
====================== =========================================================
``tests/unit/requant`` Decompressor, adders and requantizer against their own
                       model: two symbols of index-ordered blocks, clipping
                       and doubling, random traffic with a core reset in it.
                       Every output is within one step of its sum where the sum
                       fits the predicted range.
``tests/unit/align``   Alignment buffer: oldest match, skipped, late, early
                       and corrupted tags, gaps between rows, the hold limit,
                       partial blocks, and head mode including a switch to
                       head inside a frame.
``tests/unit/link``    Packer, both FIFOs, deframer and unpacker in a loop:
                       loop-back, frames at full rate, CRC errors, cut frames,
                       invalid words, packer edge cases, an RX FIFO overflow
                       and a flush. The overflow case expects one failed frame,
                       or none when the first word dropped is an SOF.
``tests/unit/regs``    Both register blocks across their clocks: reset values,
                       commits, snapshots, saturation, interrupts, and resets
                       at every point of a commit.
``tests/occ``          Both clock controllers: exactly two functional pulses a
                       capture and no partial pulse, with ``scan_en`` edges
                       0.5, 4.0 and 4.9 ns after a ``scan_clk`` edge.
``tests/xprop``        The top in the four-state simulator: no control output
                       is unknown after each reset, alone and together.
====================== =========================================================

Mutants
-------

Sign-off draws 30 mutants over the RTL and 20 over its control logic, runs
the twelve testbench runs on each and counts a mutant as caught when a run
fails. The bars are 26 of 30 and 14 of 20 caught, and 90 % of the lines and
branches covered. Both draws run at both lane counts:

===== ======= ========== ========== ========= =========
Lanes Draw    Mutants    Control    Lines     Branches
===== ======= ========== ========== ========= =========
6     default 29 of 30   19 of 20   99.64 %   98.76 %
6     seed 2  30 of 30   19 of 20   99.64 %   98.76 %
8     default 28 of 30   19 of 20   99.64 %   98.97 %
8     seed 2  30 of 30   19 of 20   99.64 %   98.97 %
===== ======= ========== ========== ========= =========

The rows come from these runs, in the same order:

.. code-block:: sh

   signoff run signoff/organza_psl.toml -j 6 --out build/h_bench/six --only bench,mutants,coverage
   signoff run signoff/organza_psl.toml -j 6 --seed 2 --out build/h_bench/six_seed2 --only bench,mutants,coverage
   signoff run signoff/organza_psl_x8.toml -j 6 --out build/h_bench/x8 --only mutants,coverage
   signoff run signoff/organza_psl_x8.toml -j 6 --seed 2 --out build/h_bench/x8_seed2 --only mutants,coverage

Both lane counts miss the same points: the frame-end branch of the packer
that the slot pick below is about, the clip of a stored exponent above 12
(the history only stores true exponents, which are 12 at most), a ``DEFEXP``
above 12, a saturated counter and the tag FIFO's step down from slot 0. At 6
lanes one arm of the packer's previous-slot function is missed as well.

The 8-lane draw with seed 2 first left one more survivor,
``rtl/psl_sync.sv:13: u_link_rx.u_fifo.u_read_sync.stage1[1] stuck at 0``,
which is bit 1 of the RX FIFO's read pointer as the link side sees it. With
the bit at 0 the full flag rises one or three words early, or not at all,
depending on the low bits of the pointer. The ``link`` run had a frame
of 40 groups 12 groups ahead of the core. At 6 lanes it held the FIFO at 62
words, but at 8 lanes the link is only a little faster than the core, so the
level rose by about 3 words every 20 ns and the frame ended at 57 words. The
frame is now 70 groups long and 9 groups ahead at 8 lanes, which holds the
FIFO at 61 words for close to 30 groups. With the mutant the frame is cut
after 44 of its 70 groups, and the ``link`` run fails.

The mutants below cannot change any port in any run, so no test can catch
them. The first three survive at both lane counts and the last one at 8
lanes only.

Test-mode bypass of the core reset synchronizer
  Sign-off names it
  ``rtl/psl_reset_sync.sv:26: u_core_occ.u_mode_mux.sel stuck at 0 at pin A of u_core_rst.u_test_inv``.
  The bypass gives ``stage2 & !test_mode | rst_in_n & test_mode``. With the
  inverter's input at 0 it gives ``stage2 | rst_in_n & test_mode``. In
  functional mode ``test_mode`` is 0, so both are ``stage2``. In test mode
  ``stage2`` is cleared asynchronously for as long as ``rst_in_n`` is low, so
  ``stage2`` can be 1 only while ``rst_in_n`` is 1, and both give
  ``rst_in_n``. The equivalence proof does not see this because it cuts the
  kit cells out.

Slot pick at a frame end in the packer
  Sign-off names it
  ``rtl/psl_packer.sv:106: the value after 'pick = flags[h];' stuck at 0, in the logic of u_link_tx.u_packer.eof_after_next``,
  which is the pick of slots 0 and 1 in the frame-end branch. At a frame end
  that falls on a word boundary the packer asks whether the last full slot is
  still waiting to be sent. If so, the EOF is queued behind it, otherwise it
  is due at once. The mutant always takes the second path. A slot is sent in
  the cycle after it fills unless an EOF is due or an SOF stands before it,
  and both happen only in the first words of a frame. A beat carries at most
  10 units (12 at 8 lanes), fewer than a slot, so it fills at most one slot
  and the read side keeps up once those first words are out. Because a frame
  holds whole groups, it ends on a word boundary only after a multiple of 15
  groups of 76 units at 6 lanes, or of 3 groups of 100 units (20 words) at 8
  lanes, long after its first words. The frame's end marker comes at the
  earliest in the cycle after its last beat, when the last slot is already
  being sent, so both paths queue the EOF the same way. At 8 lanes the head
  chip's frames of 3 groups in the ``head`` run end on a word boundary, and
  coverage shows the branch is never taken there either.

End-of-frame check in the deframer
  Sign-off names it
  ``rtl/psl_deframer.sv:166: 'word_advance && word_produces && word_eof' stuck at 1 in 'if (!rst_n) begin', in the logic of u_link_rx.u_deframer.item_check``.
  ``item_check`` is high in the first cycle of an EOF item, when the CRC
  register has just become final, and the compare made then is kept. With
  the mutant the compare is made again in every cycle that the item waits,
  so an item that waited while the next SOF set the CRC register to its
  initial value would turn failed. The unpacker reads ``item_ok`` only when it
  takes an end item. It takes the end of a frame that ended on a group
  boundary in the first cycle it is offered, because the units it then holds
  are exactly the rest of the group, unless ``up_hold`` is high or an earlier
  end is still pending. ``up_hold`` lasts at most three cycles after a group
  header. The unpacker holds at most 30 units at 6 lanes and 34 at 8, so the
  end of a frame is offered no earlier than row 7 of its last group, after
  that stall, and the earlier end has cleared at row 0 of the frame's first
  group. Only an empty frame can wait, and its CRC register already holds the
  initial value that the next SOF writes again. Every other end (a cut, a
  flush, or a frame that ends inside a group) is failed whatever the compare
  gives.

First-beat placement in the packer at 8 lanes
  Sign-off names it
  ``rtl/psl_packer.sv:259: bit 0 of a constant inverted in 'place_base == 6'((s - i + SLOTS) % SLOTS)', in the logic of u_link_tx.u_packer.ring_next (Yosys's $eq, pin B, bit 0 of 5)``.
  In the mutated netlist it is the compare that writes unit 9 of a beat into
  ring unit 38, so it asks for a beat that starts at ring unit 28 instead of
  ring unit 29. Only a group's first beat has a unit 9, because it carries the
  four header units and row 0 (12 units) and every other beat carries one row
  of 8 units. With the mutant, a first beat at ring unit 29 leaves unit 38
  unwritten, and one at ring unit 28 still writes it correctly, since the
  compare for unit 10 comes later and takes precedence. A frame starts at a
  slot boundary, a multiple of 15 units, and holds whole groups of 100 units,
  so every first beat starts at a multiple of 5 units in the 45-unit ring. The
  ring sends a word in every cycle, and a group takes at least 12 cycles and
  needs at most nine words (seven DATA words, an SOF and an EOF), so no beat
  is ever dropped and no frame leaves this pattern. The same holds for every
  compare of units 8 to 11 against a ring unit that is not a multiple of 5.

The mutant on ``place_base == 6`` in the packer, once set aside because a
group header never started at ring unit 6 with 100-unit groups, is reached at
6 lanes. A group header starts there in frames of 7 or more groups, and the
``link`` run catches it.

Revision 2
----------

Revision 2 adds COMMIT_DONE and SNAPSHOT_DONE (IRQ_STATUS and IRQ_ENABLE
bits 6 and 7) and moves the ID to version 0x02. The frozen testbench stays as
it is, and ``eco/revision2.patch`` changes its copy in ``build/eco1/src``
together with the RTL. The new cases were written from the interface
specification (Registers, Interrupts) before the RTL was read. They form the
test ``irqdone`` of the top-level testbench, and ``tests/unit/regs`` has the
same cases against the two register blocks alone. A run may chain tests
(``+test=regs,irqdone``), so that the design files of both revision 2 levels
keep twelve runs and ``irqdone`` runs after ``regs``.

================================ ========================================================
Case                             How ``irqdone`` checks it
================================ ========================================================
Each event once                  A commit and a snapshot each set their bit, a write of 1
                                 clears it, and 400 ns later it is still clear.
Busy bit and status              Reads of COMMIT (or SNAPSHOT) and IRQ_STATUS alternate
                                 in consecutive cycles over the end of the handshake. The
                                 bit shows in exactly the read after the first busy read
                                 of 0.
Set against clear                A clear of bit 6 (or 7) is swept over the end of the
                                 handshake one cycle at a time. The bit must survive
                                 exactly when the busy bit read 1 in the cycle before the
                                 clear, and at least one clear must meet the setting.
Enables and ``irq``              Back-to-back reads of IRQ_STATUS: ``irq`` in each cycle
                                 is the OR of the status and enables of the cycle before,
                                 and it falls in the second cycle after the clear.
IRQ_ENABLE all ones              Reads 0x000000FF. After a commit ``irq`` stays high
                                 through a clear of bits 0 to 5 and falls with bit 6
                                 (the design review, row 24).
Resets                           IRQ_STATUS and ``irq`` stay 0 after all resets together
                                 and after each of the seven combinations of
                                 ``core_rst_n``, ``link_rst_n`` and ``hresetn``.
COMMIT in a held core reset      Reads busy, is ignored, APPLIED keeps the last commit and
                                 the reload sets nothing (the design review, row 23).
``hresetn`` in a handshake       Ten points of a commit and of a snapshot, nothing set.
Core reset in a handshake        Six points of a commit and of a snapshot, the bit set
                                 once.
Writes while busy                A second COMMIT write and two more SNAPSHOT writes in the
                                 cycles after the first: one completion each.
Commit in traffic                Bit 6 once, and the run's end check below.
ID                               0x50530206 at 6 lanes and 0x50530208 at 8.
================================ ========================================================

Some checks of revision 1 change with it. The expected ID comes from the
testbench package, version 0x02. At the end of every run that compares its
counters exactly, IRQ_STATUS must hold bit 6 if a commit has ended since the
last clear and bit 7 for the snapshot just taken, and all eight bits are then
cleared one at a time. The unit testbench expects 0x000000FF from
IRQ_ENABLE written with all ones, and its ``irq`` monitor covers all eight
bits. It also holds the core clock while ``hresetn`` is low, so that the
core's acknowledge is still high after the release, and checks that this
busy tail, and a write that it makes the block ignore, set nothing. The
top-level testbench cannot make that tail, because a 64 ns ``hresetn`` with
the clocks running outlasts the acknowledge.

Against the frozen RTL the new cases fail as they should. Built with the
patched testbench and the frozen RTL, ``+test=irqdone`` ends with
``errors: 70``, among them the ID (0x50530106), IRQ_ENABLE reading
0x0000003F, no bit 6 or 7 after any commit or snapshot, ``irq`` low with all
enables, and no setting met by a clear. The frozen RTL sets nothing at all, so
the cases that expect no bit pass there. They were tried on a copy of the
patched RTL in which bit 6 is set at every fall of COMMIT bit 0, as in the
design review, row 23. It fails at power-on, after every reset combination
with ``core_rst_n``, after the COMMIT write in a held core reset and after
each core reset in a snapshot. Ten more hand-made changes of the new logic
(a clear that wins, ``irq`` or the enables or the clear over bits 0 to 5,
a sticky ownership flop, a write while busy taken as a start, SNAPSHOT_DONE
from the commit's flop, and either bit set when the request falls instead of
the busy bit) each fail ``+test=regs,irqdone`` and the unit testbench, except
that a SNAPSHOT write taken as a start while busy shows only in the unit
testbench's busy tail.

The revision 2 runs, both lane counts, from the project's root after
``make eco-sources``:

.. code-block:: sh

   signoff run signoff/organza_psl_eco1.toml -j 6 --out build/h_fn3/eco1_fn --only lock,design,bench
   signoff run signoff/organza_psl_x8_eco1.toml -j 6 --out build/h_fn3/x8eco1_fn --only lock,design,bench
   signoff run signoff/organza_psl_eco1.toml -j 6 --out build/h_fn3/eco1_mc --only mutants,coverage

The first two pass lock, design (14 of 14 items, 12 runs) and bench (18 of
18 items) with
the throughput and latency of revision 1, 6.6355 and 8.8474 G sums/s and
28.160 ns. The twelve runs take 3.2 s of simulator time at 6 lanes and 4.0 s
at 8.

===== =================================== ========== ========== ========= =========
Lanes Run                                 Mutants    Control    Lines     Branches
===== =================================== ========== ========== ========= =========
6     ``build/h_fn3/eco1_mc``             29 of 30   19 of 20   99.64 %   98.77 %
===== =================================== ========== ========== ========= =========

The two survivors are those of revision 1 that no test can catch, the
test-mode bypass of the core reset synchronizer and the slot pick at a frame
end in the packer (see Mutants). Two of the 50 drawn mutants lie in the
register block, and ``+test=regs,irqdone`` catches both. The missed lines
and branches are those of revision 1, and ``psl_ahb_regs`` has none.

The unit testbench runs on the patched copy, whose ``run.sh`` reads the RTL
beside it and takes the simulator's wrapper from ``TOOLS_DIR``:

.. code-block:: sh

   BUILD_DIR=$PWD/build/h_fn3/unit TOOLS_DIR=$PWD/tools sh build/eco1/src/tests/unit/regs/run.sh

It passes in Verilator and in the simulator. With ``RTL_DIR=$PWD/rtl``, the
frozen RTL, and ``BUILD_DIR=$PWD/build/h_fn3/unit_frozen`` it fails in both
with 83 errors.

Not yet run for revision 2: the mutants and coverage at 8 lanes, a second
mutant draw, and the gate-level runs on the ECO'd netlists.

Revision 3 and the spare-cell layouts
-------------------------------------

Revision 3 keeps an AHB-Lite transfer that a master starts at the first
``hclk`` edges after ``hresetn`` rises, and drives ``hreadyout`` high while
``hresetn`` is low (interface specification, Registers, Transfers after
hresetn). ``eco/revision3.patch`` changes the RTL, the top-level testbench
and the register unit testbench, in the copy ``build/eco2/src`` made by
``make eco2-sources``. The spare-cell layouts have the function of revision
2 and run its tests.

The other runs of the top-level testbench drive ``hready`` from the block's
own ``hreadyout``, so no master ever starts a transfer while the block holds
it low, and the fault of revisions 1 and 2 never showed. The case
``+test=resetwindow`` runs the window after the release of ``hresetn`` in
two fabrics. In the first, ``hready`` comes from the slave of the current
data phase, and a default slave that is always ready stands in when there
is none, so ``hready`` is high at the first edges after ``hresetn`` rises.
In the second, ``hready`` is the block's own ``hreadyout``, as with a single
slave.

================================ ========================================================
Case                             How ``resetwindow`` checks it
================================ ========================================================
``hreadyout`` in reset           High for as long as ``hresetn`` is low.
``hreadyout`` after the release  Checked at edges 1 to 5 in both fabrics. It must stay
                                 high until a transfer to the block is taken, and no
                                 fall may come before the first address phase.
IDLE at the first three edges    A zero-wait OKAY.
Write at the first three edges   A write with its address phase at the first, second or
                                 third ``hclk`` edge after the rise is performed once,
                                 with data of its own at each edge.
Read at the first three edges    A read at each of those edges returns the register it
                                 addresses.
ID                               0x50530306 at 6 lanes and 0x50530308 at 8.
================================ ========================================================

The case runs at both lane counts. The unit testbench of the register
block, ``tests/unit/regs``, covers the kept address phase, the pending flop
and the data-phase writes qualified by the ready flop. ``make rtl-bench``
runs ``resetwindow`` on the patched RTL in Verilator and the simulator, and
``make rtl-bench-1-3`` runs it on the RTL of release 1.3
(``eco/revision3_1_3_rtl.patch``), where it must fail in both.
``make netlist-bench`` runs the top-level testbench on the routed netlist of
a level. At revision 3 it runs ``resetwindow`` and ``regs,irqdone``, and
``make netlist-bench-revision2`` runs revision 3's ``resetwindow`` on the
routed netlist of revision 2, where it must fail.
``make netlist-bench-negative`` must fail on a netlist with the input of
one ``hrdata`` port buffer tied low.

``make hreadyout-release`` cuts the cone of ``hreadyout`` out of the routed
netlist with its SS and FF delays and releases ``hresetn`` at 24 points
around an ``hclk`` edge with nothing pending. ``hreadyout`` must stay high
across every release, and the same cone with the gate of release 1.3 must
fail at both corners.

========================== ====================================== ==============
Design                     ``resetwindow``                        Must
========================== ====================================== ==============
Revision 2, routed netlist 157 errors at 6 lanes                  fail
Release 1.3 revision 3,    108 errors at 6 and at 8 lanes, in     fail
RTL                        both simulators
Revision 3, RTL            passes at 6 and 8 lanes                pass
Revision 3, routed netlist passes at 6 and 8 lanes                pass
========================== ====================================== ==============

Equivalence
~~~~~~~~~~~

``make equivalence-eco`` proves the routed netlist of a layout equal to its
patched RTL, with ``scan_en`` at 0 and the scan outputs left out, and
``make equivalence-eco-negative`` changes one gate in a copy of the
netlist, which must fail.

==================== ============================= ========================================== =================
Layout               Proved against                Fault case                                 Must fail at
==================== ============================= ========================================== =================
Spare-cell layouts   revision 2's patched RTL      revision 2's ID bit 9 gate made an AND     ``hrdata[9]``
Revision 3           revision 3's patched RTL      the spare NAND that drives ``hreadyout``   ``hreadyout``
                                                   made a NOR
==================== ============================= ========================================== =================

Masks and released layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make mask-list`` (``eco/mask_list.py``) compares the GDS of revision 3
with that of its spare-cell layout layer by layer and lists the layers that
differ. It fails when the list names any layer other than a metal or via
layer. On revision 3 it lists M2 to M6 and V1 to V5 at 6 lanes, and M2 to M7
and V1 to V6 at 8 lanes. ``make mask-list-negative``
runs it on a copy of the GDS with one cell moved by one site, which must
fail.

``make check-release-defs`` holds the final DEFs of revision 1, revision 2,
the spare-cell layouts, revision 3 and revision 4 to their checksums in
``eco/release_defs.md5``, and fails on a level whose DEF has no checksum
there. Within ``make signoff`` it runs on each chain after the spare-cell
layout and before revision 3 is built, and again on each of revisions 3 and
4 once it is built.

Revision 4
----------

Revision 4 gates each macro clock pin with an ICG enabled by that macro's
access. A gated macro must hold its read data while its clock is stopped,
and the logic uses read data after the read in four places. Each has a
unit testbench in ``tests/unit/lp_hold`` (``make lp-unit``), run in
Verilator and the simulator on the revision 4 sources, which also checks
that every macro clock edge falls in a cycle with its enable set.

=================== ================================================== ================================
Testbench           Place                                              Held-data reads counted
=================== ================================================== ================================
``tb_requant_hold`` predicted exponent, decoded from the history SRAM  predictions made with the clock
                    in the cycle after the header                      stopped
``tb_fifo_hold``    RX FIFO head word, taken by the deframer when its  words taken after two or more
                    word stage frees                                   stopped cycles
``tb_txfifo_hold``  TX FIFO head word, loaded into the ``tx_data``     words loaded with the read clock
                    port register a cycle after the read               stopped
``tb_align_hold``   alignment read, loaded a cycle after the read      reads followed by idle cycles
=================== ================================================== ================================

``make lp-unit-negative`` runs them with macro models that invert their
output once the clock stops, and all eight runs must fail. The TX FIFO
bench drives the packer with legal frames, so its FIFO holds at most a few
words and never fills, and it runs with both resets of each side tied
together and ``test_enable`` low. ``make lp-fault``
applies ``eco/revision4_fault.patch``, which enables the gate of lane 0's
history SRAM a cycle late, and the top-level testbench must fail. The top
testbench itself runs on the revision 4 sources with the ID 0x50530406
(``eco/revision4_tests.patch``), and ``make equivalence-routed`` proves the
routed netlist against the revision 4 sources, with a fault case at
``tx_data[0]`` (``make equivalence-routed-negative``).

Revisions 5 and 6
-----------------

Revision 5 changes the ``HEAD`` switch, the frame cut at an RX FIFO
overflow, the interrupt events and the FIFO flush, and revision 6 is
revision 4 with the same change. Its tests are in
``eco/revision5_tests.patch``, which goes onto both copies of the sources
with the RTL change. Each new case of the top-level testbench but
``headbound`` fails on the sources of revisions 3 and 4, and every one passes
on those of revisions 5 and 6, at 6 and 8 lanes. ``headbound`` holds the
bound of a set ``HEAD`` to the frame that it waits for. The design file keeps
its twelve runs, the sign-off's limit, so the new cases run as an extra
bench of the same top in the sign-off configuration of each level. The
sign-off counts them in its bench, coverage and mutants, but not under
``--release``.

================= ==============================================================
Case              What it checks
================= ==============================================================
``headclear``     ``HEAD`` cleared at 24 times over a 6-group RX frame sent one
                  word every 26 link cycles, with a 2-group frame behind it:
                  each RX frame must be forwarded whole or ignored whole, and
                  the next one forwarded. Then a head frame of ``GROUPS`` 4
                  left open by the clear (9 trials), three frames with no
                  local sample, and ``GROUPS`` 255 at the full local rate: the
                  head frame must close within 200 ns, no block completed
                  after the commit may leave as a head group, and frames that
                  start after the commit must be forwarded whole. After each
                  part ``HEAD`` is set again, and every held block must leave
                  as a head group.
``headset``       ``HEAD`` set while the upstream stalls inside a frame, in 12
                  trials. If the frame never ends, the first head frame must
                  close within 1,024 core cycles and 150 ns of the commit, and
                  the forwarded part must close failed and count as a CRC
                  failure. If it resumes in time, it must be forwarded whole
                  and good. Frames that arrive in head mode must be ignored,
                  and each block must make one head group.
``headbound``     The stalled frame resumes 842 to 865 ns after the commit, in
                  1 ns steps, with a good frame right behind it. The stalled
                  frame must finish whole and good or be cut, the frame
                  behind it must never be cut, and the counters must match.
``overflowcut``   Full-rate local blocks and an RX frame that overflows the RX
                  FIFO inside a matched group, in four rounds with 0.3, 0.6, 1
                  and 2 us of quiet after it. The cut frame's TX frame must
                  close, failed, within 200 ns of its last word, and a later
                  frame of groups for blocks 20 to 30 back must match all of
                  them. The counters must read one RX frame, two TX frames,
                  one CRC failure and one RX overflow, and the dropped blocks
                  must be those that the burst overran.
``irqsnap``       PARTIAL under partial blocks every 1, 2, 3, 4, 6 and 13 core
                  cycles with a snapshot at a random moment, one partial block
                  and one unmatched group each swept a core cycle at a time
                  over a snapshot, and a partial block while an unmatched
                  event is in flight. Each bit must be set within 10 ``hclk``
                  cycles of its event plus a read margin, about 48 ns in all,
                  and each event must appear in exactly one snapshot copy.
================= ==============================================================

The unit benches of the register block and of the link take the new ports
in the same patch. The register bench keeps its check that a counter above
zero sets its bit again after ``hresetn``, and adds the set-against-clear
sweep on the event handshake.

``make flush-sweep`` runs the routed netlist of a level with SS and FF
delays and asserts ``link_rst_n`` alone inside an RX frame at 48 points of
each of four core periods. At every point the frame in flight must close as
failed, the next frame must leave whole and good, and ERRORS must count one
CRC failure. ``make flush-sweep-released`` runs the same on revision 1 of
the lane count, whose flush comes from a reset synchronizer, and must fail
(tests/netlist_bench/README.rst gives the failing points). The crossings of
revisions 5 and 6 list the reset pins with their reset synchronizers only,
and the sign-off configuration of each level has a fault case that puts
revision 1's final DEF in place of the level's and must fail the crossings
check.
