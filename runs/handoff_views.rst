Hand-off views of the routed six-lane block
===========================================

The hand-off views were written by ``make handoff`` from a copy of the
routed and filled database of the ECO round (``build/be/10_eco.*``, the
layout of the last whole sign-off run). Each timing model was written in a
session with one corner loaded, from its mode's stand-alone SDC without the
``set_driving_cell`` lines. Every session ran on one thread.

Views
-----

=========================== ======================================================
View                        Content
=========================== ======================================================
LEF                         outline 263.088 x 165.24 um, signal pins, VDD and VSS
                            on M9 (43 and 44 straps), M1 to M8 blocked
Netlist                     routed netlist without fill, decap and tap cells
SPEF                        one a corner (SS, TT, FF), same values at each
SDC                         ``func``, ``shift``, ``capture``, flat and stand-alone
Liberty                     each mode at SS, TT and FF (nine models)
Scan table                  16 chains of 700 or 701 flops, 33 lockup latches
Scan DEF                    the same chains as a SCANCHAINS section
=========================== ======================================================

The abstract writer blocked M9 over the whole block, on top of the supply
pins, so a chip grid could not have reached them. The LEF is now written with
M9 open, and M8 stays blocked because it holds the block's own straps. The
kit has one set of extraction rules, so the three SPEF files hold the same
values.

The stand-alone SDC holds every budget as a plain number (832, 407, 2,000
and 4,000 ps) and the exceptions with their cells and clocks written out.
The link budgets count from ``link_clk`` at its pin. The others count from a
register clock pin (``-reference_pin``) that the mean clock arrival picked
in the typical session, so the files need neither the helper script nor an
installation path and hold at every corner.

Slack comparison
----------------

``make handoff-compare`` timed the hand-off netlist and SPEF in fresh timing
sessions, once from the project's SDC and once from the hand-off SDC, with
setup at SS and hold at FF. The tables below are the script's output (slack
in ps). The sign-off column is the last whole sign-off run on the same
layout (``build/signoff/organza_psl``, SIGNOFF PASS).

func, setup at SS
~~~~~~~~~~~~~~~~~

============ ========== ========== ========== ========== ==========
Group           Own SDC   Hand-off      Diff.   Sign-off  vs. s.-o.
============ ========== ========== ========== ========== ==========
core_clk           41.0       41.0       +0.0       41.8       -0.8
hclk             1183.8     1183.1       -0.6     1187.8       -4.7
link_clk          108.2      108.2       +0.0      113.1       -4.9
path_delay        388.7      388.7       +0.0      392.7       -4.0
============ ========== ========== ========== ========== ==========

func, hold at FF
~~~~~~~~~~~~~~~~

============ ========== ========== ========== ========== ==========
Group           Own SDC   Hand-off      Diff.   Sign-off  vs. s.-o.
============ ========== ========== ========== ========== ==========
core_clk            7.5        7.5       +0.0        7.3       +0.2
hclk               21.5       21.5       +0.0       20.9       +0.6
link_clk            9.1        9.1       +0.0        8.9       +0.2
============ ========== ========== ========== ========== ==========

shift, setup at SS
~~~~~~~~~~~~~~~~~~

============ ========== ========== ========== ========== ==========
Group           Own SDC   Hand-off      Diff.   Sign-off  vs. s.-o.
============ ========== ========== ========== ========== ==========
core_clk          668.8      668.8       +0.0      671.1       -2.3
link_clk          801.2      801.2       +0.0      800.3       +0.9
path_delay        177.3      177.3       +0.0      184.3       -7.0
scan_clk         4064.3     4064.3       +0.0     4078.8      -14.5
============ ========== ========== ========== ========== ==========

shift, hold at FF
~~~~~~~~~~~~~~~~~

============ ========== ========== ========== ========== ==========
Group           Own SDC   Hand-off      Diff.   Sign-off  vs. s.-o.
============ ========== ========== ========== ========== ==========
core_clk           27.2       27.2       +0.0       26.3       +0.9
link_clk           19.3       19.3       +0.0       19.2       +0.1
scan_clk           21.5       21.5       +0.0        7.3      +14.2
============ ========== ========== ========== ========== ==========

capture, setup at SS
~~~~~~~~~~~~~~~~~~~~

============ ========== ========== ========== ========== ==========
Group           Own SDC   Hand-off      Diff.   Sign-off  vs. s.-o.
============ ========== ========== ========== ========== ==========
core_clk           41.0       41.0       +0.0       41.8       -0.8
link_clk           79.8       79.8       +0.0       85.2       -5.4
path_delay        177.3      177.3       +0.0      184.3       -7.0
scan_clk         4592.9     4592.9       +0.0     4597.0       -4.1
============ ========== ========== ========== ========== ==========

capture, hold at FF
~~~~~~~~~~~~~~~~~~~

============ ========== ========== ========== ========== ==========
Group           Own SDC   Hand-off      Diff.   Sign-off  vs. s.-o.
============ ========== ========== ========== ========== ==========
core_clk            7.5        7.5       +0.0        7.3       +0.2
link_clk            9.1        9.1       +0.0        8.9       +0.2
scan_clk           21.5       21.5       +0.0       20.9       +0.6
============ ========== ========== ========== ========== ==========

The hand-off SDC reproduces the project's SDC within 0.7 ps in every group.
The one difference (hclk setup in ``func``) comes from the reference pin,
which the hand-off SDC takes from the typical session and the project's SDC
from the session's own corner. The script ended with::

    PASS handoff_compare: every group within 5.0 ps

Against sign-off the hand-off SPEF reads 4 to 7 ps less setup slack on the
link and path-delay groups. With sign-off's own SPEF in the same session
the func setup slacks came out as sign-off's to 0.1 ps (core_clk 41.8,
link_clk 113.1, hclk 1187.8 ps), so the gap is the router's extraction,
which gives the nets a few percent more capacitance. It is pessimistic.

The scan_clk rows of ``shift`` differ by 14 ps. Sign-off's worst scan_clk
paths go through the clock controllers' scan gates (ICG cells with the
enable held high in shift), and the stock ICG view passes no clock edge
there in this timer. These sessions therefore do not time the core and link
registers on scan_clk in shift, and neither does a chip team that reads the
kit's views unchanged. The test ports are not affected, because every chain
starts and ends on hclk registers.

``make handoff-compare-negative`` set the TX budget of the functional SDC
to 842 ps and the comparison failed as it should::

    FAIL func setup link_clk: hand-off SDC 98.210 ps, own SDC 108.210 ps, -10.0 ps apart
    FAIL handoff_compare: 1 differences over 5.0 ps or checks that could not run

Hand-off check
--------------

``make handoff-check`` reads only the hand-off LEF and one Liberty model into
a small top (``tests/handoff/``), places the block as a macro with one
register on each side of a path, and times one path into and one out of
each port group at SS. The functional model serves the link, combiner and
AHB-Lite groups, the shift model the test group.

The top's part of each path is the arrival at the block pin for an input,
and the wire from the block pin to the register for an output. The link
clock is propagated, so those budgets count from the clock pin, and the
other clocks are ideal, which the timer takes as the mean arrival inside
the model. Results (ps)::

    rx       in   rx_data[0]   link_clk  budget   832.0  block leaves  1277.0  top part   237.2  slack  1039.8  ok
    tx       out  tx_data[0]   link_clk  budget   832.0  block leaves   954.8  top part     6.3  slack   941.2  ok
    combiner in   cmb_sum[0]   core_clk  budget   407.0  block leaves   623.7  top part   331.5  slack   292.2  ok
    combiner out  cmb_ready    core_clk  budget   407.0  block leaves   590.1  top part    69.0  slack   464.3  ok
    ahb      in   hwdata[0]    hclk      budget  2000.0  block leaves  3501.0  top part    96.5  slack  3404.5  ok
    ahb      out  hrdata[0]    hclk      budget  2000.0  block leaves  3297.1  top part     1.1  slack  3265.3  ok
    test     in   scan_in[0]   scan_clk  budget  4000.0  block leaves  9520.0  top part   123.9  slack  9396.1  ok
    test     out  scan_out[0]  scan_clk  budget  4000.0  block leaves  9624.2  top part    18.2  slack  9563.1  ok

The abstract part found no pin off its edge, VDD and VSS on M9 only, and
M1 to M8 blocked over the whole block.

``make handoff-check-negative`` gave a LEF with ``rx_data[0]`` moved to the
north edge, and the shift model in place of the functional one. Both
failed::

    FAIL LEF: rx_data[0] is on the north edge, expected south
    FAIL handoff_check: 1 faults
    FAIL rx: no path through u_block/rx_data[0] from link_clk to link_clk
    FAIL tx: no path through u_block/tx_data[0] from link_clk to link_clk
    FAIL combiner: no path through u_block/cmb_sum[0] from core_clk to core_clk
    FAIL combiner: no path through u_block/cmb_ready from core_clk to core_clk
    FAIL ahb: no path through u_block/hwdata[0] from hclk to hclk
    FAIL ahb: no path through u_block/hrdata[0] from hclk to hclk
    FAIL handoff_check: 6 faults

Note that on the mean-arrival groups the "block leaves" column of an input
includes the model's insertion delay, so the check shows that each budget
fits, not that the model equals the block's own SDC to the picosecond.

Open
----

The shift-mode gap above stays open. A copy of the kit's sequential views
without the ICG's ``when`` condition would let these sessions and the shift
model see the gated trees. The scan DEF has been written and checked by
count (11,207 flops and 33 lockup latches with 0 bits), but it has
not been read by a test tool. Power views and a chip-level flat timing run
are outside this record.

Later corrections
-----------------

Two statements above were found wrong later. The shift model is complete,
and the test ports are the ones a flat run leaves untimed: ``shift_model.rst``
has the timer's report lines. The hand-off check's figures above predate the
change that places each register of its small top beside its block pin. At
8 lanes the placer had pulled the combiner register towards the top's own
port, and that wire alone took more than the 407 ps budget.
