Revision 2 ECO at both levels
=============================

Revision 2 (commit and snapshot interrupts, ID version 0x02) was put into
the final routed databases of release 1.0 (``organza_psl``) and release 1.1
(``organza_psl_x8``) by ``eco/functional.tcl``, on 23 December 2026, with
the scripts of commit ``889465c``. The stage takes 40 s a level on 8
threads. The frozen RTL and flow rebuild the revision 1 databases, and
``make check-release-defs`` showed their final DEFs equal to the releases
(``674d4166...`` and ``5c03d49b...``).

We write the netlist change by hand: 51 gates and 6 scan flops, wired to
the AHB registers (``addr_q``, ``write_q``, ``cfg_req``, ``snap_req``, the
acknowledge synchronizers, ``irq``), the ``hwdata`` port buffers, the
``hclk`` reset and the port buffers of ``hrdata[9:6]``, all found by their
RTL names or ports. The flops carry the names that synthesis gives them from
the patched RTL, so the proofs pair them by name. The proof of the routed
netlist against the patched RTL (``make equivalence-eco``) gave EQUIVALENT
at both levels, and its fault case, the ECO gate of ID bit 9 made an AND,
was found at ``hrdata[9]`` at both levels.

Result
------

Figures of the sign-off's frozen check against the revision 1 final DEF, and
of the stage's log.

================================ ==================== ====================
Figure                           ``organza_psl_eco1`` ``organza_psl_x8_eco1``
================================ ==================== ====================
Cells added                      57                   57
Cells moved, removed, resized    0, 0, 0              0, 0, 0
Nets rerouted (sign-off count)   89                   86
Nets rerouted (stage count)      84                   84
Placement, pins, pin order,      0 changes            0 changes
outline
Router violations after the ECO  0                    0
Placed instances                 70,492               81,190
Scan chain lengths               700 to 707 (0.99%)   794 to 801 (0.87%)
================================ ==================== ====================

The six flops are on chain 15 at both levels, at elements 607 to 612 from
``scan_in[15]`` at 6 lanes (after ``u_ahb_regs.counters_q[5]``, before
``u_ahb_regs.cfg_committed[0]``) and at elements 711 to 716 at 8 lanes
(after ``u_ahb_regs.counters_q[96]``, before
``u_ahb_regs.u_sync.stage1[6]``), lockup latches counted. Both neighbours
are on the ``hclk`` tree, so no lockup latch was added.

Slack in ps from the whole sign-off runs, before (revision 1) and after:

======= ====== =============== ============= =============== =============
Mode    Corner 6 lanes setup   6 lanes hold  8 lanes setup   8 lanes hold
======= ====== =============== ============= =============== =============
func    SS     +41.8 / +41.8   +21.0 / +21.0 +39.1 / +39.3   +20.1 / +20.1
func    TT     +183.6 / +183.7 +14.9 / +14.9 +180.1 / +180.1 +12.7 / +12.7
func    FF     +242.0 / +242.0 +7.3 / +7.3   +236.9 / +236.9 +7.0 / +7.0
shift   SS     +184.3 / +182.3 +21.0 / +21.0 +109.0 / +108.1 +20.1 / +20.1
shift   TT     +424.7 / +423.6 +14.9 / +14.9 +372.8 / +372.2 +12.7 / +12.7
shift   FF     +553.9 / +553.1 +7.3 / +7.3   +493.5 / +493.1 +7.0 / +7.0
capture SS     +41.8 / +41.8   +21.0 / +21.0 +35.8 / +35.6   +20.1 / +20.1
capture TT     +177.2 / +177.2 +14.9 / +14.9 +173.6 / +173.6 +12.7 / +12.7
capture FF     +225.6 / +225.6 +7.3 / +7.3   +219.7 / +219.7 +7.0 / +7.0
======= ====== =============== ============= =============== =============

The new paths are all in ``hclk`` (4 ns). The stage's own report gives the
worst ``hclk`` setup at SS as 1176.4 ps before and 1163.9 ps after at
6 lanes, and 1231.9 and 1196.3 ps at 8 lanes. The static drop stays at
1.14% (VDD) and 1.24% (VSS) at 6 lanes and 1.69% and 1.60% at 8 lanes.

First tries
-----------

The first run of the stage repaired hold with the ECO round's call
(``repair_timing -hold -hold_margin 3``). It found no miss, but it padded
endpoints of revision 1 that meet hold narrowly (RSZ-9495) with three hold
buffers far from the change, one of them on an SRAM data input, and the
ECO round of revision 1, run after it, padded one more SRAM data input.
Those nets were then rerouted although the change does not touch them, and
the frozen check counted 60 cells added and 95 nets rerouted at 6 lanes. The stage now repairs only
endpoints that miss the margin (``-hold_missed_only``), and the ECO round
of revision 1 is not run on revision 2.

The first layout named each gate after its output net. The sign-off's
netlist reader refuses a cell and a net of one name (``eco1_addr0``), so the
gates now end in ``_gate``.

Pictures
--------

Drawn from each final DEF by ``eco/eco_picture.py`` (``make eco-images``):
new cells in red, standing cells grey, SRAM macros green. The new cells sit
in the channel between the two middle alignment macros of the north row,
next to the AHB registers, and a few beside the ``hrdata`` port buffers.

.. image:: eco_revision2_layout.png
.. image:: eco_revision2_close_up.png

The derivative:

.. image:: eco_revision2_x8_layout.png
.. image:: eco_revision2_x8_close_up.png

Not checked here
----------------

The pictures show cells, not wires. The gate-level bench of the sign-off
ran on the revision 2 netlists (``gatesim`` 24 of 24 at 8 lanes in its whole
run, and at 6 lanes in its function run); the scan shift simulation of the
routed netlists and the clock controllers with SS and FF delays passed at
both levels.
