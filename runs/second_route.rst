Second routed layout and second whole sign-off
==============================================

This layout was built from commit ``ae788c2``: the alignment fix for a
replaced partial head block, the history write-back as a loop, a buffer on
every port, and the clock controllers' flops behind their own buffer. The
whole sign-off ran on it on 23 December 2026 from 01:41 UTC, in 35 minutes
on 8 cores.

Result
------

SIGNOFF FAIL, with 23 checks passed. Slack, clocks, sdc, constrained,
exceptions, routing, DRC, LVS, equivalence, rtl, gatesim, coverage and
mutants all passed. Excerpts::

    PASS  slack        63 of 63 items passed
    PASS  clocks       27 of 27 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  electrical   15 of 19 items passed
          fail slew/func/SS: 7 pins over; worst hold13467/Y 0.4202 ns (at most 0.32)
          fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], ...
    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 7.0167 % (at most 2), 49.1 mV at u_link_tx.u_fifo.g_bank[2].u_regfile.u_macro
          fail drop/VSS: 5.6904 % (at most 2), 39.8 mV at u_link_tx.u_fifo.g_bank[0].u_regfile.u_macro
    FAIL  crossings    9 of 10 items passed
          fail reset/core_rst_n: core_rst_n to u_core_regs.cfg_ack: stage 1 of 2 ...
    FAIL  structure    6 of 7 items passed
          fail latch: 2 latches not listed: u_core_occ.scan_open, u_link_occ.scan_open
    FAIL  bench        17 of 18 items passed
          fail clock/scan_clk: period_ns is null; the runs applied 10.0 ns

========================= ==============================
Figure                    Value
========================= ==============================
Setup slack, worst        +34.7 ps (capture, SS)
Hold slack, worst         +8.2 ps (FF)
Placed cells              73,031 (taps, fill, decap out)
Cell area                 10,650 um2
Utilization               55.5%
Power, workload           172.5 mW (macros 132 mW)
Wire length               684,233 um
Mutants caught            96.7% of 30, 90% of 20
Coverage                  lines 99.6%, branches 99.0%
========================= ==============================

Diagnosis and fixes
-------------------

- The crossing failure came from the reset synchronizer's test bypass,
  which synthesis merged into the logic behind it, so functional-mode case
  analysis could not cut the raw reset. The bypass is now an inverter and
  an AO22 of the kit.
- The scan_out ports are driven by the AND gates that hold them low outside
  test mode; scan stitching now adds a port buffer beside each pin.
- The slew misses are hold buffers driving long wires; the ECO round now
  runs a design repair before its timing repair.
- The two latches are the controllers' copies of scan_en, now listed with
  their reason, and scan_clk has its 10 ns period in design.json.
- The IR drop was 4.1% when the grid was fed at its 14 M9 pins of each
  rail and is 7.0% when fed from the bumps at a 50 um pitch. The worst
  point is always at the TX FIFO register files, whose macro grid reaches
  the M9 straps through few vias. Closing it needs a denser macro grid and
  more vias there; it is not done yet.

Not checked here: the fixes above, which need another whole run.
