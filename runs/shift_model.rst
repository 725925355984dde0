Scan shift through the clock controllers' gates
===============================================

In shift, ``scan_clk`` reaches the core and link trees through the scan gate
of each clock controller (``u_core_occ.u_scan_gate.u_icg`` and
``u_link_occ.u_scan_gate.u_icg``, both ICGx1). The gate's ENA is ``scan_en``
and its SE is tied low. The shift SDC holds ``scan_en`` at 1, so ENA is a
constant 1 and the gate passes ``scan_clk`` unchanged. The hclk tree takes
``scan_clk`` through a plain mux and has no gate.

The sessions below read the release 1.0 hand-off views (netlist and SS
SPEF) with the kit's SS views, the shift SDC, and propagated clocks. The
session that writes the shift model gives the same reports.

Cause
-----

The kit's ICG view has three arcs from CLK to GCLK: one without a ``when``
that carries both edges, and two that carry only the falling edge, with
``when`` set to ENA+(!ENA*SE) and !ENA*!SE. Our timer disables an arc
without a ``when`` as soon as another arc between the same pins has a
``when`` that evaluates to 1 under the constants. With ENA = 1 that is the
fall-only arc, so the rising edge of ``scan_clk`` stops at GCLK::

    report_constant u_core_occ.u_scan_gate.u_icg
    ENA 1
    SE 0

    report_edges -from u_core_occ.u_scan_gate.u_icg/CLK -to .../GCLK
    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 12.19:12.89
      v -> v 13.02:13.67
    CLK -> GCLK combinational
      Disabled by constant
      Condition: !ENA*!SE
      v -> v 13.11:13.77
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 13.02:13.67

    report_disabled_edges
    u_core_occ.u_scan_gate.u_icg CLK GCLK constant ENA=1 SE=0

Only the fall reaches the registers. The ``clocks`` property of their clock
pins still lists ``scan_clk``, which hides the gap, but the arrivals show
it::

    report_arrival u_core_occ.u_scan_gate.u_icg/CLK
    (scan_clk ^) r 130.35:150.49 f ---:---
    (scan_clk v) r ---:--- f 5138.59:5159.44
    report_arrival u_core_occ.u_scan_gate.u_icg/GCLK
    (scan_clk v) r ---:--- f 5150.96:5173.79
    report_arrival u_core_regs.config_q[8]$_DFFE_PP_/CLK
    (scan_clk v) r ---:--- f 5365.81:5431.45

    report_checks -to u_core_regs.config_q[8]$_DFFE_PP_/SI
    No paths found.

``report_checks -through u_core_occ.u_scan_gate.u_icg/GCLK -unconstrained``
reports a path on the falling edge only, and it ends at an SRAM clock pin.

The shift SDC counts every port budget from one register clock pin, the one
at the mean arrival of ``scan_clk``. That is a core register
(``u_align.u_tags.tag[463]$_DFFE_PP_/CLK``), which sees no rising edge
either, so the port budgets find no reference and the ports are untimed too,
the test ports included.

Later sources of the timer keep the unconditional arc when the conditional
one lacks one of its edges, with this kit's ICG cells as the stated case.
The sign-off times these registers. Its shift setup report at SS has
``scan_clk`` rising through ``u_link_occ.u_scan_gate.u_icg/GCLK``.

Effect on the shift model
-------------------------

To measure what the lost edge costs, we repeated the sessions with both
ENA pins given a rising transition (``set_case_analysis rising``) in place
of the propagated 1. The timer warns about it ("propagated logic value 1
differs from constraint value of ^"), but the default arc of the gate stays
enabled and the rising edge reaches the trees.

============================================ ============== ================
Shift at SS, release 1.0 hand-off views      As written     ENA rising
============================================ ============== ================
Register clock pins with a rising scan_clk   211            11,237
Register clock pins without                  11,036         10
scan_in[0] to a scan flop, setup slack       no path        5,311.2 ps
scan_out[0], setup slack                     no path        5,592.7 ps
tx_data[0], setup slack                      no path        8,829.0 ps
cmb_sum[0], setup slack                      no path        8,898.3 ps
Shift model: setup, hold, clock-to-output    514, 511, 614  514, 511, 614
Shift model: scan_clk minimum period         1,927.58 ps    1,927.80 ps
============================================ ============== ================

The 10 registers left without are the controllers' own registers on their
functional clocks (``u_sync``, ``scan_closed_q`` and ``window``). The shift
model written as usual is byte for byte the release model. With the rising
edge restored, the model changes in four values only, all on the
``scan_clk`` pin (pulse width, minimum period and clock tree path), by at
most 0.22 ps. Its port arcs, the setup and hold of
``scan_in`` and the clock-to-output of ``scan_out`` among them, are the same
in both. The model writer's port arcs do not depend on the lost edge, so
the shift model is complete, and ``make handoff-check`` times the test paths
with it.

What stays untimed is a flat run of the block's netlist in this timer with
the kit's views: the core and link registers on ``scan_clk`` and every port
budget of the shift SDC. The hand-off comparison's shift rows have the same
gap for both SDCs, which is why they agree with each other and differ from
the sign-off.

Fix
---

There is none in the hand-off sessions. The constant on ENA is the shift mode
itself: ``scan_en`` must be 1, and holding it with ``set_logic_one`` instead
of case analysis gives ENA the same value. The rising case on the ENA pins
states a value that the pins never have, and written into the hand-off SDC
it would reach the chip team's own runs. The cause lies in the kit's view
of the ICG cell and in this timer's rule for unconditional arcs, so the
integration notes keep the limit, with the corrections above: the shift
model is not affected, and the test ports are, in a flat run.

Not checked: the TT and FF shift models were not repeated with the rising
edge, and no flat run with a newer timer or an ICG view without the
conditional arcs was made.
