Organza-PSL test protocol
=========================

Organza-PSL has three functional clock domains and one scan clock. In test
mode (``test_mode`` = 1) every register runs from ``scan_clk`` while the
chains shift, and at-speed capture takes its pulses from the functional
clocks themselves. Two on-chip clock controllers (``psl_occ``) make these
pulses, one beside the ``core_clk`` pin and one beside the ``link_clk`` pin.
The ``hclk`` domain has no controller. A test multiplexer puts ``scan_clk`` on
its tree for the whole of test mode, so it captures on a pulse of
``scan_clk``.

How a controller works
----------------------

Each controller has two legs joined by an OR gate. On the scan leg,
``scan_clk`` passes a clock gate whose enable is ``scan_en``. The gate
latches ``scan_en`` while ``scan_clk`` is low and holds it while
``scan_clk`` is high, so a scan pulse is always whole. A second latch holds
the same value, and when it goes low we say that the scan leg has closed.
The controller synchronizes that closing into its functional clock through
two flops, detects the edge and then opens the functional leg's clock gate
for exactly two functional pulses. The two legs are never open together.

The wait that the tester must leave follows from the flops. Counting rising
edges of the functional clock after the scan leg closes:

======= ================================================================
Edge    What happens
======= ================================================================
E1      The first synchronizer flop takes the closed leg. This edge comes
        within one period, or one period later if the flop resolves late.
E2      The second synchronizer flop takes it.
E3      The edge detector fires, and the functional gate opens in the low
        phase after E3.
E4      First functional pulse (launch)
E5      Second functional pulse (capture). The gate closes after it.
======= ================================================================

The second pulse therefore ends at most 6.5 functional periods after the
scan leg closes: up to 2 periods to E1, 3 more to E5 and its high phase of
half a period. That is 5.88 ns for ``core_clk`` (904.224 ps) and 8.32 ns for
``link_clk`` (1,280 ps). The link controller sets the wait.

Protocol
--------

``core_clk`` and ``link_clk`` must run at their functional periods for the
whole of test mode, because they make the capture pulses. The controllers'
flops have no reset and clear themselves within four functional periods of
running clock with ``scan_en`` high.

#. With ``scan_clk`` low and ``scan_en`` high, ``test_mode`` rises. The
   multiplexers that it switches are static, so the registers hold no
   defined value until the first load. At least one ``scan_clk`` period
   (10 ns) then passes before the first shift pulse.
#. Shift: ``scan_en`` stays high and ``scan_clk`` pulses at 100 MHz. Every
   register in the block, ``hclk`` domain included, shifts on each rising
   edge.
#. ``scan_en`` falls 4 ns after the rise of the last shift pulse. The scan
   leg closes at the following fall of ``scan_clk``, 5 ns after that rise.
#. The next ``scan_clk`` cycle stays empty, with no pulse. Meanwhile each
   controller sends its two functional pulses.
#. The capture pulse of ``scan_clk`` rises 20 ns after the rise of the last
   shift pulse. It reaches the ``hclk`` registers only, because the scan legs
   of both controllers are closed.
#. ``scan_en`` rises 4 ns after the rise of the capture pulse. The scan legs
   open at the next fall of ``scan_clk``.
#. Shift resumes with the first unload pulse 30 ns after the rise of the last
   shift pulse, and the unload of one pattern is the load of the next.

To leave test mode, ``test_mode`` falls with ``scan_clk`` low, and the three
resets follow, as the Organza-PSL integration notes say (section Test).

The waveform below counts time from the rise of the last shift pulse. The
controller outputs (``core_clk out``, ``link_clk out``) are the clocks at the
roots of the two trees, and ``hclk out`` is the root of the ``hclk`` tree.
The functional pulses are not to scale. They are drawn where they fall at
the latest.

::

                   last shift   empty  capture    first
                   pulse        cycle  pulse      unload
  scan_clk      \____/~~~~\______________/~~~~\____/~~~~\
  scan_en       ~~~~~~~~~\___________________/~~~~~~~~~~~
  scan leg      ~~~~~~~~~~\___________________/~~~~~~~~~~
  core_clk out  \____/~~~~\__/\/\__________________/~~~~\
  link_clk out  \____/~~~~\_____/\/\_______________/~~~~\
  hclk out      \____/~~~~\______________/~~~~\____/~~~~\
                |    |    |    |    |    |    |    |    |
               -5    0    5    10   15   20   25   30   35 ns

The two functional pulses of a controller are consecutive periods of its
clock. The registers launch on the rising edge of the first pulse and
capture on the rising edge of the second, so every path inside ``core_clk``
or ``link_clk`` is tested at its own period. The pulses of the two
controllers have no fixed phase to each other, and the paths between domains
carry timing exceptions in capture, so the patterns must not rely on a
capture across domains.

Timing numbers
--------------

==================================================== ====================================
Quantity                                             Value
==================================================== ====================================
``scan_clk`` period and high phase                   10 ns, 5 ns
Change of ``scan_en``, ``scan_in``, ``test_mode``    4 ns after a rise of ``scan_clk``
Fall of ``scan_en`` for capture                      4 ns after the rise of the last
                                                     shift pulse
Empty ``scan_clk`` cycles before the capture pulse   1
Rise of the capture pulse                            20 ns after the rise of the last
                                                     shift pulse
Rise of ``scan_en``                                  24 ns, 4 ns after the rise of the
                                                     capture pulse
Wait from the leg's closing to the capture pulse     at least 6.5 ``link_clk`` periods
                                                     (8.32 ns), plus 1.5 ns for
                                                     ``scan_en`` to reach the gates
Functional pulses per capture                        2 on ``core_clk``, 2 on ``link_clk``
Spacing of the two functional pulses                 one period, rising edge to rising
                                                     edge (904.224 ps and 1,280 ps)
Second functional pulse ended                        by 11.4 ns (core) and 13.9 ns (link)
Pulses on the ``hclk`` tree per capture              1, the capture pulse
``scan_en`` high between two captures                at least 4 ``link_clk`` periods
                                                     (5.12 ns)
==================================================== ====================================

The end of the functional pulses is taken at SS, where ``scan_en`` reaches
the gates 1.5 ns after its pin. The leg then closes at 5.5 ns rather than
5 ns, and the last link pulse has ended 6.5 periods later, at 13.9 ns. The
capture pulse at 20 ns leaves 6.1 ns of margin.

When ``scan_en`` may change
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The test ports are timed for a change 4 ns after the rise of ``scan_clk``
(40% of its period), and that is where the tester should change them. The
controllers alone allow more. Because the scan gate latches ``scan_en``
while ``scan_clk`` is low, a change in the high phase takes effect at the
next fall, and a change in the low phase at once. Neither can cut a pulse.
What the controllers need is that the change reaches both gates before the
next rise. ``scan_en`` takes up to 1.48 ns at SS (0.66 ns at FF) from its
pin to the gates and the latches beside them in ``organza_psl``, and
0.80 ns (0.35 ns) in ``organza_psl_x8``. The simulation below passes for
changes 0.5, 4, 6 and 8 ns after a rise at both levels. A change 1 ns before
a rise comes too late for ``organza_psl`` at SS, and the first unload pulse
is lost. A change 0.1 ns before a rise is too late at both levels.

Netlist simulation
------------------

``tools/occ_sdf_sim.sh`` checks the protocol on the routed block with its
cell and wire delays (``make occ-sdf``, with ``LEVEL=organza_psl_x8`` for
the derivative). It copies the routed netlist and database from ``build/be``
into ``build/occ_sdf`` (under ``build/organza_psl_x8`` for the derivative),
extracts the parasitics of the routed
metal (``tests/occ/occ_extract.tcl``) and has OpenSTA write SDF at SS and at
FF from the kit's libraries of that corner (``tests/occ/occ_write_sdf.tcl``).
``tests/occ/occ_cone.py`` then cuts both controllers, the ``hclk`` test
multiplexer and everything that drives them back to the pins (90 cells, the
``scan_en`` and ``scan_clk`` buffer trees included) out of the routed
netlist, keeps the SDF entries of those cells and wires, and writes the
kit's cell models at 1 ps resolution. The simulator runs
``tests/occ/occ_sdf_tb.sv`` on that netlist with the late delays at SS and
the early delays at FF, with the timing checks of the cells on.

The testbench runs the protocol above: functional mode first, test mode
entered as in step 1, eight shift pulses, then 64 captures. The captures
move ``scan_en`` 0.5, 4, 6 or 8 ns after the rise of ``scan_clk``, and each
starts at its own phase of the functional clocks, so the closing of the scan
leg falls in every eighth of both functional periods. It checks, at each
controller output:

* exactly two functional pulses per capture, one functional period apart,
  after the scan leg has closed and before the capture pulse
* every high phase a whole scan or functional high phase and no low phase
  shorter than the functional one, within 30 ps
* no unknown level, and no scan pulse lost or added around a capture
* on the ``hclk`` tree, one pulse per capture and none of ``hclk`` itself

The runs of 23 December 2026 on the routed layouts of both levels (the
6-lane one of release 1.0, and the derivative's of ``runs/eight_lanes.rst``)
gave:

============================================ ================= ================= ================= =================
Result                                       6 lanes, SS       6 lanes, FF       8 lanes, SS       8 lanes, FF
============================================ ================= ================= ================= =================
Functional pulses, core and link             128 and 128       128 and 128       128 and 128       128 and 128
Shift pulses at each output                  392               392               392               392
``core_clk`` high phases in test mode        449 to 455 ps     450 to 454 ps     450 to 455 ps     451 to 454 ps
``link_clk`` high phases in test mode        635 to 640 ps     639 to 641 ps     634 to 638 ps     637 to 641 ps
Narrowest low phase, core and link           449 and 640 ps    450 and 640 ps    449 and 642 ps    450 and 639 ps
Leg closed (at the pins) to last pulse ended 6.03 and 8.57 ns  5.46 and 7.74 ns  5.70 and 8.19 ns  5.29 and 7.57 ns
``scan_en`` pin to the gates and latches     1.48 ns           0.66 ns           0.80 ns           0.35 ns
Timing check violations                      0                 0                 0                 0
Result                                       BENCH PASS        BENCH PASS        BENCH PASS        BENCH PASS
============================================ ================= ================= ================= =================

SS runs take the late delays and FF runs the early ones.

Two cases must fail, and do. In the first the core controller's enable is
taken from one window flop alone, so it counts one pulse (161 errors, every
capture short of a pulse). In the second the tester moves ``scan_en``
9.9 ns after the rise of ``scan_clk``, 0.1 ns before the next rise, which
this protocol does not allow (32 errors at each level, a shift pulse lost in
each of 16 captures). It moved ``scan_en`` at 9 ns until the derivative's
layout, whose faster ``scan_en`` tree took that change in time.

Some things are not covered. The first synchronizer flop samples an
asynchronous input, and its setup and hold checks are left out of the SDF,
so the model never resolves late. The 6.5-period bound covers that case on
paper only. Test-mode entry is run but not checked, the return to
functional mode is not run, and no typical corner or tester skew was
simulated. The delays belong to this layout, and
the run must be repeated on every new one.
