# Organza-PSL

Organza-PSL is the compressed partial-sum link engine of a daisy-chained
massive-MIMO uplink chip. Four chips of 16 antennas form a 64-antenna radio;
each chip adds its local per-user partial sums to the block-floating-point
stream from the chip upstream, requantizes the result and forwards it on a
256-bit link. The block is one flat level, `organza_psl`, targeted at ASAP7
with a 1105.92 MHz core clock, 8 lanes and 24 SRAM macros.

![Placed layout](doc/layout.png)

## Status

The figures below come from the whole sign-off run of 23 December 2026 at
01:41 UTC on the layout built from commit `ae788c2`, with the clock-tree
figures from `scripts/clock_report.tcl` on the same routed database. The
block is **not signed off**: that run ended SIGNOFF FAIL, and the open items
stand in [signoff/pending](signoff/pending). Later commits fix four of them
in the RTL and the flow; a whole run has not yet confirmed those fixes.

| Target (specification) | Measured | Met |
|---|---|---|
| core_clk 1105.92 MHz, setup at SS with 5% OCV and 3% uncertainty, every mode | +34.7 ps worst (func +37.3, capture +34.7, shift +48.1) | yes |
| Hold at FF and SS, 8 ps uncertainty | +8.2 ps worst (FF) | yes |
| Throughput, bench workload | 8.8474 G sums/s (goal 8.847) | yes |
| Latency RX header to TX header | 28.16 ns (limit 37.061) | yes |
| Skew per domain | core_clk 29.5 ps, link_clk 13.5 ps, hclk 2.4 ps (limit 80) | yes |
| Insertion delay, controller included | core_clk 300.4 ps, link_clk 180.7 ps (limit 350); TX port registers 179.9 ps (plan 230) | yes |
| SLVT share | about 5% of cells (limit 32%) | yes |
| Scan chains | 16 chains of 794 to 795 flops, 33 lockup latches | yes |
| Utilization at the floorplan | 51.7% of a 292.03 x 182.52 um core (55.5% after routing) | yes |
| Static IR drop per rail | VDD 7.02%, VSS 5.69% (limit 2%) | **no** |
| Slew limits | 7 hold-buffer outputs over 0.32 ns | **no** |
| Placed instances, about 50,000 | 80,649 at LANES = 8 | **no** |
| DRC, LVS, routing | 0 router and deck violations; LVS by metal trace (no device extraction for ASAP7) | yes |
| Coverage, mutants | lines 99.6%, branches 99.0%; mutants 96.7%, control 90% | yes |
| Power (workload, typical, SRAMs estimated) | 172.5 mW, 132 mW of it in the macros | — |

RTL freeze: the RTL is frozen at commit `0fdde48`. From there on an RTL
change needs a reason from a report, a review or a failing test.

## Documents

- [doc/plan.rst](doc/plan.rst): the design plan (specification, clocking,
  budgets, floorplan).
- [doc/interface.rst](doc/interface.rst): everything seen at the ports and
  registers.
- [doc/integration.rst](doc/integration.rst): integration notes for the chip
  team.
- [doc/design_review.rst](doc/design_review.rst): the review table.
- [runs/](runs/): the table of runs and the records of runs that decided
  something.

## Building and testing

The test command is

    make ci

which runs the model and unit tests, the sign-off checks on the sources
(lock, design, bench, mutants, coverage), the flow through global placement with its
equivalence check, the early sign-off on the placed design and the floorplan
check, and ends with a line `N passed, N failed`. `.ci/run` installs what it
needs and calls it.

Other targets: `make model` (protocol models, outside CI), `make synth`,
`make place`, and `make signoff` (the whole flow to GDS and the sign-off
command with our own scripts).

Required tools: the installed `signoff` command (the project's sign-off; only
its SIGNOFF PASS counts as signed off), Verilator, Yosys, OpenROAD and
KLayout, and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step.
