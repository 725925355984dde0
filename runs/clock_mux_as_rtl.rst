Clock mux as written in the RTL
===============================

``psl_clock_mux`` selects a clock with ``sel ? clk1 : clk0``. Synthesis builds
each of the three instances (the hclk mux and the mode mux of each clock
controller) as one glitch-free OA222 cell, Y = (!sel | clk1) & (sel | clk0) &
(clk1 | clk0), for example::

    OA222x2_ASAP7_75t_R _29496_ (.A1(~test_mode), .A2(test_clk), .B1(test_mode),
                                 .B2(core_clk), .C1(test_clk), .C2(core_clk))

The third term holds both clocks, so case analysis on test_mode cannot cut
either one. In every mode the hclk registers then see hclk and scan_clk
together, and in shift the core and link registers see their functional
clock beside scan_clk, because it passes the controller's mux directly
instead of through the closed functional gate. The timer times paths
between such clocks as if they were synchronous (functional mode)::

    u_ahb_regs.irq$_DFF_P_/CLK: hclk scan_clk
    hrdata[0] (output)                      9880.00 10542.34 -662.34 (VIOLATED)
    u_ahb_regs.applied_q[0]$_DFFE_PP_/D     9689.14 10282.71 -593.57 (VIOLATED)

Synthesis then takes the clocks as out of reach and relaxes them (link_clk
missed by 1,074 ps and core_clk by 720 ps by its estimate). The early
sign-off run on that netlist passes, since it does not judge slack, but the
whole run would fail setup in every mode.

Fix
---

The wrapper must pass one clock under a constant select. Built from two kit
cells with fixed instance names, for example an INVx2 on the select and an
AO22x2 (Y = clk0 & !sel | clk1 & sel), case analysis cuts the other clock,
and the constraints can name the cell if they ever need to. With that form
in place of the wrapper (kept outside the repository for this run),
synthesis met 904 ps by its estimate, every register saw one clock in each
mode, and the first placement in ``first_placement.rst`` followed. The
wrapper belongs to the RTL and is not changed here.

============================== =============== ===============
Figure                         RTL as written  Two-cell mux
============================== =============== ===============
Synthesis, core_clk estimate   -720 ps         met (+1 ps)
Synthesis, link_clk estimate   -1,074 ps       met
hclk registers' clocks (func)  hclk, scan_clk  hclk
Core registers' clocks (shift) core_clk,       scan_clk
                               scan_clk
Cells                          62,310          62,425
============================== =============== ===============
