Revision 3 corrected, at both levels
====================================

Revision 3 as released in 1.3 drove ``hreadyout`` as the ready flop OR NOT
``hresetn`` and declared the path from ``hresetn`` to ``hreadyout`` false.
When ``hresetn`` rose, ``hreadyout`` fell through that one gate, untimed,
and stayed low for three ``hclk`` edges even with nothing to wait for. In a
fabric where ``hready`` is the block's own ``hreadyout``, the fabric can
take that fall at the next edge or miss it, so master and block can
disagree about a transfer, and a write is lost or done twice (design review,
rows 30, 31 and 33). The bench of 1.3 never saw it, because it ran the reset
window only with ``hready`` from the fabric and expected ``hreadyout`` low
at edges 1 to 3.

The correction follows the design plan, Revision 3 (design review, rows 30,
31 and 33). A pending flop without reset sits beside
``write_q`` and ``addr_q`` and loads ``hsel & htrans[1]`` whenever
``hready`` is high, and ``hreadyout`` becomes NOT ``hresetn`` OR ``ready_q``
OR NOT ``pending_q``. The master drives IDLE while ``hresetn`` is low, so
the pending flop is 0 at the release and the release cannot move
``hreadyout``. A transfer taken while the hclk logic is still in reset sets
the pending flop, which holds ``hreadyout`` low from the next edge until
``ready_q`` is set, and every such fall is timed from the pending flop
against the 2,000 ps output budget. No register samples ``hresetn`` itself,
and the ID stays 0x03.

The figures below come from the working tree on 24 December 2026, with the
stage on 4 threads (39 s at 6 lanes, 48 s at 8 lanes). The spare-cell
layouts were not rebuilt, and their final DEFs still equal
``eco/release_defs.md5`` (``make check-release-defs``, all six OK).

Change
------

``eco/revision3.patch`` keeps every change of 1.3 and adds the pending
flop in ``psl_ahb_regs``, where ``hreadyout`` is now ``ready_q | ~pending_q``.
``organza_psl`` still ORs in NOT ``hresetn``. The RTL part of 1.3 is kept
as ``eco/revision3_1_3_rtl.patch`` for the bench comparison below.

``eco/revision3.tcl`` makes the change on the final routed database of each
spare-cell layout, as before by rewiring spares and existing pins found by
name. It adds four gates and a flop to the five gates of 1.3:

============== =========== ========================================================
Signal         Spare kind  Function
============== =========== ========================================================
hready_n       INVx2       NOT ``hready``, hold select of the address registers
write_next_n   AOI22x1     ``write_q`` load value or its own value
write_next     INVx2       its inverse, to ``write_q``
write_ok       NOR2x1      ``write_q`` AND the ready flop, to the data-phase writes
transfer_n     NAND2x1     NOT (``hsel`` AND ``htrans[1]``)
pending_next   OAI22x1     ``hready`` ? transfer : pending (the flop's hold mux)
pending_n      SDFHx1      the pending flop (QN), SE and SI left on the tie net
waiting        NOR2x1      NOT ready AND pending
ready_out      NAND2x1     NOT ``hresetn`` OR NOT waiting, to the ``hreadyout`` buffer
============== =========== ========================================================

The OAI22 closes a loop through the flop, so the stage makes every new net
before it wires any spare. The flop's clock is the ``hclk`` leaf net with
the sink nearest the spare. The stage writes ``eco2_registers.txt``, which
tells the proof that the spare flop holds ``u_ahb_regs.pending_q`` and that
the ready flop, named ``hreadyout`` since revision 1, now holds
``u_ahb_regs.ready_q`` under that name in the synthesized netlist.

Spares
------

======= ============ ==================== ==================== =============
Lanes   Signal       Spare                Place (um)           Distance (um)
======= ============ ==================== ==================== =============
6       hready_n     ``spare_003_inv1``   (118.962, 160.110)   4.0
6       write_next_n ``spare_003_aoi22``  (116.694, 160.110)   3.8
6       write_next   ``spare_003_inv0``   (118.800, 159.840)   2.6
6       write_ok     ``spare_003_nor0``   (118.476, 159.840)   4.7
6       transfer_n   ``spare_003_nand0``  (118.152, 159.840)   5.4
6       pending_next ``spare_003_oai22``  (117.396, 160.380)   1.0
6       pending_n    ``spare_003_flop``   (116.424, 159.840)   1.5
6       waiting      ``spare_003_nor1``   (118.638, 160.110)   3.6
6       ready_out    ``spare_003_nand1``  (118.746, 160.380)   17.4
8       hready_n     ``spare_004_inv0``   (122.256, 180.360)   0.7
8       write_next_n ``spare_002_aoi22``  (120.528, 160.380)   5.0
8       write_next   ``spare_002_inv0``   (122.202, 160.110)   1.0
8       write_ok     ``spare_002_nor0``   (122.040, 160.380)   1.4
8       transfer_n   ``spare_004_nand1``  (121.014, 180.900)   5.2
8       pending_next ``spare_004_oai22``  (120.420, 181.440)   6.3
8       pending_n    ``spare_004_flop``   (119.826, 180.360)   1.7
8       waiting      ``spare_004_nor1``   (121.932, 180.900)   4.0
8       ready_out    ``spare_005_nand1``  (121.986, 170.370)   1.6
======= ============ ==================== ==================== =============

At 6 lanes all nine come from AHB cluster 003, which is now used up but for
its buffer, and the flop is clocked from ``clknet_leaf_0__012892_``. At
8 lanes they come from clusters 002, 004 and 005, and the flop is clocked
from ``clknet_leaf_3__014787_``.

Nets rerouted
-------------

The stage reroutes only the nets that it touched (``eco2_nets.txt``):

=========================== ======= =======
Nets                        6 lanes 8 lanes
=========================== ======= =======
New (``eco2_*``)            9       9
Tie nets of the spares used 1       3
Existing nets, pins moved   15      15
Total                       25      27
=========================== ======= =======

The existing nets are the twelve of 1.3 and three more: ``hsel`` and
``htrans[1]`` after their input buffers, which feed the new NAND, and the
``hclk`` leaf net that clocks the spare flop. That leaf is rerouted as a
whole, with its other sinks. Held wiring keeps every other routed net near
the change (3,565 nets at 6 lanes, 2,826 at 8). The ``nets_rerouted`` goals
of ``signoff/organza_psl_eco2.toml`` and ``signoff/organza_psl_x8_eco2.toml``
are set to 25 and 27 from these lists.

Timing
------

The stage's worst slack over all clocks did not move in any scene at either
level (6 lanes: func +39.7 ps setup at SS, +7.5 ps hold at FF; 8 lanes:
+46.0 and +7.1 ps). The ``hclk`` setup went from 1163.9 to 1181.9 ps at SS
at 6 lanes and from 1196.0 to 1200.0 ps at 8 lanes. Worst slack in ps of the
paths through an ``eco2_*`` net:

======= ====== ============= ============ ============= ============
Mode    Corner 6 lanes setup 6 lanes hold 8 lanes setup 8 lanes hold
======= ====== ============= ============ ============= ============
func    SS     +1603.6       +86.8        +1552.0       +89.3
func    FF     +1753.6       +36.1        +1728.5       +38.8
shift   SS     +7157.5       +86.8        +7104.7       +89.3
shift   FF     +7409.3       +36.1        +7377.4       +38.8
capture SS     +7423.6       +86.8        +7372.0       +89.3
capture FF     +7568.9       +36.1        +7547.8       +38.8
======= ====== ============= ============ ============= ============

The worst hold is at the D pin of the spare flop, from ``hready`` through
the inverter and the OAI22.

The stage now also times every fall of ``hreadyout`` in each scene
(``10_eco_hreadyout.rpt``). Two flops start such a fall: the pending flop,
in operation, and the ready flop, whose fall can only come while
``hresetn`` is low and holds ``hreadyout`` high. Slack in ps against the
2,000 ps output budget:

======= ====== ======================= ======================= ======================= =======================
Mode    Corner 6 lanes, pending flop   6 lanes, ready flop     8 lanes, pending flop   8 lanes, ready flop
======= ====== ======================= ======================= ======================= =======================
func    SS     +1673.2 / +2150.7       +1621.7 / +2205.8       +1635.0 / +2182.5       +1564.5 / +2245.2
func    FF     +1782.4 / +2065.4       +1760.0 / +2091.4       +1765.1 / +2078.8       +1734.8 / +2106.2
shift   SS     +7232.7 / +2383.8       +7175.6 / +2433.3       +7187.7 / +2425.4       +7117.1 / +2488.0
shift   FF     +7441.4 / +2210.8       +7415.7 / +2233.6       +7413.9 / +2235.5       +7383.6 / +2262.9
capture SS     +7493.2 / +2150.7       +7441.7 / +2205.8       +7455.0 / +2182.5       +7384.5 / +2245.2
capture FF     +7602.4 / +2065.4       +7580.0 / +2091.4       +7585.1 / +2078.8       +7554.8 / +2106.2
======= ====== ======================= ======================= ======================= =======================

Each cell gives setup / hold. From the stage's log at 6 lanes:

::

   Timing eco2 hreadyout fall slow         max: slack 1673.2 ps from spare_003_flop/QN
   Timing eco2 hreadyout fall fast         max: slack 1782.4 ps from spare_003_flop/QN

and the path of the pending flop at SS (hold check, func), its clock tree
left out:

::

   21.4    0.5  115.1 ^ spare_003_flop/CLK (SDFHx1_ASAP7_75t_R)
   43.5   84.1  199.2 v spare_003_flop/QN (SDFHx1_ASAP7_75t_R)
   20.1   18.6  217.9 ^ spare_003_nor1/Y (NOR2x1_ASAP7_75t_R)
   22.4   17.5  235.5 v spare_003_nand1/Y (NAND2x1_ASAP7_75t_R)
   35.5   42.6  278.4 v output532/Y (BUFx2_ASAP7_75t_R)
                279.1 v hreadyout (out)

Timing exception
~~~~~~~~~~~~~~~~

``eco/revision3.sdc`` keeps one exception,
``set_false_path -from [get_ports hresetn] -to [get_ports hreadyout]``, now
with a reason that holds for both edges it covers. A fall of ``hresetn`` is
the asynchronous assertion, while the master is held in reset, and it can
only raise ``hreadyout``. A rise of ``hresetn`` finds the pending flop at 0,
which holds the gate's other input low, so ``hreadyout`` does not move. The
release sweep below checks this with cell delays.

We looked at narrower forms. ``-rise_from hresetn`` would leave the
assertion timed, and the reset port has only its 904 ps maximum delay, which
cannot be timed against the output budget (1.3 measured -1215 ps against a
required time of -1096 ps). ``-through`` the NAND's ``hresetn`` pin names a
spare instance, which the hand-off SDC and the chip's own constraints would
have to carry, while the port pair is the same single path. The port form
is kept.

Bench
-----

The reset window of the top testbench (``+test=resetwindow``, in the patch)
now runs twice, with ``hready`` from the modelled fabric and with ``hready``
equal to the block's own ``hreadyout``. In each, a window is run for a
transfer whose address phase is at edge 1, 2 or 3 after the release: an
IDLE to the block, a CONFIG write and its read, an IRQ_ENABLE write and its
read, and a CONFIG read followed by an ID read. Every write has a value of
its own. ``hready`` and ``hreadyout`` are checked at edges 1 to 5, and any
fall of ``hreadyout`` from the release up to the first address phase is
counted. The lost write of a data phase cut by ``hresetn`` and the traffic
check stay as they were. The unit bench of the register block now expects
``hreadyout`` high in reset unless a transfer is held.

``make rtl-bench`` and ``make rtl-bench-1-3`` (``tools/rtl_bench.sh``) run
the case in Verilator and in the simulator on the patched RTL and on the RTL
of 1.3:

============================= ================ ================ ======================
RTL                           Verilator        Simulator        Unit bench, both
============================= ================ ================ ======================
Revision 3 as released in 1.3 FAIL, 108 errors FAIL, 108 errors FAIL, 522 and 521 errors
Revision 3 corrected          PASS, 0 errors   PASS, 0 errors   PASS
============================= ================ ================ ======================

On the 1.3 RTL 42 errors come from the fabric's ``hready`` (``hreadyout``
low at edges where nothing was pending, and its fall at the release) and 66
from the block's own ``hreadyout``, where the transfer is also taken late:

::

   BENCH ERROR at 214.110 ns: IDLE transfer at edge 1 after hresetn, hready from the fabric: hreadyout fell 1 times before the first address phase
   BENCH ERROR at 214.110 ns: IDLE transfer at edge 1 after hresetn, hready from the fabric: hreadyout 0 at edge 1

On the routed netlists (``make netlist-bench``), ``+test=resetwindow`` and
``+test=regs,irqdone`` pass at both levels. We kept the routed layouts of
1.3 before rebuilding, and the same bench fails ``resetwindow`` on their
netlists with 108 errors at both levels (42 and 66, as on the RTL), while
``regs,irqdone`` passes there too.

Release sweep
-------------

``make hreadyout-release`` (``tools/release_sdf_sim.sh``) cuts ``hreadyout``
and its input cone out of the routed netlist (37 cells at 6 lanes, 38 at 8,
with the ``hclk`` tree, the reset synchronizer, both flops and the spares),
annotates it with SS and FF delays from the routed database, and releases
``hresetn`` at 24 offsets from -2.0 to +1.9 ns around a rising ``hclk`` edge
at the port, dense within 0.2 ns of it and of the flops' edge. ``hready`` is
the block's own ``hreadyout`` and the master is idle. Every change of
``hreadyout`` is watched from 1 ns before each release until four edges
after the next assertion. The synchronizer flops lose their timing checks,
since they sample the release by design. A transfer at the first edge after
a last release must then pull ``hreadyout`` low, which shows that the watch
sees this cone. The case that must fail gives the NAND of ``hreadyout``
the ready flop's QN in place of the pending term, which is the gate of 1.3.

Releases in which ``hreadyout`` stayed high, and the delay from the
``hclk`` edge that took the transfer to the fall of ``hreadyout``:

======= ====== ============= ===================== ================== ==================
Lanes   Corner Corrected     Fall after the edge   1.3 gate in cone   1.3 layout
======= ====== ============= ===================== ================== ==================
6       SS     24 of 24      0.306 ns              0 of 24            0 of 24
6       FF     24 of 24      0.148 ns              0 of 24            0 of 24
8       SS     24 of 24      0.350 ns              0 of 24            0 of 24
8       FF     24 of 24      0.162 ns              0 of 24            0 of 24
======= ====== ============= ===================== ================== ==================

The last column is the same check run by hand on the routed layouts of 1.3,
where ``hreadyout`` fell 97 ps (SS) and 44 ps (FF) after each release at
6 lanes, and 119 ps and 52 ps at 8 lanes:

::

   ERROR at 39.397 ns: hreadyout 0 after the release at -2.000 ns from an hclk edge

Annotation was complete in every run (0 not found, 0 unresolved), with no
timing-check violation.

Proof and mask list
-------------------

``make equivalence-eco`` proved the routed netlist of each level equal to
the patched RTL (exit 0), with the two registers of ``eco2_registers.txt``
named as in synthesis and 11 registers renamed by their kind suffix, as in
1.3. The fault case still turns the NAND of ``hreadyout`` into a NOR, and
was found at ``hreadyout`` at both levels:

::

   Fault: spare_003_nand1, the spare NAND of hreadyout, is a NOR
   Found: the netlist differs from the RTL at hreadyout

``make mask-list`` names metal and via layers only, M2 to M6 and V1 to V5
at 6 lanes, M2 to M7 and V1 to V6 at 8 lanes, as in 1.3:

::

   6 lanes: verdict: PASS, metal and via layers only (10 differ)
   8 lanes: verdict: PASS, metal and via layers only (12 differ)

``make mask-list-negative`` failed as it must at both levels, with 13 and
14 base layers named.

Sign-off checks
---------------

The logic and timing checks of the sign-off ran on each level
(``signoff run ... --only logic,timing``). At 6 lanes all 14 passed (size,
structure, crossings, frozen, equiv, parasitics, electrical, slack, corners,
rtl, exceptions, clocks, constrained, sdc), with 0 cells added, moved,
removed or resized and 25 nets rerouted against the goal of 25. Worst slack
is unchanged from 1.3, +41.8 ps setup (func and capture at SS) and +7.3 ps
hold (FF). The constrained check notes ``hresetn`` as timed by
``set_max_delay`` alone, with no port budget, as for the other two resets.

At 8 lanes the same run passed size, structure, crossings, frozen, equiv,
rtl, electrical, parasitics, slack and corners. Its four checks from the
timing audits (exceptions, clocks, constrained, sdc) were still running
when this record was written.

Hand-off models
---------------

``make handoff-level`` wrote the views of both levels again from the
corrected layouts. The stand-alone SDC of each mode keeps the exception on
the two ports. The Liberty models cannot hold an exception, and both those
of 1.3 and the new ones keep two combinational arcs from ``hresetn`` to
``hreadyout`` (negative unate, one with ``sdf_cond`` 1'b1), with the delay
of the NAND and the port buffer. Range over the table of each arc's
``cell_fall`` (``hresetn`` rising) and ``cell_rise``, in ps, of the
functional models:

======= ====== ======================== ======================== ======================== ========================
Lanes   Corner 1.3 cell_fall            Corrected cell_fall      1.3 cell_rise            Corrected cell_rise
======= ====== ======================== ======================== ======================== ========================
6       SS     83.1 to 341.2            82.1 to 336.8            90.7 to 443.6            88.3 to 441.9
6       TT     56.4 to 230.7            55.7 to 228.3            62.2 to 294.9            60.8 to 294.2
6       FF     41.0 to 166.7            40.5 to 165.3            46.1 to 211.6            44.9 to 211.4
8       SS     99.7 to 399.1            100.3 to 394.6           112.9 to 484.9           113.0 to 482.1
8       TT     66.3 to 272.3            66.7 to 269.2            74.5 to 323.1            74.6 to 321.9
8       FF     47.7 to 193.4            47.9 to 191.7            53.1 to 227.7            53.1 to 227.0
======= ====== ======================== ======================== ======================== ========================

The arcs are nearly the same, because the structure from the port is the
same NAND and buffer. What changed is the function behind them. In 1.3 the
``cell_fall`` arc was real at every release, while in the corrected layout
the NAND's other input is 0 at the release and the arc never fires. A chip
that times with the Liberty model alone still sees it, so the chip's
constraints must carry the false path of the hand-off SDC. The falls that
do happen are the ``hclk`` arcs to ``hreadyout`` in the same models.

Pictures
--------

The close-ups of the rewired spares, drawn by ``eco/eco_picture.py``
(``make eco2-images``), spares red:

.. image:: eco_revision3_corrected_close_up.png

.. image:: eco_revision3_corrected_x8_close_up.png

Not checked here
----------------

The whole sign-off run was not made, so the bench, coverage, mutants, DRC,
LVS, power and IR checks of the sign-off did not run on the corrected
layouts, nor did our clock report, targets, scan shift and clock-controller
checks. Only ``+test=resetwindow`` and ``+test=regs,irqdone`` ran on the
routed netlists, and the rest of the top testbench ran on RTL only in
``resetwindow``. The netlist bench of revision 2 with the new bench
(``make netlist-bench-revision2``) was not run, because it writes into the
revision 2 build folders.

The pending flop is a spare and stays off the scan chains, so scan test
does not reach its logic. In shift and capture it loads whatever the tester
drives on ``hsel`` and ``htrans``, and its output reaches only
``hreadyout``.
