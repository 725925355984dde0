Organza-PSL release 1.5
=======================

Release 1.5 holds revision 5 of both levels, ``organza_psl_rev5`` and
``organza_psl_x8_rev5``, and revision 6, ``organza_psl_lp_rev6``, the
6-lane block with clock gating of its macros. They replace the corrected
revision 3 and revision 4 of release 1.4, whose views should no longer be
used. The IDs read 0x50530506, 0x50530508 and 0x50530606.

Run record: ``runs/revision5.rst``. Release build: see
``runs/release_1_5.rst``.

What changed
------------

Every earlier revision shows five faults at its ports, and one RTL change
mends them all (the interface specification gives the behaviour that
results):

- A cleared ``HEAD`` closes a head frame that waits for a block at once,
  and the block returns to the upstream only between RX frames, so an RX
  frame is forwarded whole or not at all. Before, the rest of a frame could
  leave as a TX frame of its own with a good CRC, and the head source could
  stall until a core reset.
- A set ``HEAD`` finishes a forwarded frame that ends within 1,024 core
  cycles and cuts it otherwise, so head groups start within a bound.
- A frame in which the RX FIFO overflowed is closed as failed where its
  words were lost, and its matched block is released at once.
- Interrupt bits 0 to 5 are set each time a counter leaves zero, also when
  that happens within a core cycle or two of a snapshot.
- The FIFO flush enters each clock domain through two flops, so a link
  reset closes the frame in flight and leaves the next one whole, whenever
  it falls.

The change needs more flops than the spare-cell layouts offer near the
units that it touches, so all three levels are laid out again from
synthesis, on the outline, pins and pin order of revision 1 of their lane
count, and every mask changes.

Builds
------

- ``make signoff`` writes the patched sources once, builds revision 1 of
  each lane count and the three new levels, holds each final DEF to
  ``eco/release_defs.md5`` and signs off those five levels. The ECO stages and the levels of revisions 2 to 4 are
  no longer built; ``make signoff`` at commit ``92a4087`` builds them as
  released in 1.4.
- The sign-off configuration of the new levels lists the reset pins with
  their reset synchronizers only, and has a fault case that must fail on
  revision 1's netlist. The new cases of the top testbench run as an extra
  bench, since the design file's bench is held to twelve runs.
- CI adds the sources, lock, design and bench of the new levels and the
  unit benches on the revision 5 sources, and drops the bench runs of
  revisions 2 to 4.

Sign-off figures
----------------

Release 1.5 was built by ``make signoff SIGNOFF_FLAGS=--release`` from a
clean clone of commit ``c2a22c3`` with an empty build folder: every final
DEF equal to its checksum, SIGNOFF PASS at all five levels, every own check
passed, exit 0 after 158 minutes (``runs/release_1_5.rst``). The hand-off
views of the three new levels were written in the same clone at
``29fe360``, and their checks passed. Coverage and mutants are those of the
design file's bench, as a release counts them.

===================================== ============ ============ ============
Figure                                rev. 5, 6    rev. 5, 8    rev. 6
===================================== ============ ============ ============
Setup slack at SS, worst mode         +62.7 ps     +86.3 ps     +48.8 ps
Hold slack at FF                      +7.7 ps      +6.7 ps      +7.4 ps
Workload power at TT                  146.5 mW     171.8 mW     100.9 mW
Static IR drop, worst rail            1.23%        1.69%        1.34%
Coverage, lines                       99.1%        99.1%        99.1%
Mutants caught, all and control       93.3%, 90%   90%, 90%     96.7%, 90%
===================================== ============ ============ ============

Open items
----------

- The SRAM and register-file views are typical-only, so timing through the
  macros and the power figures are estimates, derated by 10% in timing.
- The mutant that holds the test-mode select at 0 at the flush
  synchronizer's test bypass survives, since no bench drives a reset in
  scan capture.
- The deframer's ``word_cut`` stuck at 0 is caught only by the extra bench
  (``overflowcut``), which a release does not count, so it survives in the
  release figures.
- ``flow/cts_gated.tcl`` repeats the clock-tree stage of ``organza_psl``
  with the gates added. A fix to one must be made in both.

Organza-PSL release 1.4
=======================

Release 1.4 holds the corrected revision 3 of both levels,
``organza_psl_eco2`` and ``organza_psl_x8_eco2``, and revision 4,
``organza_psl_lp``, the 6-lane block with clock gating of its macros. The
revision 3 views of release 1.3 are withdrawn and must not be used. The
corrected revision 3 keeps ID 0x50530306 and 0x50530308, and revision 4
reads 0x50530406.

Run records: ``runs/eco_revision3_corrected.rst``, ``runs/power_lp.rst``
and ``runs/revision4_lp.rst``. Release build: see ``runs/release_1_4.rst``.

Revision 3 corrected
--------------------

Revision 3 of 1.3 drove ``hreadyout`` as the ready flop OR NOT ``hresetn``
and declared the path from ``hresetn`` to ``hreadyout`` false, since the
master is held in reset. That is true of the assertion only. At the
release, ``hreadyout`` fell through one gate, untimed, and a fabric whose
HREADY is the block's own ``hreadyout`` samples that fall at the next
``hclk`` edge. Master and block could then take the first address phase
differently, and a write was lost or done twice (design review, row 30).
The exception also stood in the hand-off SDC, so the chip could not time
the path either.

In the corrected revision a pending flop without reset loads ``hsel`` AND
``htrans[1]`` while ``hready`` is high, and ``hreadyout`` is NOT
``hresetn`` OR the ready flop OR NOT the pending flop. No register samples
``hresetn`` itself (row 31). ``hreadyout`` stays high across the release
and after it while nothing is pending, so an IDLE gets its zero-wait OKAY
(row 33). It falls only when a transfer to the block is taken while the
``hclk`` logic is still in reset, from the pending flop and timed against
the 2 ns output budget, and the transfer is then performed. The exception
left on the path from ``hresetn`` covers its assertion and its release,
which the gate masks. The ID is unchanged (row 35).

- The change is again metal-only on the pinned spare-cell layouts. It uses
  9 spares of the AHB clusters, the pending flop among them, and reroutes
  25 and 27 nets (goals 25 and 27, counted from the change's netlist). No
  cell is added, moved, removed or resized, and the masks that differ from
  the spare-cell layout are M2 to M6 and V1 to V5 at 6 lanes, M2 to M7 and
  V1 to V6 at 8.
- The reset-window cases run with HREADY from another slave and with HREADY
  equal to the block's own ``hreadyout``, with an IDLE, a write and a read
  at each of the first three edges, and check ``hreadyout`` at every edge.
  They fail on the RTL of 1.3 with 108 errors and pass on the corrected RTL
  and on both routed netlists.
- On the routed blocks with SS and FF cell delays, ``hresetn`` is released
  at 24 points around an ``hclk`` edge with nothing pending, and
  ``hreadyout`` stays high across every release. With the gate of 1.3 put
  back it falls at every one.
- The hand-off Liberty of 1.3 and of the corrected revision both keep the
  combinational arc from ``hresetn`` to ``hreadyout``, since a timing model
  cannot hold an exception. The hand-off SDC declares it false, and the
  integration notes say what the chip must time.

Revision 4, organza_psl_lp
--------------------------

At the workload, 76.3 mW of the 146.2 mW of ``organza_psl`` went into the
macro clock pins, which were clocked in every cycle, and 44.7 mW of that in
cycles without an access (``runs/power_lp.rst``). Revision 4 gives each of
the 28 macro clock pins an ICG of its own beside the pin, enabled by its
macro's access and opened by ``scan_en`` for test. It is a drop-in for
``organza_psl``, with the same outline, pins and pin order, and the
function of the corrected revision 3.

=============================== ================= ===================
Workload power at TT            ``organza_psl``   ``organza_psl_lp``
=============================== ================= ===================
Register files (8)              53.81 mW          34.69 mW
Alignment SRAMs (6)             36.83 mW          26.44 mW
History SRAMs (6)               21.65 mW          6.28 mW
Logic                           33.87 mW          33.72 mW
Total (goal 115 mW)             146.17 mW         101.13 mW
=============================== ================= ===================

The macro rows include the specification's 33 mW of estimates, which do not
change. The plan expected about 108 mW from the rates of sustained traffic.
The workload is idle for about a sixth of its length, and the gates recover
that part too.

- The sources are ``eco/revision4.patch`` and ``eco/revision4_tests.patch``
  on top of revisions 2 and 3 (``make lp-sources``). ``rtl/``, ``tb/`` and
  every released netlist and DEF are unchanged.
- Unit tests check the four places where read data is used after the read
  with the macro clock stopped (``make lp-unit``), and fail on macro models
  that lose their output (``make lp-unit-negative``). With one gate enabled
  a cycle late all twelve runs of the testbench fail (``make lp-fault``).
- The block was laid out again from synthesis on the floorplan of
  ``organza_psl``. Each gate is an ICGx5 within 4 um of its pin, with 31 to
  34 ps of slew at TT. Skew and insertion, gates included, are 24.9 and
  269.1 ps on ``core_clk`` and 39.1 and 195.6 ps on ``link_clk``.

Builds
------

- ``make signoff`` builds three chains (each lane count from revision 1 to
  revision 3 side by side, and revision 4 from synthesis once the 6-lane
  chain has built the DEF whose outline and pins it keeps) and signs off
  nine levels. The final DEFs of the corrected revision 3 and of revision 4
  join ``eco/release_defs.md5`` and are checked after they are built.
- ``make handoff`` writes the views of the corrected revision 3 at both
  levels and of revision 4.
- CI adds revision 4's sources, lock, design and bench, its unit tests and
  the late-gate fault case.

Sign-off figures
----------------

All nine levels gave SIGNOFF PASS in the release build from a clean
checkout (``runs/release_1_4.rst``), with every own check passing and every
final DEF equal to its checksum, in 223 minutes. The figures of the new
levels are those of that build, and equal those of their own sign-off runs.
Revision 4 takes the workload power of the 6-lane block from 146.2 mW to
101.1 mW, against a goal of 115 mW.

===================================== ============ ============ ============
Figure                                rev. 3, 6    rev. 3, 8    rev. 4
===================================== ============ ============ ============
Setup slack at SS, worst mode         +41.8 ps     +35.8 ps     +67.7 ps
Hold slack at FF                      +7.3 ps      +7.0 ps      +7.2 ps
Workload power at TT                  146.1 mW     172.7 mW     101.1 mW
Static IR drop, worst rail            1.24%        1.69%        1.25%
Coverage, lines                       99.5%        99.5%        99.5%
Mutants caught, all and control       93.3%, 95%   90%, 95%     96.7%, 95%
===================================== ============ ============ ============

Open items
----------

- The SRAM and register-file views are typical-only, so timing through the
  macros and the power figures are estimates, derated by 10% in timing.
- The corrected revision 3 relies on the master driving IDLE while
  ``hresetn`` is low, as AHB-Lite requires. A master that starts a
  transfer to the block during reset leaves the pending flop set at the
  release, and ``hreadyout`` would then fall through the untimed gate.
- The pending flop of the corrected revision 3 is a spare flop and is on
  no scan chain.
- ``flow/cts_gated.tcl`` repeats the clock-tree stage of ``organza_psl``
  with the gates added, so that the released levels' stage script stays
  unchanged. A fix to one must be made in both.

Organza-PSL release 1.3
=======================

Release 1.3 holds two layouts at each level. The spare-cell layouts
``organza_psl_spare`` and ``organza_psl_x8_spare`` are revision 2 with
spare cells placed into its routed layout, and the base masks are made from
them. Revision 3, ``organza_psl_eco2`` and ``organza_psl_x8_eco2``, is the
first fix made on them with metal and via masks alone. It keeps an AHB-Lite
transfer that a master starts while the hclk logic is still leaving
``hresetn``, and drives ``hreadyout`` high while ``hresetn`` is low. The ID
reads 0x50530306 at 6 lanes and 0x50530308 at 8.

Release build: see ``runs/release_1_3.rst``.

The fault
---------

After ``hresetn`` rises, the hclk logic stays in reset for two more ``hclk``
edges, through its synchronizer. Another slave or the fabric's default
slave may drive HREADY high at those edges, so a master may start a
transfer there. Revisions 1 and 2 clear that address phase, hold
``hreadyout`` low, and then end the data phase with OKAY without doing the
transfer: a write is lost and a read returns ID. They also hold
``hreadyout`` low while ``hresetn`` is low. The bench drove HREADY from the
block's own ``hreadyout`` and never saw it (design review, row 26).

For revisions 1 and 2 the integration notes give the restriction: no
transfer to the block until ``hreadyout`` has been seen high after
``hresetn`` rises, in practice none at the first three ``hclk`` edges. The
rule for IRQ_ENABLE bits 6 and 7 is now "write 0 unless the ID's version is
0x02 or higher" (row 28), and the notes list the ID of every revision.

What changed
------------

- The RTL and bench changes of revision 3 are ``eco/revision3.patch``,
  which ``make eco2-sources`` applies after revision 2's patch to a copy in
  ``build/eco2/src``. The address-phase registers leave the synchronized
  reset and hold while HREADY is low, the data-phase writes wait for the
  ready flop, ``hreadyout`` is the ready flop OR NOT ``hresetn``, and ID
  bit 8 is back on its revision 1 net.
- The bench case ``+test=resetwindow`` models a fabric that drives HREADY
  from the slave of the current data phase and starts a write and a read at
  each of the first three edges after ``hresetn`` rises. It fails on
  revision 2 with 34 errors at both lane counts, at RTL and on the routed
  netlist, and passes on revision 3 at both (``make netlist-bench``).
- ``eco/spares.tcl`` places 64 clusters (704 cells) at 6 lanes and 74
  (814 cells) at 8 into the routed layout of revision 2. Each cluster holds a
  TIELOx1, two INVx2, two NAND2x1, two NOR2x1, an AOI22x1, an OAI22x1, a
  BUFx4 and an SDFHx1, all tied low and with open outputs. Ten clusters sit
  in the free sites nearest the AHB registers and the rest on a regular grid
  (23.13 um and 21.52 um). Nothing moves, and the chains are revision 2's.
- ``eco/revision3.tcl`` rewires five spares of the AHB clusters and the
  pins of the address and write logic on the spare-cell layout. No cell is
  added, moved, removed or resized, and the fill stays. Only the nets whose
  pins moved are rerouted (18 and 20); the other nets near the change are
  held while they are routed.
- ``hreadyout`` now follows ``hresetn`` through one gate. That path is
  declared false for revision 3 (``eco/revision3.sdc``), in the layout stage,
  its sign-off modes and its hand-off SDC, because the reset's maximum delay
  cannot be timed against an output budget.
- The final DEFs of the spare-cell layouts join the release checksums
  (``eco/release_defs.md5``). ``make signoff`` builds the two lane counts
  side by side, each from revision 1 through revision 2 and the spare-cell
  layout to revision 3, holds the released DEFs to their checksums before
  revision 3 is built, and then signs off all eight levels, two at a time
  where memory allows.
- ``make handoff`` without a level writes the views of the spare-cell
  layouts and of revision 3 at both levels.

Masks
-----

The mask list compares the GDS of revision 3 with that of its spare-cell
layout layer by layer (``make mask-list``). Only metal and via layers
differ:

======= ==================================================
Lanes   Layers that differ
======= ==================================================
6       M2, M3, M4, M5, M6 and V1, V2, V3, V4, V5
8       M2, M3, M4, M5, M6, M7 and V1, V2, V3, V4, V5, V6
======= ==================================================

Every layer below V1, the base layers and V0 and M1 with them, is that of
the spare-cell layout. The same
comparison fails on a copy of the GDS with one cell moved by one site
(``make mask-list-negative``).

Spare budget
------------

======================================= =============== ===============
Figure                                  6 lanes         8 lanes
======================================= =============== ===============
Clusters (beside the AHB block, grid)   64 (10, 54)     74 (10, 64)
Spare cells                             704             814
Used by revision 3                      5 (cluster 003) 5 (002, 004, 005)
Free after revision 3                   699             809
Free AHB clusters left whole            9               7
======================================= =============== ===============

Sign-off figures
----------------

All eight levels gave SIGNOFF PASS in the release build (``runs/release_1_3.rst``):

===================================== ============ ============ ============ ============
Figure                                spare, 6     spare, 8     rev. 3, 6    rev. 3, 8
===================================== ============ ============ ============ ============
Setup slack at SS, worst mode         +41.8 ps     +35.8 ps     +41.8 ps     +35.8 ps
Hold slack at FF                      +7.3 ps      +7.0 ps      +7.3 ps      +7.0 ps
Cells added, moved, removed, resized  704, 0, 0, 0 814, 0, 0, 0 0, 0, 0, 0   0, 0, 0, 0
Nets rerouted (goal)                  95 (95)      123 (123)    18 (18)      20 (20)
Coverage, lines                       99.6%        99.6%        99.5%        99.5%
Mutants caught, all and control       96.7%, 95%   93.3%, 95%   96.7%, 95%   93.3%, 95%
===================================== ============ ============ ============ ============

Open items
----------

- The SRAM and register-file views are typical-only, so timing through the
  macros and the power figures are estimates, derated by 10% in timing.
- A flat run of either block in the timer with the kit's clock-gate views
  leaves the core and link registers on ``scan_clk`` and the shift port
  budgets untimed. The shift model and the block's sign-off time them.
- The hand-off check holds the scan DEF to the chains traced in the
  netlist, but no test tool has read it yet.
- Placing the spares rerouted 31 and 49 neighbouring nets, one ``core_clk``
  leaf net among them at each level. The clock skew and insertion delay did
  not change, and the goals allow for it.

Organza-PSL release 1.2
=======================

Release 1.2 is revision 2 of both levels, ``organza_psl_eco1`` at 6 lanes
and ``organza_psl_x8_eco1`` at 8. Revision 2 adds two interrupt events,
COMMIT_DONE and SNAPSHOT_DONE, as bits 6 and 7 of IRQ_STATUS and IRQ_ENABLE.
Each is set at the end of a commit or a snapshot that a software write
started, never by the core's own reload after a core reset. The ID reads
0x50530206 at 6 lanes and 0x50530208 at 8. A driver written for revision 1
must write 0 to IRQ_ENABLE bits 6 and 7 unless the ID's version is 0x02, as
the integration notes give under Software.

Release build: see ``runs/release_1_2.rst``.

What changed
------------

- The interrupts, in the AHB register block only (``rtl/psl_ahb_regs.sv``).
  The RTL and testbench changes are ``eco/revision2.patch``, which
  ``make eco-sources`` applies to a copy in ``build/eco1/src``. The frozen
  RTL, testbench, tests and flow scripts are unchanged.
- Revision 2 is an ECO on the routed databases of releases 1.0 and 1.1.
  The ECO stage adds 51 gates and 6 scan flops in free sites beside the AHB
  registers, with every standing cell locked, joins the flops to chain 15
  on hclk, repairs the new nets in every mode at SS and FF, and reroutes
  only the nets that gained or lost a pin. Each revision 2 level has its
  own sign-off configuration with the level's locked limits, a frozen table
  against the revision 1 final DEF and goals on the size of the change.
- The routed revision 2 netlist is proven equal to the patched RTL, and the
  same proof must fail on a copy in which the ECO gate of ID bit 9 is an
  AND.
- ``make signoff`` signs off revision 1 of both levels, holds their final
  DEFs to the checksums of releases 1.0 and 1.1, and then signs off
  revision 2 of both levels.
- ``make handoff`` without a level writes the revision 2 views of both
  levels (``organza_psl_eco1.*`` and ``organza_psl_x8_eco1.*``).
  ``LEVEL=organza_psl`` or ``LEVEL=organza_psl_x8`` still gives revision 1.
- The hand-off check traces every scan chain in the hand-off netlist and
  compares its end ports, flops and lockup latches, in order, with the
  scan DEF. A DEF with two flops of chain 0 swapped must fail it.
- The record of the release build includes the lock check of each level.
  In release 1.1 the lock check gave N/A in the clean clone and was run
  separately in the working checkout.

What did not change
-------------------

The ports, pins and their order, the outlines, the clocks and modes, the
port timing budgets, the floorplans and the macros are those of releases
1.0 and 1.1, and so is the link format. Revision 1 of each level is still
built from the frozen files, and its final DEF is held to the checksum of
its release. The bench gives the throughput and latency of revision 1 at
both levels (6.6355 and 8.8474 G sums/s, 28.160 ns, in the revision 2 runs
of the test plan).

Figures of the ECO
------------------

The layout figures are from the ECO stage's log of each level
(``be/10_eco.log`` in ``build/organza_psl_eco1`` and
``build/organza_psl_x8_eco1``) and from the sign-off runs of the run record
(``runs/eco_revision2.rst``). The proof is ``make equivalence-eco`` and
``make equivalence-eco-negative`` at each level. The 6-lane mutants and
coverage are from the revision 2 runs of the test plan, the 8-lane ones
from the derivative's whole sign-off of revision 2.

======================================= ====================== ======================
Figure                                  ``organza_psl_eco1``   ``organza_psl_x8_eco1``
======================================= ====================== ======================
Cells added (gates and scan flops)      57 (51, 6)             57 (51, 6)
Nets rerouted (stage, sign-off count)   84, 89                 84, 86
Routing violations                      0                      0
Scan chains, shortest to longest        700 to 707 (0.99%)     794 to 801 (0.87%)
hclk setup slack at SS (before, after)  1176.4, 1163.9 ps      1231.9, 1196.3 ps
hclk hold slack at FF (before, after)   21.5, 21.5 ps          22.2, 20.4 ps
Routed netlist against patched RTL      equivalent             equivalent
Fault case (ID bit 9 gate an AND)       found at ``hrdata[9]`` found at ``hrdata[9]``
Mutants caught, all and control         29 of 30, 19 of 20     28 of 30, 19 of 20
Coverage, lines and branches            99.64%, 98.77%         99.64%, 98.97%
======================================= ====================== ======================

No cell of revision 1 is moved, removed or resized: the sign-off's frozen
check finds no change of placement, pins, pin order or outline at either
level. The worst setup slack is unchanged at 6 lanes (+41.8 ps) and moved
from +35.8 to +35.6 ps at 8 lanes (capture, SS), and hold is unchanged at
both (+7.3 and +7.0 ps at FF). The run record gives every mode and corner.

Open items
----------

- The SRAM and register-file views are typical-only, so timing through the
  macros and the power figures are estimates, derated by 10% in timing.
- A flat run of either block in the timer with the kit's clock-gate views
  leaves the core and link registers on ``scan_clk`` and the shift port
  budgets untimed. The shift model and the block's sign-off time them.
- The hand-off check holds the scan DEF to the chains traced in the
  netlist, but no test tool has read it yet.

Organza-PSL release 1.1
=======================

Release 1.1 adds the 8-lane derivative ``organza_psl_x8`` beside the 6-lane
block ``organza_psl`` of release 1.0. Both are built from the same frozen
RTL; the derivative sets ``LANES`` = 8 through ``PSL_LANES`` in its own
design file, and nothing else of the RTL differs. The 6-lane block keeps its
function, its figures and its layout: its netlist and final DEF are those of
1.0 byte for byte. Every chip of one chain must use the same level, because
the link format depends on the lane count.

The release build ran on commit ``5a1e864`` from a clean checkout with an
empty build folder: ``make signoff`` with the release bars of the sign-off
command gave SIGNOFF PASS at both levels and exited 0, and the hand-off
views of both levels and their checks passed (record in runs/,
``release_1_1.rst``). The commits after ``5a1e864`` change documents and
CI's equivalence scripts only, and the release is tagged ``v1.1``.

What changed
------------

- The derivative ``organza_psl_x8``: 24 macros, 8.8474 G sums/s, its own
  design file, sign-off configuration, limits, feed points, build folder
  (``build/organza_psl_x8``) and hand-off views (``organza_psl_x8.*``).
- ``make signoff`` builds and signs off both levels and exits 0 only when
  every step of both passed. ``make signoff-level LEVEL=...`` does one.
- Each level's placed instance count is held to its planned size within
  5%, counted on the routed database. The planned size is the measured
  count, corrected in the design plan's Size section from the
  specification's estimate of about 50,000.
- ``make signoff`` also runs the clock controllers' simulation with SS and
  FF delays on the routed block of each level. Its late ``scan_en`` case now
  moves the enable 0.1 ns before the rise of ``scan_clk``.
- CI proves the legalized placement (scan flops, chains and port buffers)
  equal to the RTL, with ``scan_en`` at 0 and the scan outputs left out,
  after the synthesized netlist, and checks that the proof fails on a
  netlist with one inverter made a buffer. CI also runs the derivative's
  lock, design and bench checks, its flow through placement and its early
  sign-off, in about 16 minutes in all.
- The shift timing model was found complete. The limit in the integration
  notes is now stated for what it is: a flat run in the timer with the
  kit's clock-gate views loses the rising ``scan_clk`` edge at the clock
  controllers' gates (``runs/shift_model.rst``).
- The electrical repair with the test nets freed is one procedure of the
  corner set-up file, used by detailed placement, clock trees and ECO.

Figures
-------

All figures are from the release build and equal those of each level's
closing sign-off run (``signoff_six_lanes.rst``, ``signoff_eight_lanes.rst``).

========================================= ==================== ==================== ============
Figure                                    ``organza_psl``      ``organza_psl_x8``   Target
========================================= ==================== ==================== ============
Setup slack at SS, worst of every mode    +41.8 ps             +35.8 ps             0 or more
Hold slack at FF and SS                   +7.3 ps              +7.0 ps              0 or more
Throughput, bench workload                6.6355 G sums/s      8.8474 G sums/s      6.635, 8.847
Latency, RX header to TX header           28.16 ns             28.16 ns             37.061 ns
core_clk insertion and skew               268.3 ps, 32.7 ps    305.5 ps, 44.6 ps    350, 80 ps
link_clk insertion and skew               167.8 ps, 14.5 ps    174.9 ps, 10.6 ps    350, 80 ps
TX port registers' insertion              162.7 ps             173.3 ps             230 ps
Static IR drop, VDD and VSS               1.14%, 1.24%         1.69%, 1.60%         2%
Power, workload at TT (macros estimated)  146.2 mW             172.8 mW             none
Die                                       43,473 um2           54,331 um2           level's goal
Placed instances, planned size            70,435 (70,400)      81,133 (81,200)      within 5%
SLVT share, routed                        3.1% of cells        7.0% of cells        32%
Scan chains                               16, 700 to 701       16, 794 to 795       within 5%
Coverage, lines and branches              99.6%, 98.8%         99.6%, 99.0%         90%
Mutants caught, all and control           96.7%, 95%           93.3%, 95%           85%, 70%
DRC, LVS, routing                         no violation         no violation         none
========================================= ==================== ==================== ============

Open items
----------

- The SRAM and register-file views are typical-only, so timing through the
  macros and the power figures are estimates, derated by 10% in timing.
- A flat run of either block in the timer with the kit's clock-gate views
  leaves the core and link registers on ``scan_clk`` and the shift port
  budgets untimed. The shift model and the block's sign-off time them.
- The scan DEF has been checked against the chain table by count, and no
  test tool has read it yet.
- The derivative's static drop, 1.69%, leaves 0.31% to the 2% limit, at
  the north edge between the alignment macros.

Organza-PSL release 1.0
=======================

Organza-PSL is the compressed partial-sum link engine of a daisy-chained
massive-MIMO uplink chip. Each of four chips adds its local per-user partial
sums to the block-floating-point stream from the chip upstream, requantizes
the result with first-order noise shaping and forwards it on a 256-bit link.
Release 1.0 is the block at ``LANES`` = 6: one flat hard block,
``organza_psl``, on ASAP7 at a core clock of 1105.92 MHz, a link clock of
781.25 MHz, AHB-Lite at 250 MHz and a 100 MHz scan clock.

The release build ran on commit ``55fc0fe`` from a clean checkout with an
empty build folder: ``make signoff`` with the release bars of the sign-off
command gave SIGNOFF PASS (record in runs/, ``release_1_0.rst``). The
commits after ``55fc0fe`` that carry these notes change documents only, and
the release is tagged ``v1.0``.

Size
----

================================== ===========================================
Outline                            die 263.09 x 165.24 um (43,473 um2), core
                                   260.93 x 163.08 um
Macros                             20: six 256x128 alignment SRAMs, six 256x64
                                   history SRAMs, eight 64x64 register files
Cells at synthesis                 55,175, with 11,229 registers
Placed instances                   70,435 without fill and decap
Logic cell area                    9,332.6 um2
================================== ===========================================

Figures
-------

All figures are from the release build and equal those of the closing
sign-off run.

========================================= =========================== ============
Figure                                    Release 1.0                 Target
========================================= =========================== ============
Setup slack at SS, worst of every mode    +41.8 ps                    0 or more
Hold slack at FF and SS                   +7.3 ps                     0 or more
Throughput, bench workload                6.6355 G sums/s             6.635
Latency, RX header to TX header           28.16 ns                    37.061 ns
core_clk insertion and skew               268.3 ps, 32.7 ps           350, 80 ps
link_clk insertion and skew               167.8 ps, 14.5 ps           350, 80 ps
TX port registers' insertion              162.7 ps                    230 ps
Static IR drop, VDD and VSS               1.14%, 1.24%                2%
Power, workload at TT                     146.2 mW, 112.3 in macros   none
SLVT share                                7.2% of cells               32%
Scan chains                               16, 700 to 701 flops        within 5%
Coverage, lines and branches              99.6%, 98.8%                90%
Mutants caught, all and control           96.7%, 95%                  85%, 70%
DRC, LVS, routing                         no violation                none
========================================= =========================== ============

Open items
----------

- The placed instance count, 70,435, is 41% over the specification's about
  50,000. The sizing rule took the lane count nearest that size (6); the
  excess is in the design's function and is derived in the design plan's
  Size section.
- The SRAM and register-file views are typical-only, so their timing and
  power figures are estimates, derated by 10% in timing.
- In ``shift`` the kit's clock-gate views pass no clock edge while their
  enable is held high, so the shift timing model leaves the core and link
  registers on ``scan_clk`` untimed. The block's sign-off times them.
- The scan DEF has been checked against the chain table by count, and no
  test tool has read it yet.

Views
-----

``make handoff`` writes the GDS, the LEF, nine Liberty models (``func``,
``shift`` and ``capture`` at SS, TT and FF), the netlist without fill, the
SPEF of each corner, the stand-alone SDC of each mode and the scan chains.
The integration notes describe them and the test protocol gives the clock
controllers' sequence for the tester.
