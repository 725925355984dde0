Release 1.2 build
=================

Release 1.2 was built from a clean clone of commit ``0156a6b`` with an empty
build folder, by ``make signoff SIGNOFF_FLAGS=--release`` on 23 December 2026
from 17:44 UTC, on 8 cores. The clone sat beside the working checkout, where
the locked limits are found, so the lock check ran and passed at every
level. The one make call rebuilt and signed off revision 1 of both levels,
held their final DEFs to the releases, and then built and signed off
revision 2 of both levels, in 156 minutes, and exited 0. ``make handoff``,
``make handoff-compare``, ``make handoff-check`` and their ``-negative``
targets then ran in the same clone for both revision 2 levels. The commits
after ``0156a6b`` change documents and run records only.

Revision 1
----------

Both revision 1 layouts are those of the releases, to the byte::

    build/be/10_eco.def: OK
    build/organza_psl_x8/be/10_eco.def: OK
    SIGNOFF PASS organza_psl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS organza_psl_x8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Their own checks (clock report, targets, scan shift, clock controllers with
SS and FF delays) passed with the figures of release 1.1.

Revision 2 with the release bars
--------------------------------

The final DEFs of revision 2 equal those of the working checkout's runs in
``eco_revision2.rst`` (``5fd2c01d...`` at 6 lanes, ``5c4bf19f...`` at 8).

::

    organza_psl_eco1
    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        18 of 18 items passed, 172 s
    PASS  frozen       4 of 4 items passed, 317 s
    PASS  equiv        6 of 6 items passed, 361 s
    PASS  slack        63 of 63 items passed, 633 s
    PASS  ir           2 of 2 items passed, 957 s
    PASS  gatesim      24 of 24 items passed, 1142 s
    PASS  drc          3 of 3 items passed, 1515 s
    PASS  mutants      2 of 2 items passed, 1576 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS organza_psl_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

    organza_psl_x8_eco1
    SIGNOFF PASS organza_psl_x8_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure of ``runs/signoff.csv`` came out the same at all four levels,
so each record check passed with no difference.

===================================== ====================== ======================
Figure                                ``organza_psl_eco1``   ``organza_psl_x8_eco1``
===================================== ====================== ======================
Setup slack at SS, worst mode         +41.8 ps               +35.6 ps
Hold slack, worst corner (FF)         +7.3 ps                +7.0 ps
Throughput, bench workload            6.6355 G sums/s        8.8474 G sums/s
Latency, RX header to TX header       28.16 ns               28.16 ns
Static IR drop, VDD and VSS           1.14%, 1.24%           1.69%, 1.60%
Power, workload at TT                 146.1 mW               172.7 mW
Cells added, moved, removed           57, 0, 0               57, 0, 0
Nets rerouted                         89                     86
Mutants caught, all and control       96.7%, 95%             93.3%, 95%
Coverage, lines and branches          99.6%, 98.8%           99.6%, 99.0%
===================================== ====================== ======================

Own checks of revision 2
------------------------

::

    organza_psl_eco1
      core_clk insertion             268.6 ps  (limit 350)  ok
      core_clk skew                   32.7 ps  (limit 80)  ok
      link_clk insertion             167.8 ps  (limit 350)  ok
      link_clk skew                   14.5 ps  (limit 80)  ok
      link_clk TX port registers     162.7 ps  (limit 230)  ok
      hclk skew                        5.8 ps  (limit 80)  ok
    ok   placed instances                   70492     66880 to 73920 (planned 70400, estimate 50000)
    ok   scan chain lengths                 700 to 707, 0.99%      <= 5% apart
    (scan shift of the routed netlist, 16 chains) PASS
    ss: BENCH PASS   ff: BENCH PASS
    count fault: BENCH FAIL, as it must (161 errors)
    late scan_en: BENCH FAIL, as it must (32 errors)
    equivalence-eco: Verdict: EQUIVALENT (exit 0)
    Fault: eco1_hrdata9_gate, the gate of ID bit 9, is an AND
    Found: the netlist differs from the RTL at hrdata[9]

    organza_psl_x8_eco1
      core_clk insertion             305.6 ps  (limit 350)  ok
      core_clk skew                   44.7 ps  (limit 80)  ok
      link_clk insertion             174.9 ps  (limit 350)  ok
      link_clk skew                   10.6 ps  (limit 80)  ok
      link_clk TX port registers     173.3 ps  (limit 230)  ok
      hclk skew                        3.9 ps  (limit 80)  ok
    ok   placed instances                   81190     77140 to 85260 (planned 81200, estimate 50000)
    ok   scan chain lengths                 794 to 801, 0.87%      <= 5% apart
    (scan shift of the routed netlist, 16 chains) PASS
    ss: BENCH PASS   ff: BENCH PASS
    count fault: BENCH FAIL, as it must (161 errors)
    late scan_en: BENCH FAIL, as it must (32 errors)
    equivalence-eco: Verdict: EQUIVALENT (exit 0)
    Found: the netlist differs from the RTL at hrdata[9]

Hand-off of revision 2
----------------------

``make handoff`` wrote the views of ``organza_psl_eco1`` and
``organza_psl_x8_eco1`` into their ``handoff`` folders, and every check
passed at both levels, each negative case failing as it must::

    PASS handoff_compare: every group within 5.0 ps
    FAIL handoff_compare: 1 differences over 5.0 ps (TX budget 842 ps, as it must)
    PASS handoff_check
    PASS handoff_check
    PASS scan DEF organza_psl_eco1_scan.def against organza_psl_eco1.v: 16 chains, 11213 flops, 33 lockup latches, 0 faults
    PASS scan DEF organza_psl_x8_eco1_scan.def against organza_psl_x8_eco1.v: 16 chains, 12724 flops, 33 lockup latches, 0 faults
    FAIL handoff_check: 1 faults (rx_data[0] moved), 6 faults (shift model as functional)
    FAIL scan DEF flops_swapped.def: 1 faults (two flops of chain 0 swapped)

Nothing failed or was left out in this build.
