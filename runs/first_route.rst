First routed layout and first whole sign-off
============================================

This run took the complete RTL of commit 236b596 (the clock mux built from
kit cells) through clock tree synthesis, routing, the ECO round and the GDS
merge, and then through the whole sign-off command. It decided the back-end
scripts, the gap between the stacked history macros, and what remains for
sign-off.

Back end
--------

The trees start at the clock controllers, which are moved beside their
pins, and each SRAM clock pin gets a buffer of its own. On the first try
the router found no access point on 4,730 SRAM pins because the macros'
y origins were off the 48 nm M4 track grid; the floorplan now snaps them.
The next try left 6 M4 spacing violations where stacked history macros
abut, with pins of both at the shared edge. A gap of 1.92 um (40 tracks)
between the pairs cleared them.

========================= =========== =========== ==========
Figure                    Abutted     With gap    Limit
========================= =========== =========== ==========
Router violations         6           0           0
Global-route overflow     0           0           0
core_clk insertion        298.6 ps    299.6 ps    350 ps
core_clk skew             28.8 ps     24.6 ps     80 ps
link_clk insertion        228.2 ps    216.1 ps    350 ps
link_clk skew             50.5 ps     21.5 ps     80 ps
TX port registers         182.1 ps    199.8 ps    230 ps
Placed instances          79,628      79,673
Hold buffers              4,000       3,554
========================= =========== =========== ==========

Routed timing of the second try (the router's own extraction, SS and FF,
all three modes repaired together):

========= ============== ============= ============== =============
Clock     Setup SS (ps)  Hold SS (ps)  Setup FF (ps)  Hold FF (ps)
========= ============== ============= ============== =============
core_clk  +60.6          +18.8         +270.0         +7.1
link_clk  +118.9         +24.8         +241.3         +7.2
========= ============== ============= ============== =============

The ECO round on the routed database added 49 cells and rerouted 98 nets.
The stages took 85 s (tree), 103 s (routing), 3 s (finish), 52 s (ECO) and
about 12 s for each GDS, on 8 threads.

Sign-off
--------

The whole sign-off ran on this layout, with an RTL that had meanwhile been
fixed in the alignment buffer (so ``rtl`` and ``gatesim`` compare against
a newer RTL than the layout's). Slack passed in every mode and corner
(63 items), and so did DRC, LVS, placement, grid, power, parasitics,
macros, equivalence with the synthesized netlist and coverage. These
failed:

- ``ir``: 4.09% on VDD and 3.88% on VSS against 2%, at the TX FIFO, with
  the block fed only at its 14 M9 pin shapes of each rail. The chip's
  bumps now feed it (``signoff/organza_psl.bumps.toml``, written by
  ``scripts/bump_sources.py``).
- ``electrical``: 336 ports met logic with no buffer. The flow now puts a
  buffer on every port before global placement.
- ``structure`` and ``crossings``: the lockup latches, the constant
  ``hresp``, the unread AHB-Lite inputs and every crossing were not yet
  listed in the configuration.
- ``mutants``: the unmutated baseline failed because of how the history
  write-back's part-select was read and written back; the write-back is now
  a loop over constant selects.
- ``gatesim`` and ``rtl``: the layout's netlist predates the alignment
  fix.
