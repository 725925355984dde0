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
02:45 UTC on the layout built from commit `ec1a114` (record:
[runs/third_route.rst](runs/third_route.rst)), with the clock-tree figures
from `scripts/clock_report.tcl` on the same routed database. The block is
**not signed off**: the static IR drop is over its limit, and the run's
figures are not yet recorded in `runs/signoff.csv`. The open items stand
in [signoff/pending](signoff/pending).

| Target (specification) | Measured | Met |
|---|---|---|
| core_clk 1105.92 MHz, setup at SS with 5% OCV and 3% uncertainty, every mode | +72.5 ps worst (func +76.0, capture +72.5, shift +136.1) | yes |
| Hold at FF and SS, 8 ps uncertainty | +8.2 ps worst (FF) | yes |
| Throughput, bench workload | 8.8474 G sums/s (goal 8.847) | yes |
| Latency RX header to TX header | 28.16 ns (limit 37.061) | yes |
| Skew per domain | core_clk 39.8 ps, link_clk 10.5 ps, hclk 1.7 ps (limit 80) | yes |
| Insertion delay, controller included | core_clk 303.8 ps, link_clk 169.9 ps (limit 350); TX port registers 169.9 ps (plan 230) | yes |
| SLVT share | 9.3% of cells (limit 32%) | yes |
| Scan chains | 16 chains of 794 to 795 flops, 33 lockup latches; shift simulation passes | yes |
| Utilization at the floorplan | 51.7% of a 292.03 x 182.52 um core (55.5% after routing) | yes |
| Static IR drop per rail | VDD 7.02%, VSS 5.66% (limit 2%) | **no** |
| Placed instances, about 50,000 | 81,181 at LANES = 8 | **no** |
| DRC, LVS, routing, slew and capacitance | 0 router and deck violations; LVS by metal trace (no device extraction for ASAP7); electrical limits met | yes |
| Coverage, mutants | lines 99.6%, branches 99.0%; mutants 93.3%, control 90% | yes |
| Power (workload, typical, SRAMs estimated) | 172.5 mW, 132.1 mW of it in the macros | — |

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
