Revisions 5 and 6: HEAD switch, overflow cut, interrupt events and FIFO flush
==============================================================================

Every released level showed five faults at its ports: leaving the head
source took up the upstream stream inside an RX frame, a change of ``HEAD``
waited without a bound, a frame that overflowed the RX FIFO stayed open
until the next SOF, interrupt bits 0 to 5 were missed around a snapshot,
and the FIFO flush reached running logic as data at any time against
``core_clk``. One RTL change, ``eco/revision5.patch``, mends all five. It
goes onto the sources of the corrected revision 3 (revision 5, at 6 and 8
lanes) and of revision 4 (revision 6), and each level is laid out again
from synthesis on the outline and pins of revision 1 of its lane count. The
spare flops of the spare-cell layouts could not hold the change (a 10-bit
counter, a new handshake and new flops in four units), so no level is made
with metal masks alone.

Causes and mends
----------------

- Leaving the head source. ``psl_align`` left it as soon as the head frame
  ended, whatever the upstream frame was doing. The rest of the frame left
  as a TX frame of its own with a good CRC, and a group's tail counted on
  top of the last head group until ``rows_taken`` wrapped and the head
  source stalled. The buffer now returns only between RX frames, and takes
  a merged marker and first beat as the next frame's first beat.
- The ``HEAD`` bound. ``psl_align_head`` waited in WAIT for a block
  whatever ``HEAD`` said, and the buffer waited for the forwarded frame to
  end. No group starts now once ``HEAD`` is clear, a waiting head frame
  closes at once, and with ``HEAD`` set the deframer cuts a frame that
  stays open 1,024 cycles.
- The overflow cut. The receiver dropped words to the next SOF and told
  only the counters, so the frame and its matched block stayed open. A cut
  marker now goes into the first free FIFO place after the overflow, and
  the deframer closes the frame there.
- The interrupt bits. Counter-nonzero levels were sampled on ``hclk``, and
  a phase of a core cycle or two was missed. Each "leaves zero" event now
  goes by a four-phase handshake with held bits, beside the levels.
- The FIFO flush. It came from a reset synchronizer, whose output falls at
  any time, and the deframer, packer and TX read side use it as data. Two
  plain flops in each domain now give it, so it changes at a clock edge.

Two faults of the change itself were found before it was laid out for
sign-off. The first form of the interrupt mend dropped the nonzero levels,
and the register unit bench failed on its check that a counter above zero
sets its bit again after ``hresetn`` (2 errors), so the levels were kept
beside the handshake. The first form of the ``HEAD`` bound counted in the
alignment buffer, whose open frame lags the deframer's. ``headbound`` showed
the request landing on the good frame behind one that had just ended (5 of
24 trials cut it and counted a CRC failure), so the count moved into the
deframer and restarts with each frame.

Tests
-----

The new cases of the top testbench (test plan, Revisions 5 and 6) ran in
Verilator at 6 and 8 lanes on the sources of revisions 3 and 4 and of
revisions 5 and 6:

=============== ================================== ==============================
Case            Revisions 3 and 4                  Revisions 5 and 6
=============== ================================== ==============================
``headclear``   fails, 20 of 24 switch times       passes
                forward a frame in part
``headset``     fails, no head frame within 1,082  passes
                ns of the commit
``headbound``   passes                             passes (failed on the first
                                                   form of the bound)
``overflowcut`` fails, the cut frame's TX frame    passes
                still open 200 ns after its words
``irqsnap``     fails, PARTIAL not set in the 32   passes
                reads around the snapshot
=============== ================================== ==============================

The flush sweep on the routed blocks with SS and FF delays
(``make flush-sweep``, 192 flushes at each corner) fails on revision 1, whose
flush is that of every revision up to 4:

=================== ========== ==========
Level               Failed, SS Failed, FF
=================== ========== ==========
``organza_psl``     13         4
``organza_psl_x8``  13         8
=================== ========== ==========

Almost every failed flush loses the next frame: ``frame_open`` of the
deframer clears at the first edge after the flush while ``item_valid``
stays low, so no failed end leaves it and the next frame's units fill the
cut group. The crossings of revisions 5 and 6 name the reset synchronizers
as the reset pins' only targets. Run on revision 1's netlist with
``--only crossings`` they report four crossings from ``core_rst_n`` and
``link_rst_n`` to the FIFO reset synchronizers, and each level's sign-off
repeats this as its fault case.

Layout
------

Each level was laid out with ``make build-level`` at eight threads in the
working checkout on 25 December 2026 (``organza_psl_rev5`` after the scan
stitching fix of commit ``4e725b8``). ``flow/floorplan_kept.tcl`` put every
pin back where revision 1 of the lane count has it, and each stage read
revision 3's exception (``flow/lp_stage.tcl``); revision 6 took the gated
clock-tree stage of revision 4. Synthesis gives 11,267 registers at 6 lanes,
31 more than revision 3. The flow's own figures at SS (setup, worst of the
modes it prints) and FF (hold), in ps:

===================== ================ ================ ================
Stage                 ``rev5``         ``x8_rev5``      ``lp_rev6``
===================== ================ ================ ================
Detailed placement    +38.4 / +221.5   +44.6 / +235.4   +43.8 / +227.6
Clock trees, setup    +33.0 / +85.1    +35.3 / +51.4    +27.2 / +78.7
Clock trees, hold     +5.5 / +6.0      +6.2 / +7.3      +5.5 / +6.0
Routed, setup         +68.2 / +100.6   +72.1 / +86.4    +36.0 / +88.0
Routed, hold          +8.1 / +7.5      +6.9 / +9.1      +7.5 / +8.5
After the ECO round   +68.2 / +100.6   +72.1 / +86.4    +36.0 / +87.9
Placed instances      70,959           79,745           71,117
Router violations     0                0                0
===================== ================ ================ ================

Each pair is core_clk / link_clk. The last pass of global routing left 10,
16 and 8 tracks of overflow on as many gcell edges, with no edge short of
tracks, and detailed routing ended with no violation. Every chain holds 703 or 704
flops at 6 lanes and 797 or 798 at 8.

The first sign-off run of ``organza_psl_rev5`` failed its crossings check:
the stitching had ended a link_clk stretch of chain 0 on
``u_link_tx.u_fifo.u_write_sync.stage1[2]``, whose lockup latch is a second
load of a synchronizer's first stage. ``flow/scan_stitch.tcl`` now gives
such a stage the place of the nearest flop of its clock before it. No chain
of the other four levels had one, so their chains and layouts are as
before, and ``organza_psl_rev5`` was laid out again from the stitching on.

Sign-off
--------

Each level was signed off by ``make signoff-run-LEVEL
SIGNOFF_FLAGS=--record`` (``signoff run ... -j 10 --record`` and the own
checks), two at a time, in the working checkout on 25 December 2026, with
the inputs of commit ``ae57f1c``: SIGNOFF PASS at all three, 30 checks
passed and antenna, rebuilt, levels and record not applicable. The runs
wrote the levels' rows of ``runs/signoff.csv``.

===================================== ============== ============== ==============
Figure                                ``rev5``       ``x8_rev5``    ``lp_rev6``
===================================== ============== ============== ==============
Setup slack at SS, worst mode         +62.7 ps       +86.3 ps       +48.8 ps
Hold slack at FF                      +7.7 ps        +6.7 ps        +7.4 ps
Workload power at TT                  146.5 mW       171.8 mW       100.9 mW
Static IR drop, VDD / VSS             1.20% / 1.23%  1.35% / 1.69%  1.00% / 1.34%
Skew, core_clk / link_clk             20.7 / 30.9 ps 27.5 / 15.7 ps 33.3 / 38.5 ps
Coverage, lines / branches            99.3% / 98.4%  99.3% / 98.6%  99.3% / 98.4%
Mutants caught, all / control         93.3% / 95%    90% / 95%      96.7% / 95%
Placed instances (targets)            70,976         79,759         71,139
===================================== ============== ============== ==============

Before: the corrected revision 3 gave +41.8 and +35.8 ps of setup slack and
146.1 and 172.7 mW, and revision 4 +67.7 ps and 101.1 mW, in the release
build of 1.4. The fault case of each configuration put revision 1's final
DEF in place of the level's, and the crossings check failed on it, as it
must (``faults``, 1 of 1). The own checks passed: clock report, targets,
scan shift, the controllers at SS and FF, the proof of the routed netlist
against the patched RTL and its fault case at ``tx_data[0]``, the floorplan
check, and the flush sweep with no failed flush at either corner, while the
sweep of revision 1 failed as listed above.

The first scan shift of ``organza_psl_lp_rev6`` failed three chains:
repair had put a ``CKINVDCx16`` on the scan-in nets of chains 2, 3 and 11,
and our chain tracer followed only ``INV`` cells. With clock inverters
followed (commit ``ae57f1c``) every chain passed, and the cut and swap
faults still failed. The runs before these were a trial of each new level
on the first form of the change, in which the design check failed the
design file's 16 bench runs against a limit of 12, so the new cases moved
to an extra bench of the sign-off configuration.

Not run or open
---------------

- The whole ``make signoff`` of the five levels, a run with ``--release``
  and the hand-off views of the new levels were not run in this session;
  they are in the release build's record, ``release_1_5.rst``.
  Revision 1's final DEFs equal their checksums after the new constraints.
  ``organza_psl`` and ``organza_psl_x8`` gave SIGNOFF PASS again (29
  checks passed each, the record check among them); their own checks had
  not ended when this record was written.
- The new cases count for the sign-off's coverage and mutants as an extra
  bench, which does not count at a release. With the design file's bench
  alone, coverage is 99.1% of lines and 98.0% of branches at 6 lanes.
- Each level keeps a mutant that holds the test-mode select at 0 at the
  test bypass inverter of the flush synchronizer. The bypass acts only in scan capture, where no
  bench drives a reset, so no test catches it.
- The flush sweep exercises ``link_rst_n`` alone, with ``HEAD`` clear and
  unmatched groups, at one phase of the two clocks. The flush of
  ``core_rst_n`` and the TX side are covered only as far as the other
  benches reach them.
- The reference model does not model a change of ``HEAD`` during traffic,
  the overflow cut or the interrupt timing. The testbench cases check them
  against the interface specification.
