Third routed layout and third whole sign-off
============================================

This layout was built from commit ``ec1a114``: the reset synchronizer's
test bypass from kit cells, a buffer on each scan_out port, and a design
repair in the ECO round. The whole sign-off ran on it on 23 December 2026
from 02:45 UTC on 8 cores.

Result
------

Every failure of the second run except the static IR drop is closed:
structure, bench, crossings and electrical now pass, and their pending
rows were removed. Excerpts::

    PASS  slack        63 of 63 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 7.0183 % (at most 2), 49.1 mV at u_link_tx.u_fifo.g_bank[2].u_regfile.u_macro
          fail drop/VSS: 5.662 % (at most 2), 39.6 mV at u_link_tx.u_fifo.g_bank[0].u_regfile.u_macro

The router's timing after the ECO round was +72.4 ps setup and +21.4 ps
hold on core_clk at SS, and +8.3 ps hold at FF. The ECO round added 188
cells, most of them from the design repair of the long hold-buffer wires.

Open
----

The static IR drop stays open. It is worst at the TX FIFO register files
on the south edge, where the macro grid reaches the M9 straps through few
vias, and 132 mW of the 172.5 mW workload power is in the macros (the
specification's estimates plus the typical-only Liberty views). The next
step is a denser macro grid with more M5 straps and vias over the register
files; it has not been tried. runs/signoff.csv has not been written, so the
record check stays open too.
