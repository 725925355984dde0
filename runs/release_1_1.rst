Release 1.1 build
=================

Release 1.1 was built from a clean clone of commit ``5a1e864`` with an empty
build folder, by ``make signoff SIGNOFF_FLAGS=--release`` on 23 December 2026
from 09:18 UTC, on 8 cores. The one make call built and signed off both
levels in turn, each with synthesis, the layout stages, the GDS merge, the
feed points, the whole sign-off with the release bars and our own checks, in
72 minutes, and exited 0. ``make handoff``, ``make handoff-compare`` and
``make handoff-check`` and their ``-negative`` targets then ran in the same
clone for each level. The commits after ``5a1e864`` change documents and the
equivalence scripts of CI only, which the release build does not run.

Both layouts are the ones already signed off, to the byte. The 6-lane final
DEF equals that of release 1.0 (``release_1_0.rst``), and the derivative's
equals the layout of ``signoff_eight_lanes.rst``. The synthesized netlists
are equal too, and the feed points written from the final DEFs equal the
committed ones.

The clone lay outside the folder that holds the locked limits, so the lock
check had nothing to compare with and gave N/A. It passed for both levels in
the working checkout of the same commit (``signoff run ... --only lock``:
``PASS lock 2 of 2 items passed``).

Sign-off with the release bars
------------------------------

::

    organza_psl
    PASS  bench        18 of 18 items passed, 93 s
    PASS  equiv        6 of 6 items passed, 218 s
    PASS  lvs          7 of 7 items passed, 365 s
    PASS  slack        63 of 63 items passed, 533 s
    PASS  ir           2 of 2 items passed, 745 s
    PASS  drc          3 of 3 items passed, 1102 s
    PASS  mutants      2 of 2 items passed, 1184 s
    PASS  sdc          32 of 32 items passed, 1403 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS organza_psl: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    organza_psl_x8
    PASS  ir           2 of 2 items passed, 1268 s
    PASS  drc          3 of 3 items passed, 1314 s
    PASS  mutants      2 of 2 items passed, 1381 s
    PASS  routing      5 of 5 items passed, 2013 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS organza_psl_x8: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every figure of ``runs/signoff.csv`` came out the same at both levels, so
the record check passed with no difference.

=================================== ====================== ======================
Figure                              ``organza_psl``        ``organza_psl_x8``
=================================== ====================== ======================
Setup slack at SS, worst mode       +41.8 ps               +35.8 ps
Hold slack, worst corner (FF)       +7.3 ps                +7.0 ps
Throughput, bench workload          6.6355 G sums/s        8.8474 G sums/s
Latency, RX header to TX header     28.16 ns               28.16 ns
Static IR drop, VDD and VSS         1.14%, 1.24%           1.69%, 1.60%
Power, workload at TT               146.2 mW               172.8 mW
Die                                 43,473 um2             54,331 um2
Mutants caught, all and control     96.7%, 95%             93.3%, 95%
Coverage, lines and branches        99.6%, 98.8%           99.6%, 99.0%
=================================== ====================== ======================

Own checks
----------

::

    organza_psl
      core_clk insertion             268.3 ps  (limit 350)  ok
      core_clk skew                   32.7 ps  (limit 80)  ok
      link_clk insertion             167.8 ps  (limit 350)  ok
      link_clk skew                   14.5 ps  (limit 80)  ok
      link_clk TX port registers     162.7 ps  (limit 230)  ok
    ok   utilization at the floorplan       52.41%                 52% +- 1
    ok   placed instances                   70435                  66880 to 73920 (planned 70400, estimate 50000)
    ok   SLVT share of cells                3.12% (1994 of 64001)  <= 32%
    ok   scan chain lengths                 700 to 701, 0.14%      <= 5% apart
    (scan shift of the routed netlist, 16 chains) PASS
    ss: BENCH PASS   ff: BENCH PASS
    count fault: BENCH FAIL, as it must (161 errors)
    late scan_en: BENCH FAIL, as it must (32 errors)

    organza_psl_x8
      core_clk insertion             305.5 ps  (limit 350)  ok
      core_clk skew                   44.6 ps  (limit 80)  ok
      link_clk insertion             174.9 ps  (limit 350)  ok
      link_clk skew                   10.6 ps  (limit 80)  ok
      link_clk TX port registers     173.3 ps  (limit 230)  ok
    ok   utilization at the floorplan       51.74%                 52% +- 1
    ok   placed instances                   81133                  77140 to 85260 (planned 81200, estimate 50000)
    ok   SLVT share of cells                7.02% (5145 of 73268)  <= 32%
    ok   scan chain lengths                 794 to 795, 0.13%      <= 5% apart
    (scan shift of the routed netlist, 16 chains) PASS
    ss: BENCH PASS   ff: BENCH PASS
    count fault: BENCH FAIL, as it must (161 errors)
    late scan_en: BENCH FAIL, as it must (32 errors)

The lines are condensed from the make log: the clock report, the targets
script on the routed DEF, the scan shift of the routed netlist and the clock
controllers with SS and FF delays, in that order for each level. The
SLVT share is counted on the routed database, which holds a smaller share
than the placed one (7.2% and 9.5% at placement).

Hand-off views
--------------

``make handoff`` wrote for each level the GDS, the LEF (VDD and VSS on M9,
M1 to M8 blocked), the netlist without fill, three SPEF files, three
stand-alone SDCs, nine Liberty models (``func``, ``shift`` and ``capture``
at SS, TT and FF) and the scan chains as a table and as a DEF SCANCHAINS
section: ``organza_psl.*`` in ``build/handoff`` and ``organza_psl_x8.*`` in
``build/organza_psl_x8/handoff``, each listed with its checksum in the
folder's ``README.txt``. The block is the cell ``organza_psl`` in every
view of both levels. Every check passed, and every negative case failed as
it must::

    organza_psl     PASS handoff_compare: every group within 5.0 ps
                    PASS handoff_check (func), PASS handoff_check (shift)
    organza_psl_x8  PASS handoff_compare: every group within 5.0 ps
                    PASS handoff_check (func), PASS handoff_check (shift)

    negative, both levels
    FAIL func setup link_clk: hand-off SDC ... -10.0 ps apart      (TX budget 842 ps)
    FAIL LEF: rx_data[0] is on the north edge, expected south     (moved pin)
    FAIL handoff_check: 6 faults                                  (shift model as func)

What was not checked
--------------------

The scan DEF of either level has been checked against its chain table by
count only. The DRC deck ran on the windows that the sign-off draws. The
TT and FF shift models were not compared with a session that restores the
rising ``scan_clk`` edge (``shift_model.rst``).
