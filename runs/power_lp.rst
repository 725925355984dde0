Workload power of organza_psl at release 1.3, the reason for revision 4
=======================================================================

At release 1.3, ``organza_psl`` takes 146.17 mW on the sign-off workload at
TT, and 112.29 mW of it is in the 20 macros. Their Liberty views charge
1.345 pJ on every edge of a macro clock pin, whether or not the macro is
enabled, and every one of the 28 macro clock pins sees every edge of its
clock. That clock-pin energy alone is 76.31 mW, more than half the block,
while a history SRAM is enabled in one core cycle of six when traffic
flows. This is why revision 4 (``organza_psl_lp``) puts a clock gate at each
macro clock pin after the RTL freeze (see the design plan, Revision 4, the low-power
block).

All figures below come from the sign-off run of ``organza_psl`` in the 1.3
release build (``build/signoff/organza_psl``, verdict PASS, workload of
7,766.2 ns at a ``core_clk`` period of 0.904224 ns). The tables are copied
from ``build/power_split.txt``, which ``make power-split`` writes with
``scripts/power_split.py``.

How the split is made
---------------------

The script reads the run's power table (``power/instances.tsv``, watts by
instance), the macro Liberty files that the power run read (named in
``power/power.tcl``), the pin activity of the workload
(``activity/activity.tcl``, edges per second and fraction of time high for
each pin) and the run's ``report.json``. The specification's estimates
(3.0, 0.5 and 1.5 mW per instance of the 256x128, 256x64 and register-file
macros) come from ``[power] macro_mw`` of the limits file and are added per
instance, as the sign-off does.

The clock-pin power of a macro is taken from its Liberty view: the mean of
the rise and fall energy of the clock pin times the pin's edges per second.
The tables are flat in slew, so no slew is needed, and the script stops on
a table that is not. We do not split the instance's internal power between
its pins. The Liberty figure is a check on it instead, since the clock pins
must stay below the instance's internal power (76.31 of 76.50 mW here, the
rest being the 0.013 pJ of each signal pin edge).

The enable rate of a pin is the fraction of time that its enable pin is
high (``ce_in`` for the ``clk`` of an SRAM, ``wen_in`` for ``wclk`` and
``ren_in`` for ``rclk`` of a register file). For an enable driven from the
macro's own clock domain, this is also the fraction of its clock cycles with
the enable high. The recoverable power of a pin is its energy per edge times
the edges that fall in cycles with the enable low, that is, the pin's edges
minus its clock's edges times the enable rate. On the gated revision 4 the same formula gives what is
still left to recover.

Logic cells are grouped by master first and by name after:

* tap and fill cells: ``TAPCELL``, ``FILLER`` and ``DECAP`` masters
* clock gates: ``ICG`` masters, including those of revision 4
* sequential cells: ``DFF``, ``SDF``, ``DLL``, ``DHL`` and ``ASYNC_DFF``
  masters, the controllers' own flops included
* clock buffers: the tree builder's ``clkbuf_*``, the ``sram_clock*``
  buffers beside the macro clock pins, the ``tx_clock*`` buffers of the TX
  port registers and the ``core_clk_controller*`` and
  ``link_clk_controller*`` buffers of the controllers' flops
* clock controllers: the remaining cells of ``u_core_occ``, ``u_link_occ``
  and ``u_hclk_mux``
* combinational cells: everything else

The script fails, with the difference, when the macros and the logic miss
the run's ``power_mw`` by more than 0.1 mW. It also fails on a missing file,
on a line of the power table or the activity that it cannot parse, and on a
macro pin without activity.

Split at release 1.3
--------------------

Macros by kind, in mW. The Liberty column is the sign-off's own power of
the instances, before the estimates are added:

================= ============ ===== ======== ========= ======= ======= ========= =======
Kind              Units        Count Internal Switching Leakage Liberty Estimates Total
================= ============ ===== ======== ========= ======= ======= ========= =======
fakeregfile_64x64 RX, TX FIFOs 8     40.704   0.076     1.031   41.811  12.000    53.811
fakeram_256x128   alignment    6     17.922   0.135     0.773   18.831  18.000    36.831
fakeram_256x64    history      6     17.873   0.007     0.773   18.653  3.000     21.653
All macros                     20    76.499   0.217     2.578   79.295  33.000    112.295
================= ============ ===== ======== ========= ======= ======= ========= =======

Macro clock pins by group. Every pin of a group has the same rates to four
digits, and every pin sees all of its clock's edges. A ``core_clk`` pin
takes 2.975 mW and a ``link_clk`` pin 2.101 mW:

========= ====== ======== ==== ====== ====== ===== ========= ===========
Unit      Pin    Clock    Pins Of     Enable Rate  Pin power Recoverable
                               clock                mW        mW
                               edges
========= ====== ======== ==== ====== ====== ===== ========= ===========
history   clk    core_clk 6    1.000  ce_in  0.140 17.849    15.355
alignment clk    core_clk 6    1.000  ce_in  0.419 17.849    10.368
RX FIFO   wclk   link_clk 4    1.000  wen_in 0.643 8.406     3.003
RX FIFO   rclk   core_clk 4    1.000  ren_in 0.454 11.899    6.496
TX FIFO   wclk   core_clk 4    1.000  wen_in 0.454 11.899    6.496
TX FIFO   rclk   link_clk 4    1.000  ren_in 0.643 8.406     3.003
All                       28                       76.308    44.720
========= ====== ======== ==== ====== ====== ===== ========= ===========

Logic, in mW:

============================== ======= ======== ========= ======= ======
Group                          Count   Internal Switching Leakage Total
============================== ======= ======== ========= ======= ======
Clock buffers                  344     1.654    4.559     0.009   6.222
Clock gates (ICG)              4       0.001    0.000     0.000   0.001
Clock controllers, hclk mux    12      0.004    0.006     0.000   0.010
Clock tree                     360     1.659    4.565     0.009   6.233
Sequential cells               11,262  16.127   1.797     0.013   17.936
Combinational cells            52,379  3.115    6.567     0.021   9.703
Tap and fill cells             540,550 0.000    0.000     0.000   0.000
All logic                      604,551 20.901   12.929    0.042   33.872
============================== ======= ======== ========= ======= ======

The clock tree, sequential and combinational totals equal the sign-off's
``clock_power_mw``, ``sequential_power_mw`` and ``combinational_power_mw``
(6.233, 17.936 and 9.703 mW) to the last digit shown, so the name patterns
and the sign-off's own grouping agree. The end of the report::

    macros with estimates  112.295
    logic                   33.872
    total                  146.167
    sign-off power_mw      146.167
    difference              +0.000
    Recoverable at the macro clock pins: 44.720 mW, leaving 101.447 mW before the clock gates' own power
    PASS power split

Enable rates against the plan
-----------------------------

The plan's rates, as the design review corrected them (rows 34 and 36), are
those of sustained traffic. The workload window runs from time zero to the
end of the test, 7,766.2 ns, and ``cmb_valid`` is high for 83.83% of it
(6,510.4 ns in a single stretch). Every measured enable rate is the plan's rate times 0.8383 to
four digits. That is what the plan's rates while traffic flows, and no
access in the other 1,255.8 ns, would give:

============== ======== ======== ================ ====================== =============
Pin            Enable   Clock    Measured, whole  Measured, divided by   Plan
                                 workload         0.8383
============== ======== ======== ================ ====================== =============
history clk    ce_in    core_clk 13.97%           16.67%                 2 of 12
alignment clk  ce_in    core_clk 41.91%           50.00%                 about half
RX wclk        wen_in   link_clk 64.28%           76.68%                 77%
RX rclk        ren_in   core_clk 45.41%           54.17%                 54%
TX wclk        wen_in   core_clk 45.41%           54.17%                 54%
TX rclk        ren_in   link_clk 64.28%           76.68%                 77%
============== ======== ======== ================ ====================== =============

The sign-off averages power over the whole window, so the revision 4 run on
the same workload will recover the power of the idle part as well. The
expected recovery therefore uses the measured rates, and it is larger than
the plan's:

================== ============= ================= =============== ======
Macros             Clock-pin mW  Recoverable mW,   Same formula,   Plan
                                 measured rates    plan's rates
================== ============= ================= =============== ======
History SRAMs      17.849        15.355            14.874          14.9
Register files     40.610        18.998            14.814          14.8
Alignment banks    17.849        10.368            8.924           8.9
All                76.308        44.720            38.613          38.6
================== ============= ================= =============== ======

With the plan's rates the formula gives the plan's figures, and 146.17 mW
less 38.61 mW leaves 107.55 mW, which the plan puts at about 108 mW with the
gates' own power. With the measured rates the block should come to
101.4 mW plus the clock gates' own power, well inside the 115 mW goal. The 1.3 run has no measure of the gates' power. As a scale, the
28 ``sram_clock`` buffers that drive the macro clock pins now take 0.505 mW
in all.

Checks
------

``make power-split`` ran on the 1.3 run and passed. The script was also run
by hand on the 1.3 run of revision 3 (``build/signoff/organza_psl_eco2``),
whose total of 146.085 mW it matched as well (44.914 mW recoverable).
``make power-split-negative`` plants three faults in a scratch folder of
links to the real run, and the script failed on each:

::

    FAIL power split: /tmp/tmp.sI8dCqzded/cut/power/instances.tsv:1000: cannot parse 'FILLER_0_326\tFILLER_ASAP7_75'
    FAIL power split: cannot read /tmp/tmp.sI8dCqzded/missing/activity/activity.tcl: No such file or directory
    FAIL power split: total 147.367 mW differs from the sign-off's 146.167 mW by +1.200 mW

The first is the power table cut short in its 1,000th line, the second a run
without its activity, and the third the 256x64 estimate raised from 0.5 to
0.7 mW, which the total check catches at 1.2 mW.

Not run or not checked
----------------------

No power analysis, simulation or sign-off was run for this record. The
figures are those that the 1.3 sign-off wrote, read from its folder. The
script reads the macro Liberty files but not the kit's cell Liberty, so
the clock gates' own power is not estimated. It takes the clock of each macro
pin from the RTL (the RX FIFO writes on ``link_clk`` and reads on
``core_clk``, the TX FIFO the reverse, every SRAM on ``core_clk``) and only
checks that no pin toggles faster than that clock. The sign-off does not
count glitches, and neither does this split. Where in the window the
1,255.8 ns without traffic falls was not looked at.

Revision 4
----------

Figures of organza_psl_lp follow its sign-off run.
