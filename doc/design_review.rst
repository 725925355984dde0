Design review
=============

The plan was reviewed against the requirements before design work started,
a second time later, once more for the 8-lane derivative ``organza_psl_x8``,
again for the first functional change, the commit and snapshot
interrupts of revision 2, and last for the spare cells and revision 3. Each reviewer worked concrete cases through the plan and
recomputed its budgets. The table keeps every fault that was shown with a
failing case, the fix that went into the plan, and the test or run that covers
it. Bench runs are named by their ``+test=`` argument. Where a row says
"also at 8 lanes", the same bench run passes in the derivative's whole
sign-off (``runs/signoff_eight_lanes.rst``, bench 18 of 18 items) and in
CI's check of the derivative's lock, design and bench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Upstream loses two groups in a row, or starts 500 cycles after the
       combiner. Comparing the header only with the oldest and second-oldest
       block never matches again, so every group goes out with zero local
       sums until a core reset.
     - serious
     - The header tag is compared with every held block. A younger match
       drops the older blocks and counts them. No match passes the group
       with zero local sums and leaves the buffer alone.
     - Bench run ``align``: skips of 2 and 30 tags, upstream late by 1,100
       cycles then back to 240, local stream 500 cycles early, also at 8
       lanes. Alignment protocol model.
   * - 2
     - After one lost upstream group, the next header matches a younger
       block whose first pair word was not read ahead. Rows 0 and 1 are
       added to the wrong data and leave with a good CRC.
     - serious
     - On a younger match the unpacker is held for two cycles while the
       first pair word is read.
     - Bench run ``align``: one dropped upstream group with its header on an
       even and on an odd cycle, rows 0 and 1 checked, also at 8 lanes.
   * - 3
     - A clipped subcarrier stores its whole clipping error (968 at exponent
       4) and feeds it into the next subcarrier, so a run of large values
       drives later ones into saturation.
     - serious
     - Only the part of the value below the quantization step is kept as
       error.
     - Model tests; bench run ``history``: clipped first subcarriers and
       blocks that double between symbols, also at 8 lanes; the requantizer
       unit test checks every error within one step.
   * - 4
     - Two blocks share a history row. The second block reads the row before
       the first block's write-back, then writes back the stale nibble, so
       half of the exponents are never updated.
     - serious
     - A one-entry write buffer per lane. A read of the buffered row takes
       the buffer's data, and writes are built from it.
     - Model tests; bench run ``history``: two symbols over every block
       index, all 39,600 exponents of 3,300 groups of six lanes checked,
       those of the second symbol predicted from the first. Also at 8
       lanes, with 52,800 exponents checked, eight a group (bench check
       ``signoff run signoff/organza_psl_x8.toml --only bench``). History
       protocol model.
   * - 5
     - The next group's history read falls on the cycle of the previous
       block's write. Stalling would take 13 cycles a group against 12.04
       and overflow the RX FIFO.
     - serious
     - The read always wins the port. The write waits in the write buffer
       for the next free cycle.
     - Bench run ``history`` with 0 to 3 idle cycles between groups, also at
       8 lanes; an assertion in the requantizer that no write-back is lost.
   * - 6
     - Evicting whole blocks cuts the hold below 1,024 cycles, and counting
       86 full blocks lets a new block overwrite one that is still listed.
     - serious
     - Space is managed by pair words. A pair write that would overwrite the
       oldest unread pair drops the oldest block. The tag FIFO has 88
       entries.
     - Bench run ``lagsweep``: upstream lag swept from 1,000 to 1,040
       cycles, also at 8 lanes.
   * - 7
     - A 256-cycle history initialization after a core reset reads nothing
       while up to 108 DATA words reach a 64-word FIFO that has no full
       check.
     - serious
     - No initialization: 205 row-valid bits cleared by core reset. The RX
       FIFO's write side checks for full, drops to the next SOF and counts.
     - Bench run ``coreload``: core reset alone in the workload; an
       assertion that no word is written into a full FIFO, and a bench check
       that no tag repeats at TX, also at 8 lanes.
   * - 8
     - A commit by toggle depends on the parity of the commit count, so a
       core reset alone loses the configuration and an hclk reset alone can
       apply the reset values.
     - serious
     - Four-phase request and acknowledge. Neither reset alone commits, and
       the core asks for the committed configuration after its own reset.
     - Bench run ``resets``: one and two commits, each followed by each
       reset alone, with the applied configuration checked.
   * - 9
     - The clock controller's scan leg follows ``scan_en`` directly, so an
       edge of ``scan_en`` while ``scan_clk`` is high makes a short pulse.
     - serious
     - ``scan_clk`` passes a clock gate whose enable is latched while
       ``scan_clk`` is low. The functional leg opens only after the scan leg
       has closed.
     - Clock controller simulation with ``scan_en`` edges 0.5, 4.0 and 4.9 ns
       after a ``scan_clk`` edge.
   * - 10
     - The TX output budget leaves about 30 ps for the wire once insertion
       delay and an RVT clock-to-output are derated.
     - serious
     - LVT or SLVT TX port registers, reached by 230 ps of insertion delay or
       less on a short branch, close to their pins.
     - The sign-off's slack of ``tx_data`` in every mode and corner, and the
       clock report of the routed 6-lane layout (TX port registers at
       162.7 ps), both in the closing sign-off run. At 8 lanes the TX port
       registers are at 173.3 ps in the clock report of the derivative's
       routed layout (``runs/eight_lanes.rst``), and the slack of
       ``tx_data`` in every mode and corner is in its whole sign-off.
   * - 11
     - Two stacked rows of alignment macros need 172 um of core height, more
       than the outline gives.
     - serious
     - One north row of three alignment pairs (four at 8 lanes), history
       pairs on the east edge.
     - The 6-lane floorplan run (three pairs in 142.4 um of the north
       edge, history column 129.8 um of 163.1 um); the floorplan check in CI.
       The derivative's floorplan run (four pairs in 189.9 um of the north
       edge, history column 173.76 um of 182.52 um, in
       ``runs/eight_lanes.rst``).
   * - 12
     - One group per frame needs 9 words in 8.48 link cycles at 8 lanes and
       overflows the TX FIFO. At 6 lanes it needs 8 words, 94% of the link.
     - moderate
     - Two or more groups per frame, 13 words in 16.95 link cycles at 6
       lanes and 16 words (94%) at 8. A write of 0 or 1 to ``GROUPS``
       stores 2.
     - Bench run ``head``: frames of 2 and 3 groups at full rate, and writes
       of 0 and 1 that read back 2, also at 8 lanes. The link unit test
       reports the TX FIFO's fullest level (5 of 64) at 6 lanes.
   * - 13
     - A Gray pointer bounded at the destination period can have its bits
       arrive far enough apart that the reader sees a pointer two ahead.
     - moderate
     - Every crossing is bounded at 904 ps or less.
     - The crossing constraints and the sign-off timing of the pointer paths
       in every mode, in the closing sign-off run and in the derivative's
       whole sign-off.
   * - 14
     - Growth from the synthesized netlist to the placed instance count was
       not stated.
     - moderate
     - Placed instances count everything except fill and decap. ``LANES`` is
       set from the synthesized count plus that growth, which gives 6.
     - Cell counts of the 6-lane layout after the clock trees (68,942) and
       after routing (70,435), in the run records. At 8 lanes 78,812 after
       the clock trees and 81,133 after routing and the ECO round
       (``runs/eight_lanes.rst``).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - A core reset in the middle of a local block leaves the rest of that
       block in the combiner stream. A counter that starts at zero then
       frames every later block across two tags, and the sums go out with
       no flag and a good CRC.
     - serious
     - A new block starts at every change of ``cmb_tag``. A block that ends
       with fewer than 12 samples is discarded and counted.
     - Bench runs ``resets`` and ``minreset`` (core resets inside blocks)
       and ``align`` (partial blocks after a tag change).
   * - 16
     - With different groups-per-frame settings on two chips, a TX EOF waits
       for an RX EOF that sits behind groups that cannot pass, and the chain
       hangs.
     - serious
     - A chip without ``HEAD`` ends each TX frame where its RX frame ends.
       ``GROUPS`` is used only by the head chip, from its next frame.
     - Bench run ``link``: RX frames of 1 to 5 groups, each TX frame checked
       to end where its RX frame ended.
   * - 17
     - A header can match a block that is still being written, so four of
       its six pair words come from 1,024 samples earlier.
     - serious
     - A block takes part in matching only after its sixth pair word is
       written.
     - Bench run ``align``: 20 idle cycles after sample 4 of a block while
       its upstream group arrives.
   * - 18
     - After a core reset, traffic is accepted before the configuration is
       reloaded, so a head chip runs as a middle chip for a while.
     - serious
     - ``cmb_ready`` stays low and the data path stays in reset until the
       committed configuration has been loaded.
     - Bench runs ``resets`` and ``coreload``; the register unit test checks
       that the data path leaves reset only with the committed configuration,
       after one and two commits.
   * - 19
     - One corrupted tag that reads as a younger block drops every older
       block, and the following good groups find no match.
     - serious
     - The header carries a CRC-8 of the tag. A failing tag is treated as no
       match and leaves the buffer alone.
     - Bench run ``align``: groups whose tag check fails.

Review of the derivative
------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - The derivative's die-area goal rested on a netlist from before the RTL
       freeze, and its range of 53,500 to 55,350 um2 holds one row count
       only. Row counts that put the core's top edge on an M4 track are 8
       apart, and only the 676-row core gives a die inside the range. A
       frozen netlist with just under 8,623 um2 of cells would ask for 671
       rows, get 668 and give a die of 53,065 um2.
     - moderate
     - The frozen RTL at ``LANES`` = 8 was synthesized and floorplanned:
       62,396 cells with 8,852 um2 of cell area give a core of 292.03 x
       182.52 um and a die of 294.19 x 184.68 um (54,331 um2), inside the
       range. Cell areas from 8,623 to 9,278 um2 give 676 rows, so a change
       to synthesis that shrinks the cell area by 2.6% or grows it by 4.8%
       moves the die out of the range.
     - The derivative's floorplan run (``runs/eight_lanes.rst``) and the
       ``die_area_um2`` goal of its whole sign-off (54,331 um2,
       ``runs/signoff_eight_lanes.rst``).
   * - 21
     - The placed size is held to the measured count, 81,181 instances at
       8 lanes against the specification's estimate of about 50,000.
     - not accepted
     - None. The specification gives its counts as estimates. The plan
       corrects each level's planned size to its measured count, with the
       causes in its Size section, and no function is cut or added to move
       the count. This is a corrected planned size, not a relaxed limit.
       The estimate and the measured count stand side by side in the
       project's README.
     - The targets script against the planned size (81,133 placed,
       planned 81,200, within 5%) in the derivative's whole sign-off; the
       design plan, Size.
   * - 22
     - Figures of the derivative's plan were wrong. The history column is
       173.8 um high (four 42 um macros and three 1.92 um gaps in a
       182.52 um core), not 168 um, which left out the gaps. The usable
       south edge is about 236 um, not 294, and the link pins take 232.5 um
       of it between the west margin and the history column's clearance.
       The specification's macro power at 6 lanes is 33 mW, not 30.
     - minor
     - Corrected in the plan.
     - The derivative's floorplan record (``runs/eight_lanes.rst``).

Review of the first functional change
-------------------------------------

Revision 2 adds COMMIT_DONE and SNAPSHOT_DONE to IRQ_STATUS and IRQ_ENABLE
(see the interface specification, Interrupts). Its bench runs come from the
design files of both revision 2 levels, which run the patched testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 23
     - COMMIT bit 0 also reads busy while the core asks for its
       configuration after ``core_rst_n`` and at power-on, so a bit set at
       every fall of the busy bit is set by the core's own reload. At
       power-on IRQ_STATUS reads 0x40 about 12 ``hclk`` cycles after the
       release, with no write. With the core held in reset, a COMMIT write
       is ignored as busy, the reload then ends and sets COMMIT_DONE, and
       the driver takes it for the end of its own commit while the core
       runs the old configuration.
     - serious
     - COMMIT_DONE is set only at the end of a handshake that an accepted
       COMMIT write started. One flop marks it. The flop is set when APPLIED
       takes CONFIG, cleared at the fall of the busy bit and reset by
       ``hresetn``. The interface specification states that a reload sets
       nothing.
     - Bench run ``regs,irqdone``: IRQ_STATUS reads 0 after every reset,
       alone and together, a COMMIT write while the core is held in reset
       sets nothing, and a commit in traffic sets bit 6 once. The register
       unit testbench. The proof of the routed revision 2 netlist against
       the patched RTL and the gate-level bench on that netlist, in the
       whole sign-off of each revision 2 level.
   * - 24
     - Revision 1 ignores IRQ_ENABLE bits 6 and 7. A driver written for it
       that enables every bit (0xFFFFFFFF) and clears only bits 0 to 5 sees
       ``irq`` stuck high on revision 2 once COMMIT_DONE is set.
     - minor
     - The interface specification and the integration notes tell software
       to write 0 to bits 6 and 7 unless the ID's version is 0x02.
     - Bench run ``regs,irqdone``: IRQ_ENABLE written with all ones, a
       commit, and ``irq`` following bit 6. The integration notes,
       Software.

Review of the spare cells and revision 3
----------------------------------------

Release 1.3 adds the spare-cell layouts ``organza_psl_spare`` and
``organza_psl_x8_spare``, from which the chip orders the base masks, and
revision 3, ``organza_psl_eco2`` and ``organza_psl_x8_eco2``, which keeps
an AHB-Lite transfer started at the first ``hclk`` edges after ``hresetn``
rises (see the design plan, Spare cells and revision 3).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 25
     - The spread rule cannot be met. The AHB registers sit in a channel of
       about 10 um of rows between two north alignment macros, 84 um tall.
       Every square grid that gives the cluster count within 5% (166 grids
       at 6 lanes, 130 at 8) puts 0 to 8 clusters within 40 um of them,
       never ten, and the count goal leaves no room for more.
     - serious
     - Ten clusters go into the free sites nearest the AHB register block
       as a group of their own, and the other 54 (64 at 8 lanes) form the
       grid. The totals stay 64 and 74.
     - The spare placement record (``runs/spare_cells.rst``), which gives
       each cluster's position and its distance from the AHB register
       block. The frozen check and the ``cells_added`` goal of
       ``organza_psl_spare`` and ``organza_psl_x8_spare``.
   * - 26
     - A master starts a transfer at the first or second ``hclk`` edge
       after ``hresetn`` rises, where another slave or the fabric's default
       slave drives ``hready`` high. The hclk logic is still in reset
       through its synchronizer, so ``write_q`` and ``addr_q`` clear the
       address phase. ``hreadyout`` is low at the first three edges, and the
       data phase ends at the fourth with OKAY without the transfer. A write
       is lost, and a read returns ID. ``hreadyout`` is also low while
       ``hresetn`` is low, where AHB-Lite has every slave drive it high. The
       testbench never showed it, because it drove ``hready`` from the
       block's own ``hreadyout``.
     - serious
     - Revision 3. The address phase is kept, its data phase is held with
       ``hreadyout`` low until the hclk logic has left reset and is then
       performed, and ``hreadyout`` is high while ``hresetn`` is low.
     - Bench run ``resetwindow``, which takes ``hready`` from a modelled
       fabric at both lane counts. It fails on revision 2 and passes on
       revision 3, at RTL and on the routed netlist.
   * - 27
     - The base-mask layouts are neither released nor pinned. If a later
       edit of the spare script or a new legalizer moved one spare by one
       site, revision 3 and every later metal fix would still pass their
       ``base_layers`` check against the rebuilt DEF, while their metal
       masks no longer fit the base already ordered.
     - serious
     - The spare-cell layouts are released with their own hand-off views.
       Their final DEF checksums join the release checksum file and are
       checked before revision 3 is built. Revision 3's ``[frozen]`` start
       and the mask comparison use that pinned layout.
     - ``make check-release-defs`` in ``make signoff``, with the spare-cell
       DEFs in it.
   * - 28
     - The IRQ_ENABLE rule of row 24 turns off revision 2's interrupts on a
       later revision. A driver that writes 0 to bits 6 and 7 unless the
       version is 0x02 never gets COMMIT_DONE or SNAPSHOT_DONE on
       revision 3.
     - minor
     - The rule reads "0x02 or higher", and the integration notes list the
       ID of every revision.
     - The integration notes, Software. The bench check of the revision 3
       ID at both levels.
   * - 29
     - The spare layouts' reroute goal is too tight. Revision 2's ECO
       disturbed 5 and 2 nets that its script did not touch, at one site.
       The spare step opens 64 and 74 sites, each with a new tie net, so
       one disturbed neighbour per site already breaks "tie nets plus 10%".
     - minor
     - The goal's figure comes from a trial run before the sign-off run,
       and the run record gives its reason.
     - The ``nets_rerouted`` goal of both spare-cell configurations and
       their run record (``runs/spare_cells.rst``).

Review of revision 3 as released and of the low-power revision
--------------------------------------------------------------

Row 30 comes from the review of release 1.3 (its constraints, run records
and interface text). Rows 31 to 36 come from the review of the plan for the
corrected revision 3 and for revision 4, ``organza_psl_lp`` (see the design
plan, sections Revision 3 and Revision 4, the low-power block).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 30
     - Revision 3 of 1.3 drives ``hreadyout`` as the ready flop OR NOT
       ``hresetn`` and declares the path from ``hresetn`` false because the
       master is in reset. That holds for the assertion only. At the release
       ``hreadyout`` falls through one gate, and a fabric whose HREADY is
       this block's ``hreadyout`` samples the fall at the next ``hclk``
       edge. The path is untimed, so master and block can take the first
       address phase differently and a write is lost or done twice. The
       exception also reaches the hand-off SDC and timing models.
     - serious
     - Revision 3 corrected, metal-only: every fall of ``hreadyout`` comes
       from a pending flop that samples AHB-Lite inputs only (row 31), and
       the one exception left covers the assertion and the masked release,
       with a written reason and a bench assertion. The revision 3 views of
       1.3 are withdrawn.
     - Sign-off of the corrected revision 3 at both levels. The run record
       of the correction shows the arcs from ``hresetn`` to ``hreadyout``
       in the hand-off Liberty of 1.3 and in the corrected one.
   * - 31
     - A register loaded from ``hresetn`` to hold ``hreadyout`` high at the
       first edge samples an asynchronous input. A release just before the
       edge leaves it metastable, and with a synchronous release nothing
       times whether it clears at edge 0 or edge 1.
     - serious
     - A pending flop without reset loads ``hsel`` AND ``htrans[1]`` while
       ``hready`` is high. ``hreadyout`` is NOT ``hresetn`` OR the ready
       flop OR NOT the pending flop. The flop samples only inputs with the
       2,000 ps budget, and the master drives IDLE in reset, so it is 0 at
       the release.
     - The routed-netlist bench with SS and FF cell delays, releasing
       ``hresetn`` at several points of an ``hclk`` period. The crossings
       check of the corrected revision 3.
   * - 32
     - One clock gate cannot drive a register-file group or an alignment
       bank. A group's clock has four 25 fF pins and a 6-lane bank three,
       beyond the largest ICG's table before any wire, and the slew would
       exceed the clock slew limit.
     - serious
     - One ICG for each macro clock pin (6 history, 6 alignment and 16
       register-file pins at 6 lanes), each beside its pin and sized for the
       slew limit. The ICGs of a group share its enable.
     - Clock report and electrical check of ``organza_psl_lp``. Its run
       record lists each ICG with its load and slew.
   * - 33
     - Holding ``hreadyout`` low at edges 2 and 3 whatever happened at
       edge 1 gives an IDLE two wait states where AHB-Lite wants a
       zero-wait OKAY.
     - minor
     - The pending flop holds ``hreadyout`` low only while a transfer to the
       block waits.
     - Bench window cases with an IDLE at each of the first three edges, in
       both fabrics.
   * - 34
     - The plan took the alignment banks as accessed in nearly every cycle.
       The two banks alternate, a pair word every second sample, so each is
       accessed in about half the cycles.
     - minor
     - Rates and the expected saving recomputed (about 108 mW in all), and
       the power goal set at 115 mW.
     - The power run record of ``organza_psl_lp``, split by macro kind with
       each macro clock's enable rate.
   * - 35
     - The corrected revision 3 keeps ID 0x03, so software cannot tell it
       from the revision 3 of 1.3.
     - minor
     - None. The register set and every function that software sees are
       revision 3's, and software cannot read the ID before the window has
       passed. The release notes withdraw the views of 1.3 and say why.
     - Release notes 1.4 and the ID table of the integration notes.
   * - 36
     - Write and read rates of a register-file group quoted as fractions of
       two different clocks gave word rates that no FIFO can sustain, so the
       expected saving rested on figures that contradict each other.
     - minor
     - One word rate for each group of 12 core cycles (6.5 link words with
       the frame's start and end words), which gives 77% of the link_clk
       cycles and 54% of the core_clk cycles.
     - The power run record of ``organza_psl_lp``, which measures each macro
       clock's enable rate at the workload.
