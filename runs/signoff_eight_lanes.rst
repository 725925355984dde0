Whole sign-off of the derivative
================================

The layout of ``eight_lanes.rst`` (``organza_psl_x8``, ``LANES`` = 8, the
flow scripts of commit ``36b86c3``) went through the whole sign-off twice
on 23 December 2026, on 8 cores. The first run, from 08:02 UTC, passed every
check but ``record``, since ``runs/signoff.csv`` had no row for the
derivative yet. The second run on the same layout, with ``--record``, from
08:42 UTC in 34 minutes, gave SIGNOFF PASS and wrote the derivative's
figures into ``runs/signoff.csv``. Both gave the same figures.

Result
------

::

    PASS  bench        18 of 18 items passed, 64 s
    PASS  coverage     3 of 3 items passed, 134 s
    PASS  equiv        6 of 6 items passed, 318 s
    PASS  lvs          7 of 7 items passed, 392 s
    PASS  gatesim      24 of 24 items passed, 626 s
    PASS  slack        63 of 63 items passed, 891 s
    PASS  ir           2 of 2 items passed, 1048 s
          drop/VDD : 1.6897 % (at most 2), 11.8 mV at clkbuf_4_4__f__014788_ (67.878, 167.13)
          drop/VSS : 1.6044 % (at most 2), 11.2 mV at clkbuf_4_4__f__014788_ (67.878, 166.86)
    PASS  drc          3 of 3 items passed, 1212 s
    PASS  mutants      2 of 2 items passed, 1260 s
    PASS  sdc          32 of 32 items passed, 1936 s
    PASS  routing      5 of 5 items passed, 2047 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_throughput_gsps=8.8474 bench_latency_ns=28.16 synth_cells=62372
             die_area_um2=54331 power_mw=172.83 setup_slack_ns=0.035792 hold_slack_ns=0.007034
    SIGNOFF PASS organza_psl_x8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack by mode
-------------

Slack in ps from the sign-off's figures and timing reports.

======== ========= ======== ================================================
Mode     Setup SS  Hold FF  Worst path
======== ========= ======== ================================================
func     +39.1     +7.0     setup: ``cmb_sum[61]`` to
                            ``u_align.u_pair.in_sum[61]``, the combiner's
                            407 ps input budget; hold: ``u_requant.out_sof``
                            to ``u_link_tx.u_packer.fill_half[1]``
capture  +35.8     +7.0     the same paths
shift    +109.0    +7.0
======== ========= ======== ================================================

By clock at SS: ``link_clk`` +117.2 ps in func and +88.1 ps in capture, at
the ``tx_data`` output budget, ``hclk`` +1,252.2 ps, and the crossings'
``set_max_delay`` paths +109.0 ps or more against their 904 ps bound.

The worst setup path moved from the requantizer's error feedback at 6 lanes
(+41.8 ps) to the combiner's input registers (``cmb_sum[61]`` is lane 1's
I bit 13), which take all 256 bits of ``cmb_sum`` at 8 lanes. The next
worst are other bits of the same bus. The worst paths run from a port or a
flip-flop to a flip-flop, so they do not rest on the SRAMs' typical-only
views.

The static drop is highest on the north edge between the alignment macros
(x = 68 um, near the top of the core), as at 6 lanes after the grid of
``ir_grid.rst``. At 172.8 mW, 132.1 mW of it in the macros, it leaves
0.31% to the limit. The drop rose from 1.24% at 6 lanes with the power.

Own checks
----------

On the same routed database:

======================================= ========================== ===========
Check                                   Result                     Limit
======================================= ========================== ===========
core_clk insertion, controller included 260.9 to 305.5 ps          350 ps
core_clk skew                           44.6 ps                    80 ps
link_clk insertion                      164.3 to 174.9 ps          350 ps
link_clk skew                           10.6 ps                    80 ps
TX port registers                       173.3 ps                   230 ps
hclk skew                               1.9 ps                     80 ps
Scan chains                             794 to 795 flops, 0.13%    5%
SLVT share (routed)                     7.02% of cells             32%
Utilization at the floorplan            51.74%                     52% +- 1
Placed instances (routed)               81,133                     81,200 +- 5%
Clock controllers, SS and FF delays     2 pulses per capture, pass exactly 2
======================================= ========================== ===========

The clock figures come from ``make clock-report LEVEL=organza_psl_x8``, the
next four rows from ``scripts/targets.py --level organza_psl_x8`` on the
routed DEF and the controllers from ``tools/occ_sdf_sim.sh`` on the routed
block. The controllers' simulation gave, at SS and FF, 128 functional
pulses on each tree in 64 captures, high phases of 450 to 455 ps
(``core_clk``) and 634 to 641 ps (``link_clk``), and ``scan_en`` at the
gates 0.80 ns (SS) and 0.35 ns (FF) after its pin. Both cases that must fail
did: a controller that counts one pulse (161 errors) and a tester that moves
``scan_en`` 0.1 ns before a rise of ``scan_clk`` (32 errors). Its first run
on this layout moved ``scan_en`` 1 ns before the rise, as the 6-lane case
did, and was not caught, because the derivative's ``scan_en`` tree reaches
the gates in 0.80 ns against 1.48 ns at 6 lanes; the case now moves it
0.1 ns before the rise.

What was not checked here
-------------------------

The scan shift of the routed netlist ran in the release build
(``release_1_1.rst``), not on this run's database. The DRC deck ran on 114
of the die's 570 windows, as the sign-off draws them.
