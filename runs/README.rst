Runs
====

Each row is a run of the flow that decided something. The rows up to
third_route are at ``LANES`` = 8 before the RTL freeze, and the rows marked
(x8) are the derivative ``organza_psl_x8``. Slacks are in ps,
at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip variation and the
setup uncertainty of each clock; hold is the worst at FF or SS. Placement
rows use ideal clocks, later rows the built trees. Area is the LEF area of
the logic cells in square microns, taps and fill left out. DRC counts the
router's markers on the final database.

=============== ============ ======== ======== ===== ====== ======== ===== ========
Run             Stage        core_clk link_clk TNS   Hold   Overflow DRC   Area
                             WNS      WNS
=============== ============ ======== ======== ===== ====== ======== ===== ========
clock_mux_as    synthesis    -720     -1074    n/a   n/a    n/a      n/a   8,836
_rtl
first_placement detailed     +36.5    +307.2   0     +27.6  0        n/a   10,193
                placement
first_route     routed,      +60.6    +118.9   0     +7.1   0        6     n/a
(abutted)       ECO
first_route     routed,      +60.6    +118.9   0     +7.1   0        0     n/a
(gap)           ECO
second_route    whole        +34.7    +113.2   0     +8.2   0        0     10,650
                sign-off
third_route     whole        +72.5    +122.9   0     +8.2   0        0     10,644
                sign-off
six_lanes       routed,      +68.5    +136.9   0     +8.2   0        0     n/a
                ECO
ir_grid (x1)    routed,      +35.4    +111.2   0     +6.2   0        0     n/a
                ECO
signoff_six     whole        +41.8    +113.1   0     +7.3   0        0     9,333
_lanes          sign-off
release_1_0     whole        +41.8    +113.1   0     +7.3   0        0     9,333
                sign-off,
                release
eight_lanes     routed,      +42.6    +86.3    0     +7.1   0        0     n/a
(x8)            ECO
signoff_eight   whole        +35.8    +88.1    0     +7.0   0        0     10,721
_lanes (x8)     sign-off
release_1_1     whole        +41.8    +113.1   0     +7.3   0        0     9,333
                sign-off,
                release
release_1_1     whole        +35.8    +88.1    0     +7.0   0        0     10,721
(x8)            sign-off,
                release
eco_revision2   ECO, whole   +41.8    +85.2    0     +7.3   0        0     9,339
                sign-off
eco_revision2   ECO, whole   +35.6    +88.1    0     +7.0   0        0     10,727
(x8)            sign-off
release_1_2     ECO, whole   +41.8    +85.2    0     +7.3   0        0     9,339
                sign-off,
                release
release_1_2     ECO, whole   +35.6    +88.1    0     +7.0   0        0     10,727
(x8)            sign-off,
                release
spare_cells     spare cells  +39.7    +80.1    0     +7.5   n/a      0     9,420
spare_cells     spare cells  +42.6    +86.3    0     +7.1   n/a      0     10,821
(x8)
eco_revision3   metal-only   +39.7    +80.1    0     +7.5   n/a      0     9,420
                ECO
eco_revision3   metal-only   +42.6    +86.3    0     +7.1   n/a      0     10,821
(x8)            ECO
eco_revision3   metal-only   +41.8    +85.1    0     +7.3   n/a      0     9,420
_corrected      ECO, whole
                sign-off
eco_revision3   metal-only   +35.8    +88.1    0     +7.0   n/a      0     10,821
_corrected (x8) ECO, whole
                sign-off
revision4_lp    whole        +67.7    +90.8    0     +7.2   0        0     9,295
                sign-off
release_1_4     metal-only   +41.8    +85.1    0     +7.3   n/a      0     9,420
                ECO, whole
                sign-off,
                release
release_1_4     metal-only   +35.8    +88.1    0     +7.0   n/a      0     10,821
(x8)            ECO, whole
                sign-off,
                release
release_1_4     whole        +67.7    +90.8    0     +7.2   0        0     9,295
(lp)            sign-off,
                release
revision5       whole        +62.7    +100.6   0     +7.7   10       0     9,425
(rev5)          sign-off
revision5       whole        +86.3    +86.4    0     +6.7   16       0     10,526
(x8_rev5)       sign-off
revision5       whole        +48.8    +87.9    0     +7.4   8        0     9,388
(lp_rev6)       sign-off
release_1_5     whole        +62.7    +100.6   0     +7.7   10       0     9,425
(rev5)          sign-off,
                release
release_1_5     whole        +86.3    +86.4    0     +6.7   16       0     10,526
(x8_rev5)       sign-off,
                release
release_1_5     whole        +48.8    +87.9    0     +7.4   8        0     9,388
(lp_rev6)       sign-off,
                release
=============== ============ ======== ======== ===== ====== ======== ===== ========

Records
-------

- ``clock_mux_as_rtl.rst``: the RTL's clock mux lets scan_clk reach every
  register in functional mode.
- ``first_placement.rst``: first synthesis, floorplan, scan insertion and
  placement of the complete RTL.
- ``first_route.rst``: first clock tree, routing, ECO and GDS, and the first
  whole sign-off.
- ``second_route.rst``: the layout with port buffers and the controllers'
  own clock buffer, and the second whole sign-off.
- ``third_route.rst``: the layout with the test bypass from kit cells and
  the scan_out buffers, and the third whole sign-off.
- ``six_lanes.rst``: the first layout at ``LANES`` = 6, its floorplan and
  the pin spacing that the new outline needs.
- ``ir_grid.rst``: the split of the static IR drop by part of the grid, and
  the grid with dense top straps and macro grids that brings it under 2%.
- ``signoff_six_lanes.rst``: the closing whole sign-off at 6 lanes, with
  ``--record``: SIGNOFF PASS.
- ``handoff_views.rst``: the hand-off views and the slack comparison of the
  stand-alone SDCs.
- ``release_1_0.rst``: the release build from a clean checkout, with the
  release bars: SIGNOFF PASS.
- ``eight_lanes.rst``: the derivative's floorplan, placement and route.
- ``signoff_eight_lanes.rst``: the derivative's whole sign-off, with
  ``--record``: SIGNOFF PASS.
- ``shift_model.rst``: why a flat run of the block in the timer loses the
  rising ``scan_clk`` edge at the clock controllers' gates, and why the
  shift model is complete.
- ``release_1_1.rst``: the release build of both levels from a clean
  checkout, with the release bars: SIGNOFF PASS at both, and their hand-off
  views.
- ``eco_revision2.rst``: revision 2, the interrupt change as an ECO on the
  routed databases of releases 1.0 and 1.1: cells and nets changed, slack
  before and after, the new flops' chain positions and pictures of the ECO
  region. The link_clk WNS of these rows and of ``release_1_2`` is the
  worst of the three modes at SS (capture), read from the timing reports of
  the 1.3 release build, whose revision 2 layouts are those of 1.2 to the
  byte. The 6-lane rows of revision 1 give the functional mode's figure
  (+113.1 ps) instead.
- ``release_1_2.rst``: the release build from a clean checkout: revision 1
  of both levels equal to its releases, revision 2 of both levels with the
  release bars, SIGNOFF PASS at all four levels, and the hand-off views of
  revision 2.
- ``spare_cells.rst``: the spare-cell layouts, with 64 and 74 clusters of
  spare cells in the routed layouts of revision 2: where each cluster
  stands, the nets that the router rerouted and the reason for the reroute
  goals, slack before and after, and pictures. The slacks of these rows and
  of revision 3 are the stage's own, the worst of the three modes, until
  their sign-off runs.
- ``eco_revision3.rst``: revision 3, the AHB-Lite fix after ``hresetn`` made
  by rewiring five spares on the spare-cell layouts: spares used, nets
  rerouted under held wiring, slack before and after, the timing exception
  of ``hreadyout``, the mask list, the proof and bench runs on the routed
  netlists, and pictures.
- ``eco_revision3_corrected.rst``: revision 3 corrected at both levels, a
  pending flop on a spare so that every fall of ``hreadyout`` is timed from
  ``hclk``: spares used, nets rerouted, the new paths' slack in every mode,
  the window cases in both fabrics on the RTL of 1.3 and of the correction
  and on the routed netlists, the release of ``hresetn`` with SS and FF
  delays, and the ``hresetn`` arcs of the hand-off Liberty of 1.3 and of the
  correction. Its rows give the worst of the three modes at SS from the
  sign-off runs' timing reports.
- ``release_1_3.rst``: the release build of eight levels from a clean
  checkout, with the release bars: SIGNOFF PASS at all eight, and the
  hand-off views of the spare-cell layouts and revision 3.
- ``power_lp.rst``: the workload power of ``organza_psl`` at 1.3 split by
  macro kind, macro clock pin and logic, with each macro clock's enable
  rate, the reason for revision 4.
- ``revision4_lp.rst``: revision 4, ``organza_psl_lp``, laid out from
  synthesis with a clock gate at each macro clock pin: the gates with their
  loads and slews, the enables' slack, skew and insertion with and without
  the gates, slack by mode and corner, IR drop, power before and after, the
  tests of held read data and the late-gate fault case, and a picture with
  the gates marked.
- ``release_1_4.rst``: the release build of nine levels from a clean
  checkout, with the release bars: SIGNOFF PASS at all nine, every final
  DEF equal to its checksum, the first attempt that stopped on the revision
  4 chain's race, and the hand-off views of the corrected revision 3 and
  revision 4. The rows ``release_1_4`` are the corrected revision 3 at both
  lane counts and revision 4 in that build.
- ``revision5.rst``: revisions 5 and 6, one RTL change that mends the
  ``HEAD`` switch, the overflow cut, the interrupt events and the FIFO
  flush, laid out from synthesis at both lane counts and with the macro
  clock gates: causes and mends, the new cases on the sources of revisions
  3 to 6, the flush sweep of revision 1 and of the new levels, the stitching
  and chain-tracer fixes, and the sign-off figures. The rows ``revision5``
  are its three sign-off runs, with core_clk, hold and area from the
  sign-off and link_clk and overflow (tracks of the last global-routing
  pass) from the flow.
- ``release_1_5.rst``: the release build of five levels from a clean
  checkout, with the release bars: SIGNOFF PASS at all five, every final
  DEF equal to its checksum, every own check passed, the first attempt that
  stopped on a race between two chains over the patched sources, and the
  hand-off views of revisions 5 and 6 with the chain-tracer fix that they
  needed. The rows ``release_1_5`` are the three new levels in that build;
  their final DEFs are those of the ``revision5`` rows, so link_clk and
  overflow are the same.
