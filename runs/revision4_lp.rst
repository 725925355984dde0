Revision 4, organza_psl_lp: clock gating of the macros
======================================================

Revision 4 is ``organza_psl`` with an ICG at each of its 28 macro clock
pins: 6 history SRAMs, 6 alignment SRAMs and 8 register files with a write
and a read clock each. Each gate is enabled by its macro's access in that
cycle (``ce``, ``we`` or ``re`` of the wrapper) and tested on ``scan_en``,
and the function is otherwise that of the corrected revision 3. The reason
is in the power split of release 1.3 (``runs/power_lp.rst``): 76.3 mW of
146.2 mW went into macro clock pins, 44.7 mW of it in cycles without an
access.

The level was laid out from synthesis on the floorplan and pins of
``organza_psl`` (``make build-level LEVEL=organza_psl_lp``, eight threads)
and signed off by ``signoff run signoff/organza_psl_lp.toml --record -j 10``
on 24 December 2026 from the working checkout at commit ``4ddfa42``:
SIGNOFF PASS, 29 checks passed, antenna, rebuilt, levels and faults not
applicable. The figures below come from that run unless a line says
otherwise.

Layout
------

``flow/floorplan_kept.tcl`` runs the shared floorplan and then puts every
pin back where the released ``organza_psl`` has it, checking the outline
against its final DEF. The pin placer had moved 654 pins of the new
netlist. The frozen check holds pins, pin order and outline to that DEF and
passed (3 of 3).

``flow/cts_gated.tcl`` is the clock-tree stage of ``organza_psl`` with the
gates added. Each gate is moved just outside its macro's halo beside the
clock pin and fixed, its clock pin is taken off the tree builder like the
SRAM pins of ``organza_psl``, and after the trees are built it joins the net
that feeds the nearest leaf buffer, where ``organza_psl`` has the pin's own
BUFx8. Each takes the smallest SLVT gate that holds its pin within 60 ps at
SS, and every one took ICGx5. The stage also puts back an input port buffer
that timing-driven placement had removed (``cmb_valid`` in the second
build), since the electrical check wants one at every port. Every stage
reads ``eco/revision3.sdc`` after each mode's constraints
(``flow/lp_stage.tcl``). The stage scripts of the released levels are
unchanged, and so are their stamps.

======================== ============ ============= =========== ============ ===========
Stage                    Setup core   Setup link    Hold core   Hold link    Note
======================== ============ ============= =========== ============ ===========
Global placement         -26.1 ps     (all clocks)                           TNS -73.4 ps
Detailed placement       +48.6 ps     +236.2 ps
Clock trees              +30.4 ps     +89.1 ps      +5.3 ps     +8.2 ps
Global route             +20.5 ps     +94.8 ps      +5.0 ps     +6.9 ps
After repair             +69.7 ps     +94.8 ps      +7.4 ps     +7.7 ps
Detailed route           +74.1 ps     +116.0 ps     +7.3 ps     +8.0 ps      0 DRC
ECO round                +70.1 ps     +116.0 ps     +7.3 ps     +8.0 ps      32 cells added
======================== ============ ============= =========== ============ ===========

These are the flow's own figures at SS (setup) and FF (hold). Routing used
20.3% of the tracks, with 104% at the tightest spot (``organza_psl``: 106%).

Clock gates
-----------

Every gate stands 2.3 to 4.0 um from its pin and drives that pin alone.
The table lists them as the tree stage placed and sized them, with loads
and slews at SS from the stage's wire estimates. From the routed and
extracted block the loads are 25.2 to 25.6 fF (0.18 to 0.62 fF of wire)
and the slews 31.0 to 33.5 ps at TT and 44.9 to 47.5 ps at SS. Sign-off's
clock slew limit is 60 ps at TT, and its worst clock pin of any kind is at
38.9 ps.

======================================================= ========== ======= ======= ========
Clock gate                                              Cell       Load fF Slew ps Pin um  
======================================================= ========== ======= ======= ========
u_align.u_bank_a.g_macro[0].u_sram.u_clock_gate.u_icg   ICGx5 SLVT 25.57   46.7    3.2     
u_align.u_bank_a.g_macro[1].u_sram.u_clock_gate.u_icg   ICGx5 SLVT 25.58   46.8    3.3     
u_align.u_bank_a.g_macro[2].u_sram.u_clock_gate.u_icg   ICGx5 SLVT 25.56   46.3    3.2     
u_align.u_bank_b.g_macro[0].u_sram.u_clock_gate.u_icg   ICGx5 SLVT 25.40   45.9    2.4     
u_align.u_bank_b.g_macro[1].u_sram.u_clock_gate.u_icg   ICGx5 SLVT 25.41   46.0    2.4     
u_align.u_bank_b.g_macro[2].u_sram.u_clock_gate.u_icg   ICGx5 SLVT 25.40   45.5    2.4     
u_link_rx.u_fifo.g_bank[0].u_regfile.u_write_gate.u_icg ICGx5 SLVT 25.41   46.6    2.4     
u_link_rx.u_fifo.g_bank[0].u_regfile.u_read_gate.u_icg  ICGx5 SLVT 25.44   45.7    2.6     
u_link_rx.u_fifo.g_bank[1].u_regfile.u_write_gate.u_icg ICGx5 SLVT 25.63   47.6    3.6     
u_link_rx.u_fifo.g_bank[1].u_regfile.u_read_gate.u_icg  ICGx5 SLVT 25.58   46.4    3.3     
u_link_rx.u_fifo.g_bank[2].u_regfile.u_write_gate.u_icg ICGx5 SLVT 25.43   46.7    2.5     
u_link_rx.u_fifo.g_bank[2].u_regfile.u_read_gate.u_icg  ICGx5 SLVT 25.41   45.6    2.4     
u_link_rx.u_fifo.g_bank[3].u_regfile.u_write_gate.u_icg ICGx5 SLVT 25.63   47.2    3.6     
u_link_rx.u_fifo.g_bank[3].u_regfile.u_read_gate.u_icg  ICGx5 SLVT 25.56   46.3    3.2     
u_link_tx.u_fifo.g_bank[0].u_regfile.u_write_gate.u_icg ICGx5 SLVT 25.43   45.7    2.5     
u_link_tx.u_fifo.g_bank[0].u_regfile.u_read_gate.u_icg  ICGx5 SLVT 25.46   46.6    2.7     
u_link_tx.u_fifo.g_bank[1].u_regfile.u_write_gate.u_icg ICGx5 SLVT 25.59   46.5    3.4     
u_link_tx.u_fifo.g_bank[1].u_regfile.u_read_gate.u_icg  ICGx5 SLVT 25.62   46.3    3.6     
u_link_tx.u_fifo.g_bank[2].u_regfile.u_write_gate.u_icg ICGx5 SLVT 25.42   45.7    2.5     
u_link_tx.u_fifo.g_bank[2].u_regfile.u_read_gate.u_icg  ICGx5 SLVT 25.50   45.7    2.9     
u_link_tx.u_fifo.g_bank[3].u_regfile.u_write_gate.u_icg ICGx5 SLVT 25.61   46.6    3.5     
u_link_tx.u_fifo.g_bank[3].u_regfile.u_read_gate.u_icg  ICGx5 SLVT 25.69   46.6    4.0     
u_requant.g_lane[0].u_lane.u_history.u_clock_gate.u_icg ICGx5 SLVT 25.60   46.8    3.4     
u_requant.g_lane[1].u_lane.u_history.u_clock_gate.u_icg ICGx5 SLVT 25.43   46.0    2.5     
u_requant.g_lane[2].u_lane.u_history.u_clock_gate.u_icg ICGx5 SLVT 25.62   46.7    3.5     
u_requant.g_lane[3].u_lane.u_history.u_clock_gate.u_icg ICGx5 SLVT 25.42   45.7    2.5     
u_requant.g_lane[4].u_lane.u_history.u_clock_gate.u_icg ICGx5 SLVT 25.56   46.1    3.2     
u_requant.g_lane[5].u_lane.u_history.u_clock_gate.u_icg ICGx5 SLVT 25.39   45.3    2.3     
======================================================= ========== ======= ======= ========

The gates' enables meet setup at their clock pins in every mode. The
worst slack of each group from the flow's timing after detailed routing
(SS setup, FF hold, without sign-off's derates) is:

============= ============= ============== =========
Group         Setup, func   Setup, capture Hold
============= ============= ============== =========
Alignment     +119.7 ps     +119.7 ps      +134.9 ps
History       +369.8 ps     +369.8 ps      +80.3 ps
RX write      +694.4 ps     +551.1 ps      +96.1 ps
RX read       +210.1 ps     +401.0 ps      +99.1 ps
TX write      +285.7 ps     +285.7 ps      +130.4 ps
TX read       +708.3 ps     +495.8 ps      +106.8 ps
============= ============= ============== =========

No enable needed registering a cycle earlier, and none has an exception.
Sign-off's slack check, which times the gates' enable checks with the
other setup and hold checks, passed in every mode and corner.

Clock trees
-----------

The clock report (``make clock-report``) now counts a macro pin behind a
gate in its domain's insertion and skew. Routed and extracted, at SS:

========= ================================ ================================ ==========================
Domain    ``organza_psl`` (registers;      ``organza_psl_lp`` registers     ``organza_psl_lp`` with
          SRAM pins not counted)           alone                            the gated macro pins
========= ================================ ================================ ==========================
core_clk  235.6 to 268.3 ps, skew 32.7 ps  244.3 to 268.1 ps                244.3 to 269.1 ps,
          (SRAM pins 246.6 to 271.6 ps)                                     skew 24.9 ps
link_clk  153.3 to 167.8 ps, skew 14.5 ps  156.5 to 175.1 ps                156.5 to 195.6 ps,
          (SRAM pins 165.0 to 181.1 ps)                                     skew 39.1 ps
hclk      skew 5.8 ps                      149.7 to 153.3 ps, skew 3.6 ps   no gates
========= ================================ ================================ ==========================

Insertion is within 350 ps and skew within 80 ps on each fast domain,
controller and gate included, and the TX port registers see 175.1 ps
(plan 230 ps). All 28 gated pins are clocked in func, shift (by
``scan_clk``, the gates' test enable being ``scan_en``) and capture.

Timing and IR drop
------------------

========= ========== ========== ========== ==========
Mode      Setup SS   Setup TT   Setup FF   Hold FF
========= ========== ========== ========== ==========
func      +71.0 ps   +199.2 ps  +242.4 ps  +7.2 ps
shift     +161.2 ps  +405.1 ps  +535.6 ps  +7.2 ps
capture   +67.7 ps   +178.6 ps  +226.0 ps  +7.2 ps
========= ========== ========== ========== ==========

Hold at SS is +18.9 ps in every mode. ``organza_psl`` signed off at
+41.8 ps setup and +7.3 ps hold. The static drop is 1.25% on VDD and 1.15%
on VSS (limit 2%), against 1.14% and 1.24% for ``organza_psl`` at 1.3. All
of these are estimates where a path or a current touches an SRAM, whose
timing views are typical-only.

Power
-----

The workload is the same run (``+test=workload``) with the same macro
estimates. ``make power-split LEVEL=organza_psl_lp`` splits the run's power
as it did for 1.3:

================== ============= ============== =========
Part               organza_psl   organza_psl_lp Saved
                   (1.3) mW      mW             mW
================== ============= ============== =========
Register files     53.81         34.69          19.12
Alignment SRAMs    36.83         26.44          10.39
History SRAMs      21.65         6.28           15.37
Clock tree         6.23          6.00           0.24
Sequential cells   17.94         17.87          0.07
Combinational      9.70          9.85           -0.15
Total              146.17        101.13         45.04
================== ============= ============== =========

The macro rows include the 33 mW of estimates, which do not change. Each
gated pin now sees exactly the edges of its enabled cycles (history 13.9%,
alignment 41.7%, register-file reads and writes 45.1% and 63.9% of their
clocks), so nothing is left to recover at the pins. The 28 gates take
0.20 mW and replace the 28 BUFx8 beside the pins (0.51 mW). The power goal
of 115 mW is met with 13.9 mW to spare. The plan's 108 mW assumed the rates
of sustained traffic, and the workload is idle for about a sixth of its
length, which the gates also recover.

Tests
-----

The logic uses a macro's read data after the read in three places. The
requantizer lane decodes the predicted exponent from the history SRAM in
the cycle after the header. The deframer takes the RX FIFO's head word
when its word stage frees, which can be many cycles after the read. The
alignment bank loads the macro output one cycle after the read. A unit bench
for each (``tests/unit/lp_hold``, ``make lp-unit``) runs in Verilator and
the simulator against a model, counts the reads that are used while the
macro's clock is stopped (1,630 of 2,153 predictions, 457 head words after
waits of up to 64 cycles, 2,614 of 3,600 alignment reads), and checks that
every macro clock edge falls in an enabled cycle. With macro models that
lose their output once the clock stops, all six runs fail
(``make lp-unit-negative``), for example::

    ERROR cycle 65: lane 0 history row 0c00000000000000, expected f3ffffffffffffff

A fourth bench was added after this sign-off run, for the TX FIFO's head
word, which the ``tx_data`` port register loads one cycle after the read,
when the read clock has often stopped already (``tb_txfifo_hold``). It
drives ``psl_link_tx`` with 160 frames and checks every word on
``tx_data`` against the FIFO's writes, in order and in its cycle, with FILL
in every other cycle. In Verilator 2,835 words were checked, 1,717 of them
loaded with the read clock stopped. With the losing models both of its runs
fail (1,717 and 1,732 errors), so ``make lp-unit-negative`` now counts
eight failing runs. Three RTL faults tried on scratch copies (the port
register loading in the read cycle, a second back-to-back read dropped, the
read gate enabled a cycle late) each failed in both simulators. The bench
changes no source or layout of this run.

With the gate of lane 0's history SRAM enabled one cycle late
(``eco/revision4_fault.patch``, ``make lp-fault``) all twelve runs of the
top testbench fail, the first with::

    BENCH ERROR at 2779.890 ns: group tag 1000 (upstream 200, matched) wrong: unit 2 got 9692 want 2692

The top testbench needed one change of its own, the ID 0x50530406
(``eco/revision4_tests.patch``), which also checks that ``hreadyout`` is
high from power-on while ``hresetn`` is low. In the sign-off run the bench
passed on RTL and on the synthesized and final netlists from every start,
coverage reached 99.5% of lines and 98.6% of branches, and 29 of 30 mutants
and 19 of 20 in control logic were caught. Two survive, as in the
sign-offs of ``organza_psl`` and the corrected revision 3. One holds the
select of a reset synchronizer's test inverter (``psl_reset_sync.sv``) at
0, and the synchronizer's second stage is cleared by the same reset, so no
output shows it. The other sits in the packer's logic for an end of frame
that follows a waiting slot (``psl_packer.sv``), a branch that no stream of
the bench reaches, which coverage lists too.

Own checks
----------

On the routed block: clock report PASS, targets PASS (70,498 placed
instances against 70,400 planned, SLVT 8.1%, 16 chains of 700 to 701),
scan shift through every chain PASS, the clock controllers with SS and FF
delays PASS with both fault cases caught, the routed netlist proved equal
to the revision 4 sources (``make equivalence-routed``) with its fault case
found at ``tx_data[0]``, and the floorplan check PASS.

Not run or not checked
----------------------

* The gates' enable slacks above come from the flow's timing, not from
  sign-off's, which reports only its worst path.
* That the controllers' two capture pulses reach the gated macros rests on
  timing, which clocks every gated pin in capture. The controller
  simulation with SS and FF delays checks the pulses at the controllers,
  not at the macros.
* The unit benches do not count for the sign-off's coverage and mutants,
  which take benches of the top only.
* In the TX FIFO bench the FIFO holds at most 5 words, since legal frames
  cannot outrun the link, so the full FIFO is not reached there. Its resets
  are tied together per side and ``test_enable`` is low, so flushes during
  traffic and scan mode are not covered by it.
* ``flow/cts_gated.tcl`` repeats the clock-tree stage of ``organza_psl``, so
  that the released levels' stage script stays unchanged. A fix to one
  must be made in both.

.. image:: revision4_clock_gates.png
   :alt: The routed organza_psl_lp, macros in green, each clock gate marked by a red square beside its macro clock pin
