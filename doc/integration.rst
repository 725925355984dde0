Organza-PSL integration notes
=============================

Organza-PSL goes into the chip as one flat hard block, built on ASAP7 for a
core clock of 1105.92 MHz. It comes at two levels, built from the same RTL,
and the chip takes one of them: ``organza_psl`` with ``LANES`` = 6 and the
derivative ``organza_psl_x8`` with ``LANES`` = 8. Each adds one complex sum
per lane per core cycle. Each outline is a 1.6:1 rectangle with the long
edge to the south, and it is frozen with the RTL. The behaviour at the ports
and registers is in the Organza-PSL interface specification, and the sizes
are derived in the Organza-PSL design plan, Size and Floorplan, and in its
section on the derivative.

================== ======================= =======================
Level              ``organza_psl``         ``organza_psl_x8``
================== ======================= =======================
``LANES``          6                       8
Throughput         6.6355 G sums/s         8.8474 G sums/s
SRAM macros        20                      24
Placed instances   70,435                  81,133
Core               260.93 x 163.08 um      292.03 x 182.52 um
Die                263.09 x 165.24 um      294.19 x 184.68 um
                   (43,473 um2)            (54,331 um2)
ID register        0x50530306              0x50530308
                   (revision 3)            (revision 3)
Group on the link  76 units                100 units
================== ======================= =======================

The 6-lane figures are from the floorplan run of the 6-lane netlist and the
routed layout of the closing sign-off run (``runs/signoff_six_lanes.rst``),
the 8-lane ones from the derivative's layout run (``runs/eight_lanes.rst``)
and its whole sign-off (``runs/signoff_eight_lanes.rst``).

The chip takes the level whose throughput it needs. The derivative meets
the specification's throughput of 8.847 G sums/s with 8 lanes, and
``organza_psl`` is about 13% smaller in placed instances and 20% in die
area. The group layout on the link depends on ``LANES`` (76 or 100 units),
so every chip of one chain must take the same level. Software can check it
in the low byte of the ID register (0x06 or 0x08). The ID of every revision
is given under Software.

Both levels hold more than the specification's estimate of about 50,000
placed instances at 8 lanes, and the design plan takes each measured count
as its level's planned size. The chip's floorplan must therefore take the
outlines above, not ones scaled from the estimate.

Views
-----

``make handoff`` writes the views from a level's final routed database,
with a README that lists each file and its checksum. Without a level it
writes the three levels of release 1.5: revision 5, ``organza_psl_rev5``
and ``organza_psl_x8_rev5``, and revision 6, ``organza_psl_lp_rev6`` (see
Revisions 5 and 6). The views of each go into the ``handoff`` folder of its
build folder, for example ``build/organza_psl_rev5/handoff``. Their files
are named after the level (for example ``organza_psl_rev5.lef`` and
``organza_psl_x8_rev5_func_ss.lib``), while the cell inside them is
``organza_psl``, the RTL top, at every level and revision. Every later
layout has the outline and pins of revision 1 of its level. Revision 2
added 57 cells (51 gates and 6 scan flops), the spare-cell layouts add 704
and 814 spare cells, revision 3 adds none, and revisions 4 to 6 are laid
out again from synthesis.
With a level given, ``make handoff`` writes that level alone, for example
``LEVEL=organza_psl`` the revision 1 views of the 6-lane block into
``build/handoff`` as ``organza_psl.*``. The record of
the hand-off views in runs/ gives the slack comparison of the stand-alone
SDCs of revision 1 of the 6-lane block.

========================= ==================================================
View                      Content
========================= ==================================================
GDS                       the routed block with its SRAM macros merged
LEF                       outline, signal pins, VDD and VSS as pins on M9,
                          M1 to M8 blocked (M8 holds the block's own straps)
Liberty timing models     ``func``, ``shift`` and ``capture``, each at SS
                          (0.63 V, 100 C), TT and FF, nine in all
Netlist                   routed Verilog netlist with the scan chains,
                          without fill, decap and tap cells
SPEF                      extracted parasitics, one per corner; the kit has
                          one set of extraction rules, so all three hold the
                          same values
SDC                       one per mode, stand-alone: budgets as numbers,
                          exceptions and case analysis written out
Scan chains               a table (ports, order, clock of each element,
                          lockup latches, polarity) and a DEF SCANCHAINS
                          section
========================= ==================================================

Read with the hand-off netlist and SPEF, the stand-alone SDCs give the same
worst slack per clock as the project's own SDCs within 1 ps, and the
sign-off's within 7 ps outside the ``scan_clk`` rows of ``shift`` (see
below). The timing models carry no
input drivers, so the chip's timing adds its own. ``make handoff-check``
places the block from its LEF in a small top and times one path through
each port group against its budget. It also traces every scan chain of the
hand-off netlist from its ``scan_in`` port and compares the end ports, the
flops and the lockup latches, one by one and in order, with the SCANCHAINS
section of the scan DEF.

Two limits of the views are known. The router's extraction in the SPEF reads
4 to 7 ps less setup slack than the sign-off's extraction on the link and
crossing paths, which errs on the safe side. In ``shift`` the scan gate of
each clock controller has its enable held at 1 by ``scan_en``. The timer then
disables the unconditional clock arc of the kit's clock-gate view in favour
of a conditional arc that carries only the falling edge, so a flat run of
the block's netlist with the kit's views gives the core and link registers
no rising ``scan_clk`` edge. Because the shift SDC counts its port budgets
from a core register's clock pin, the ports, the test ports included, are
untimed in such a run as well. The shift timing model is not affected: it
holds the setup and hold arcs of ``scan_in`` and the clock-to-output arcs of
``scan_out``, and a session with the rising edge restored writes the same
port arcs. The block's sign-off times these registers. The timer's report
lines are in ``runs/shift_model.rst``.

Pins and edges
--------------

Signal pins use M5 on the south and north edges and M6 on the west and east
edges. Pin positions are fixed in the LEF. Both levels have the same pins on
the same edges and layers.

====== ====== ========================================================== ========== =====
Edge   Layer  Ports                                                      Clock      Pins
====== ====== ========================================================== ========== =====
south  M5     ``rx_data[255:0]``, ``tx_data[255:0]``, ``link_clk``,      link_clk   514
              ``link_rst_n``
west   M6     ``cmb_valid``, ``cmb_tag[15:0]``, ``cmb_sum[255:0]``,      core_clk   274
              ``cmb_ready``
north  M5     AHB-Lite (``hsel`` to ``hrdata``), ``irq``, ``hclk``,      hclk       98
              ``hresetn``, ``core_clk``, ``core_rst_n``
east   M6     ``scan_clk``, ``scan_en``, ``test_mode``,                  scan_clk   35
              ``scan_in[15:0]``, ``scan_out[15:0]``
====== ====== ========================================================== ========== =====

On the south edge the RX pins take the west part in bit order, ``link_clk``
and ``link_rst_n`` sit in the middle, and the TX pins follow to the east. The
stretch below the exponent-history macros at the south-east corner has no
pins. The PHY should therefore sit south of the block's west and middle
parts, with short and matched wires to the pins. Pins stand at least 4
routing tracks apart (0.192 um on M5, 0.256 um on M6), a spacing set by the
combiner's pins, which share the west edge below the alignment macros. The
derivative's taller west edge leaves the combiner's pins 94.5 um, so its
pins stand 5 tracks apart (0.24 um on M5, 0.32 um on M6).

``cmb_sum`` keeps its 256 bits, but at ``LANES`` = 6 the block reads lanes 0
to 5 (``cmb_sum[191:0]``) only. Bits [255:192], lanes 6 and 7, are not read,
and their value does not matter. The derivative reads all 256 bits.

The budgets assume that each input is driven by a BUFx2_ASAP7_75t_R cell and
that each output sees 5 fF. A weaker driver or a larger load at the chip
level must be timed again with the Liberty model.

Keep-outs
~~~~~~~~~

The block's signals and clocks use M1 to M7, and its LEF blocks those layers
over the whole outline. M8 and M9 carry the block's supply straps, 2 um wide
with 1 um gaps, so chip signals should not cross the block on them either.
The die has a 1.08 um margin around the core with no cells in it, and the
chip may place its cells up to the die edge. The 2 um halos around the
macros lie inside the block and concern only its own placement.

Clocks and link timing
----------------------

The four clocks are asynchronous to each other. The crossings between them
are inside the block and bounded there. The chip needs no timing relation
between the clocks.

Every chip of a chain takes ``core_clk`` from the radio's common reference,
because a chip takes one group in each 12 of its own core cycles and has no
rate margin over the chip upstream.

============ ====== ========== ============ =========== =============== ========
Clock        Edge   Period     Setup        Hold        Insertion delay Skew
                               uncertainty  uncertainty
============ ====== ========== ============ =========== =============== ========
``core_clk`` north  904.224 ps 27.1 ps      8 ps        350 ps or less  80 ps
``link_clk`` south  1,280 ps   38.4 ps      8 ps        350 ps or less  80 ps
``hclk``     north  4,000 ps   120 ps       8 ps                        80 ps
``scan_clk`` east   10,000 ps  300 ps       8 ps
============ ====== ========== ============ =========== =============== ========

The insertion delays count from the pin to the registers, clock controller
included, and the Liberty model carries the values measured on the routed
block. The core clock is balanced over the whole block, and the link clock
serves only the south strip with the port registers and the crossing FIFOs.
The routed blocks measure as follows:

=============================== ================= ==================
Figure                          ``organza_psl``   ``organza_psl_x8``
=============================== ================= ==================
``core_clk`` insertion, worst   268.3 ps          305.5 ps
``core_clk`` skew               32.7 ps           44.6 ps
``link_clk`` insertion, worst   167.8 ps          174.9 ps
``link_clk`` skew               14.5 ps           10.6 ps
TX port registers               162.7 ps          173.3 ps
=============================== ================= ==================

The 6-lane figures are from the clock report of the closing sign-off run
(``runs/signoff_six_lanes.rst``), the 8-lane ones from the clock report of
the routed derivative (``make clock-report LEVEL=organza_psl_x8``, in
``runs/eight_lanes.rst``).

Each budget below is the external delay that the block's SDC assumes at the
pin.

=============== ========= ========== ===========================================
Interface       Input     Output     Counted from
=============== ========= ========== ===========================================
Link RX         832 ps               the ``link_clk`` edge at the block's pin
Link TX                   832 ps     the ``link_clk`` edge at the block's pin
Combiner        407 ps    407 ps     the mean arrival of ``core_clk`` at the
                                     block's registers
AHB-Lite, irq   2,000 ps  2,000 ps   the mean arrival of ``hclk``
Test            4,000 ps  4,000 ps   the mean arrival of ``scan_clk``
=============== ========= ========== ===========================================

The SDC drives every input with a ``BUFx2_ASAP7_75t_R`` and loads every
output with 5 fF. The chip's drivers must be at least as strong and its
loads no larger, or the chip's own timing with the block's Liberty model
decides. Every port that switches has a buffer of its own beside its pin
inside the block, so a pin shows one cell's input or output.

The link budgets count from the clock pin and not from the registers, because
the PHY times its pins against the clock that it forwards. Inside the block
an RX bit has 1,280 - 832 - 38.4 = 409.6 ps from its pin to its register, and
a TX bit has the same 409.6 ps for the clock's insertion delay, the register's
clock-to-output and the wire to its pin. To make this fit, the TX port
registers are LVT or SLVT cells a few microns from their pins, on a short
branch of the link clock with at most 230 ps of insertion delay. Note that the
832 ps belong to the PHY and its wiring together. The chip's wires from the
PHY to the block, data and ``link_clk`` alike, must come out of the PHY's
share, and the skew between ``link_clk`` and the data at the block's pins has
to be taken into the PHY's budget.

Resets
------

``core_rst_n``, ``link_rst_n`` and ``hresetn`` are active low. Each is
asserted asynchronously and released through a two-stage synchronizer in its
own domain. Each must be held low for at least 64 ns with all four clocks
running, which covers the synchronizers, the flush of each FIFO from its other
side and 16 ``hclk`` cycles. The resets may be released in any order.

=============== ===============================================================
Reset           Effect
=============== ===============================================================
``core_rst_n``  Clears the core domain (alignment buffer, requantizer state,
                history valid bits, counters, the core's copy of the
                configuration) and flushes both FIFOs. The TX frame in flight
                is cut, and the chip downstream closes it as failed.
                ``cmb_ready`` stays low until the core has loaded the committed
                configuration again, about 30 ns after the release.
``link_rst_n``  Clears the link port registers and flushes both FIFOs. An RX
                frame in flight is closed as failed. ``tx_data`` is all zeros
                while the reset is low, which the chip downstream reads as an
                invalid word.
``hresetn``     Returns the registers to their reset values. The core keeps the
                configuration that it was last given. ``hreadyout`` is high
                while the reset is low, stays high at the release, and is low
                only while a transfer taken at the first or second ``hclk``
                edge waits (Organza-PSL interface specification, Registers,
                Transfers after hresetn).
=============== ===============================================================

In test mode the reset synchronizers are bypassed, and each reset pin reaches
its domain's registers directly. The full rules are in the Organza-PSL
interface specification, Resets.

Configuration
-------------

Software configures each chip of the chain over AHB-Lite. The registers are
in the Organza-PSL interface specification, Registers. A configuration is
staged in CONFIG and handed to the core by a commit:

1. Write CONFIG (0x04) with ``HEAD``, ``COEF``, ``DEFEXP`` and ``GROUPS``.
2. Read COMMIT (0x08) until bit 0 reads 0.
3. Write 1 to COMMIT. Bit 0 then reads 1 for about 20 ns, until the core holds
   the new configuration, and APPLIED (0x0C) shows what was committed.

Step 2 is needed because a write to COMMIT while it is busy is ignored. After
a core reset the block loads APPLIED into the core by itself, and COMMIT reads
busy while it does so. After ``hresetn`` alone, CONFIG and APPLIED return to
their reset values while the core keeps its last configuration. Software must
then commit its configuration again, or a later core reset would load the
reset values.

``GROUPS`` matters only on the head chip (``HEAD`` = 1). The other chips
forward frames as they arrive. The core takes ``COEF`` and ``DEFEXP`` from the
next group header at the requantizer and ``GROUPS`` from the next frame that
the head chip starts. A change of ``HEAD`` takes effect between frames, so the
frame in progress is finished from its old source.

For example, a head chip with four groups per frame, ``COEF`` = 2 and
``DEFEXP`` = 6 is given CONFIG = 0x00000465. The three chips downstream can
take 0x00000264, with the same ``COEF`` and ``DEFEXP``, in which ``GROUPS``
keeps its reset value of 2 and is unused.

Software
--------

Revision 2 of each level adds two interrupt events, COMMIT_DONE (bit 6) and
SNAPSHOT_DONE (bit 7) of IRQ_STATUS and IRQ_ENABLE. Each is set at the end of
a commit or a snapshot that a write of software started, and never by the
core's own reload after a core reset. Revision 3 keeps every register, event
and interrupt of revision 2 and changes only the AHB-Lite port after
``hresetn`` (below). The spare-cell layouts have the function and the ID of
revision 2. Revisions 5 and 6 keep every register of revision 3 and change
how the block behaves around a change of ``HEAD``, an RX FIFO overflow, a
snapshot and a link reset (see Revisions 5 and 6). The ID register tells the
level and the revision apart, with the version in bits [15:8] and ``LANES``
in bits [7:0]:

================== ============ ============ ============ ============ ============ ============
Revision           1            2 and spares 3            4            5            6
================== ============ ============ ============ ============ ============ ============
Release            1.0, 1.1     1.2, 1.3     1.4          1.4          1.5          1.5
6 lanes            0x50530106   0x50530206   0x50530306   0x50530406   0x50530506   0x50530606
8 lanes            0x50530108   0x50530208   0x50530308   none         0x50530508   none
================== ============ ============ ============ ============ ============ ============

Revision 4 is ``organza_psl_lp`` and revision 6 ``organza_psl_lp_rev6``,
both with a clock gate at each SRAM clock pin.

Revision 3 as released in 1.3 had the same ID as the corrected one of 1.4.
Software cannot read the ID before the window after ``hresetn`` has passed,
and every register and function that it sees is the same, so the ID was
kept (design review, row 35).

Revision 1 ignores IRQ_ENABLE bits 6 and 7, so a driver written for it may
have set every bit (for example with 0xFFFFFFFF) and clear only bits 0 to 5
of IRQ_STATUS. On a later revision such a driver would see ``irq`` held high
after its first commit. A driver must therefore write 0 to IRQ_ENABLE bits 6
and 7 unless the version field of the ID reads 0x02 or higher. A driver that
checks for 0x02 alone never gets COMMIT_DONE or SNAPSHOT_DONE on revision 3.

On revision 2 a driver can wait for COMMIT_DONE instead of polling COMMIT in
step 3 of the commit above, and clear it by writing 0x40 to IRQ_STATUS. It
still reads COMMIT before the write (step 2), because a write while the
block is busy is ignored and brings no COMMIT_DONE of its own. SNAPSHOT_DONE
works the same way for SNAPSHOT, cleared with 0x80.

Transfers after hresetn
~~~~~~~~~~~~~~~~~~~~~~~

When ``hresetn`` rises, the hclk logic stays in reset for two more ``hclk``
edges. Revision 3 drives ``hreadyout`` high while ``hresetn`` is low and
keeps it high after the release for as long as no transfer to the block is
waiting, so an IDLE gets its zero-wait OKAY. A transfer to the block whose
address phase is taken while the hclk logic is still in reset is held with
``hreadyout`` low and performed once that logic has left reset. The
Organza-PSL interface specification gives the timing under Registers,
Transfers after hresetn. Software and the chip's reset sequence need no
change for revision 3.

Release 1.4 corrects revision 3. In 1.3, ``hreadyout`` fell through one
gate from the rising ``hresetn``, an untimed path, and a fabric that feeds
the block's own ``hreadyout`` back as HREADY could sample that fall
differently in the master and in the block. The revision 3 views of 1.3
are withdrawn and must not be used. In the corrected revision every fall
of ``hreadyout`` comes from an ``hclk`` register whose inputs are
``hsel``, ``htrans[1]`` and ``hready``, so the chip times ``hreadyout``
from ``hclk`` against the port budget as for any AHB-Lite output. The
gate still joins ``hresetn`` to ``hreadyout``, and the timing models keep
that combinational arc, since a Liberty model cannot hold an exception. The
hand-off SDC declares the path false, and the chip's constraints must carry
that exception too. It is true of every transition on the path: the
assertion of ``hresetn`` comes while the master is held in reset, and at
the release the gate's other input holds ``hreadyout`` high, because no
transfer can be pending while the master drives IDLE in reset. The chip
must still meet the recovery and removal of ``hresetn`` at its reset
synchronizer, as for every revision.

Revisions 1 and 2, and so the spare-cell layouts, clear an address phase
taken at the first or second edge and end its data phase at the fourth edge
with OKAY without performing it. A write is lost, and a read returns ID.
They also hold ``hreadyout`` low while ``hresetn`` is low, where AHB-Lite
asks every slave to drive it high. On these revisions no transfer may be
made to the block until ``hreadyout`` has been seen high after ``hresetn``
rises, which in practice means none at the first three ``hclk`` edges after
the rise.

Power grid and IR drop
----------------------

The block has one supply pair, VDD and VSS. Its grid runs from the standard-cell
rails up to straps on the top two layers, and the LEF gives VDD and VSS as
pins on M9. Signals and clocks use M1 to M7 only.

========= ==================================================================
Layer     Use
========= ==================================================================
M1, M2    rails along the standard-cell rows
M5, M6    stripes every 5.4 um, M5 0.12 um and M6 0.288 um wide
M7        0.544 um straps, a pair every 10.8 um (M7 also carries signals)
M8, M9    2 um straps with 1 um spacing, a pair every 6 um; M9 holds the
          block's supply pins
Macros    register files: M5 straps every 0.96 um, M6 every 3.07 um and
          M7 every 2.18 um of their own; SRAMs: M5 straps every 1.92 um
========= ==================================================================

The chip's grid connects to the block on M9. Every M9 strap of a rail is a
pin of that rail, so a bump or a chip strap over the block can land on any
of them.

The feed points of the block's IR analysis are the chip's bumps over the
block. We plan with the bumps of each rail 50 um apart. This pitch is a
planning figure and belongs to the chip's bump plan. If the bump plan gives a
coarser pitch over the block, the block's analysis must be run again with it.
Both levels use the same plan, with 16 um pads, and ``make signoff`` writes
each level's feed points from its routed layout with
``scripts/bump_sources.py`` (``signoff/organza_psl_x8.bumps.toml`` for the
derivative).

Static IR drop is analysed at the workload's power, taken from the routed
netlist with its parasitics on a simulation of the testbench's sustained
workload. The power counted for each macro has two parts that are added: its
Liberty energy per clock edge at the workload's activity, and the
specification's estimate for its kind, given below.

============================== =========== =============== ==================
Macro                          Per macro   ``organza_psl`` ``organza_psl_x8``
============================== =========== =============== ==================
256x128 SRAM (alignment)       3 mW        6, 18 mW        8, 24 mW
256x64 SRAM (history)          0.5 mW      6, 3 mW         8, 4 mW
64x64 register file (FIFOs)    1.5 mW      8, 12 mW        8, 12 mW
Sum                                        33 mW           40 mW
============================== =========== =============== ==================

The SRAMs' Liberty views are typical-only, so the macro figures of the
analysis are estimates.

The limit is a static drop of 2% on VDD and 2% on VSS (14 mV of the
typical corner's 0.7 V, the corner of the power analysis).
The drops of the levels in a hierarchy add. The block, at either level, is
held to 2% at its own feed points, and the chip's grid above the bumps is
outside this budget. The chip must keep its drop, down to the bumps, within
what its limit leaves after the block's 2%. The whole sign-off runs measured
the following at the workload:

================== ========= ========== ==================================
Level              Power     In macros  Static drop
================== ========= ========== ==================================
``organza_psl``    146.2 mW  112.3 mW   1.14% on VDD, 1.24% on VSS
``organza_psl_x8`` 172.8 mW  132.1 mW   1.69% on the worse rail
================== ========= ========== ==================================

The 6-lane row is from the closing sign-off run (runs/signoff_six_lanes.rst)
and the 8-lane row from the derivative's whole sign-off
(runs/signoff_eight_lanes.rst). At both levels the register files draw
the densest current, about 10 mA each over 234 um2, so the chip should not
route its own supply thin over the south edge of the block.

Test
----

``test_mode`` is a static input, 0 in operation and 1 in scan shift and
capture. The clock multiplexers that it drives are plain multiplexers, and a
change while the clocks run can cut a pulse. A change back to functional mode
must be followed by the three resets.

Scan chains
~~~~~~~~~~~

The block has 16 scan chains of equal length within 5%, stitched by location
after the first global placement. Chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]``. Each chain starts and ends on hclk registers, which run on
``scan_clk`` in both test modes, so the scan ports see no other clock. The
registers in between are ordered by clock (link, core, then hclk) and by
location, and cut into 16 equal parts. A lockup latch stands at each change of
clock tree. It is open while the launching clock is low and holds the bit for
half a cycle.

Each scan flop drives the next scan input from its inverting output (QN).
The pattern generator must count one inversion for each flop of a chain. The
lockup latches do not invert. ``scan_out`` is gated with ``test_mode`` and
reads low when ``test_mode`` is 0.

The clock controllers' flops and the reset synchronizers are not on the
chains, and no chain ends on a synchronizer's first stage. The lengths of
the chains and their lockup latches are listed in the scan-chain
definitions.

Clock controller protocol
~~~~~~~~~~~~~~~~~~~~~~~~~

A clock controller sits at each of the ``core_clk`` and ``link_clk`` pins.
With ``test_mode`` = 0 it passes its functional clock straight through. With
``test_mode`` = 1 it joins two gated legs. On the scan leg, ``scan_clk``
passes a clock gate whose enable is ``scan_en``, latched while ``scan_clk`` is
low, so a change of ``scan_en`` never makes a partial pulse. It must still
reach the gates before the next rise of ``scan_clk``: its buffer tree takes
up to 1.48 ns at SS, so the tester changes ``scan_en`` 4 ns after a rise of
``scan_clk``, as the Organza-PSL test protocol gives. On the functional leg a second gate passes the
functional clock for capture. The two legs are never open together. ``hclk``
is replaced by ``scan_clk`` whenever ``test_mode`` is 1.

=========== ============= =========== ================================= ===========================
Mode        ``test_mode`` ``scan_en`` Core and link registers           hclk registers
=========== ============= =========== ================================= ===========================
``func``    0             0           ``core_clk``, ``link_clk``        ``hclk``
``shift``   1             1           ``scan_clk``                      ``scan_clk``
``capture`` 1             0           two functional pulses each        one ``scan_clk`` pulse
=========== ============= =========== ================================= ===========================

The scan leg closes when its latch holds ``scan_en`` low. That is at the fall
of ``scan_en`` if ``scan_clk`` is low then, and otherwise at the next fall of
``scan_clk``, after the last scan pulse has ended. The controller synchronizes
the closing into its functional clock through two flops and then opens the
functional gate for exactly two functional pulses, one functional period
apart. The second pulse ends at most 6.5 functional periods after the scan
leg closes: 3 to synchronize, 1 to start, and 2 pulses with a high phase.

============ ================= ==============
Clock        Functional period Second pulse
                               ends within
============ ================= ==============
``core_clk`` 904.224 ps        5.9 ns
``link_clk`` 1,280 ps          8.3 ns
============ ================= ==============

The capture pulse of ``scan_clk`` and the next rise of ``scan_en`` must both
wait until the link controller is done, 8.3 ns after the scan leg closes. At
the 100 MHz scan clock this gives the tester the following rules:

* ``core_clk`` and ``link_clk`` run at their functional periods throughout
  test mode, because they make the capture pulses.
* ``scan_en`` falls within one ``scan_clk`` period after the last shift pulse.
* The tester leaves at least one empty ``scan_clk`` cycle, with no pulse,
  after the last shift pulse before the capture pulse.
* ``scan_en`` stays low through the rising edge of the capture pulse and
  rises after it. Otherwise the capture pulse would pass the scan leg and
  shift the registers instead of capturing.

A capture then runs as follows, with time counted from the rise of the last
shift pulse:

=========== ===================================================================
Time        Event
=========== ===================================================================
0 ns        rise of the last shift pulse
0 to 10 ns  ``scan_en`` falls, and the scan leg closes at 5 ns or at the fall,
            whichever is later
10 ns       empty cycle, no pulse
by 18.3 ns  both ``link_clk`` pulses have ended (``core_clk`` by 15.9 ns)
20 ns       capture pulse of ``scan_clk``, which clocks the hclk registers
24 ns       ``scan_en`` rises, 4 ns after the capture pulse's rise
30 ns       first shift pulse of the unload
=========== ===================================================================

The pulses of the two controllers have no fixed phase to each other. In
capture every path inside ``core_clk`` or ``link_clk`` is timed, and the
paths between domains carry exceptions. The patterns must therefore not rely
on captures across domains.

The controllers' flops have no reset. They clear themselves within four
functional cycles once ``scan_en`` is high and the functional clocks run,
which the first chain load gives with a wide margin.

Spare cells
-----------

The chip team orders the base masks of the block once, from the spare-cell
layouts ``organza_psl_spare`` and ``organza_psl_x8_spare``. From then on
every fix of the block must be made with metal and via masks alone.
Revision 3 is the first such fix, and it differs from the spare-cell layout
of its level in metal and via masks only.

A spare-cell layout is the routed layout of revision 2 with clusters of
spare cells placed into its free sites. Nothing of revision 2 was moved or
removed, and the pins, their order and the outline are unchanged. Each
cluster holds eleven RVT cells:

============ ===== ==========================================================
Cell         Count Use
============ ===== ==========================================================
TIELOx1      1     ties every input of the cluster low
INVx2        2
NAND2x1      2
NOR2x1       2
AOI22x1      1
OAI22x1      1
BUFx4        1
SDFHx1       1     CLK, D, SI and SE tied low, on no scan chain and no clock
                   tree
============ ===== ==========================================================

The outputs are open. A cluster's cells are named after its number, for
example ``spare_007_nand0``, and its tie net is ``spare_007_low``. The
scan chains are those of revision 2. Unused spares and the tie cells add
only leakage.

======================== ======== ===== ======================== ===========
Level                    Clusters Cells Beside the AHB registers On the grid
======================== ======== ===== ======================== ===========
``organza_psl_spare``    64       704   10 (000 to 009)          54
``organza_psl_x8_spare`` 74       814   10 (000 to 009)          64
======================== ======== ===== ======================== ===========

The spares are about 1% of the placed instances. Clusters 000 to 009 fill
the free sites nearest the AHB register block, in the channel between the
north alignment macros and the rows beside it, because register changes are
the most likely. The others stand on a regular grid over the standard-cell
rows, outside the macros and their halos. The spare-cell run record
(``runs/spare_cells.rst``) lists the position of each cluster and its
distance from the AHB register block.

A later metal-only fix uses the spares as revision 3 does:

1. Take the nearest free spare of each kind needed. A spare is free while
   all its inputs are on its cluster's tie net.
2. Cut the inputs that the fix needs from the tie net and connect them, and
   connect the output. The tie cell stays on the other inputs.
3. Reroute only the nets that were touched. No cell is added, moved,
   removed or resized, and the fill stays.
4. Hold the base layers to the spare-cell layout with the sign-off's frozen
   check and with the mask list, which compares the two GDS files layer by
   layer and must name metal and via layers only.

The final DEFs of the spare-cell layouts are pinned by checksum like those
of releases 1.0 to 1.2, so a fix always starts from the layout whose base
masks were ordered.

Low-power revision
------------------

``organza_psl_lp`` (revision 4) is a drop-in for ``organza_psl``. Its
outline, pins and pin order are those of the released ``organza_psl``
layout, held there by its sign-off, so the chip's floorplan, pin
assignment and routing to the block stay as they are. The function is that
of the corrected revision 3, and the ID reads 0x50530406. Software sees no
other difference.

Each of the 28 macro clock pins is gated by an ICG beside it, enabled only
in the cycles in which its macro is accessed, and opened by ``scan_en`` so
that shift and capture clock the macros as before. The clock tree, port
timing and scan chains are otherwise laid out as in ``organza_psl``. The
hand-off views of ``organza_psl_lp`` replace those of ``organza_psl``, and
the chip's timing must be redone with them, since the block inside was
laid out again.

================================ ================ ==================
Figure (workload, TT, estimates) ``organza_psl``  ``organza_psl_lp``
================================ ================ ==================
Power                            146.2 mW         101.1 mW
Macros, with the SRAM estimates  112.3 mW         67.4 mW
Logic                            33.9 mW          33.7 mW
Static IR drop, VDD / VSS        1.14% / 1.24%    1.25% / 1.15%
================================ ================ ==================

The ``organza_psl`` figures are those of its sign-off in the 1.3 release
build, and the ``organza_psl_lp`` figures those of its own sign-off run
(``runs/revision4_lp.rst``). Both rest on the same workload and on the
specification's estimates of the SRAMs' own power, so they are estimates.
The saving grows as traffic falls, since an idle macro's clock stops.

Revisions 5 and 6
-----------------

``organza_psl_rev5`` and ``organza_psl_x8_rev5`` (revision 5) replace the
corrected revision 3 of their lane count, and ``organza_psl_lp_rev6``
(revision 6) replaces ``organza_psl_lp``. Each keeps the outline, pins and
pin order of revision 1 of its lane count, held there by its sign-off, so
the chip's floorplan, pin assignment and routing to the block stay as they
are. Each is laid out again from synthesis, so its hand-off views replace
the earlier ones and the chip's timing must be redone with them.

Software sees the following differences, given in full in the interface
specification:

- A change of ``HEAD`` takes effect within a bound. A set ``HEAD`` cuts a
  forwarded frame that has not ended 1,024 core cycles after the load, and
  the chip downstream sees that frame fail. A cleared ``HEAD`` closes a
  waiting head frame at once with the groups that it holds, and the chip
  forwards RX frames only whole.
- A frame in which the RX FIFO overflowed is closed as failed where its
  words were lost, not at the next SOF.
- Interrupt bits 0 to 5 are set each time their counter leaves zero, also
  around a snapshot.
- A link reset closes the frame in flight as failed and leaves the next
  frame whole, whenever it falls.

Open items
----------

- The SRAM and register-file views are typical-only. Their timing is
  derated by 10% and their power is the Liberty clock-pin energy plus the
  specification's estimate, so both are estimates.
- The feed points assume each rail's bumps 50 um apart over the block. A
  coarser bump plan needs a new IR analysis of the block.
- A flat run of the block in the timer with the kit's clock-gate views
  leaves the core and link registers on ``scan_clk`` and the shift port
  budgets untimed, as described under Views. The shift model is complete,
  and the block's sign-off times those registers.
- The hand-off check holds the scan DEF to the chains traced in the
  netlist, but no test tool has read it yet.
