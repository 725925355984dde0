Runs
====

Each row is a run of the flow that decided something. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% on-chip variation, the setup uncertainty
of each clock and ideal clocks, on the scan netlist after detailed
placement. Slacks are in ps; areas are the LEF areas of the logic cells, in
square microns.

=================== ============ ======== ========= ======== ======== ========= ========= =========
Run                 Stage        core_clk link_clk  hclk     TNS      Hold      Overflow  Area
                                 WNS      WNS       WNS                         (global)
=================== ============ ======== ========= ======== ======== ========= ========= =========
clock_mux_as_rtl    synthesis    -720     -1074     -740     n/a      n/a       n/a       8,836
first_placement     detailed     +36.5    +307.2    +1264.5  0        +27.6     0.099     10,193
                    placement
=================== ============ ======== ========= ======== ======== ========= ========= =========

No run has reached clock tree synthesis or routing yet, so no DRC count is
recorded.

Records
-------

- ``clock_mux_as_rtl.rst``: the RTL's clock mux lets scan_clk reach every
  register in functional mode.
- ``first_placement.rst``: first synthesis, floorplan, scan insertion and
  placement of the complete RTL.
