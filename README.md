# Organza-PSL

Organza-PSL is the compressed partial-sum link engine of a daisy-chained
massive-MIMO uplink chip. Four chips of 16 antennas form a 64-antenna radio;
each chip adds its local per-user partial sums to the block-floating-point
stream from the chip upstream, requantizes the result and forwards it on a
256-bit link. The block is built flat on ASAP7 for a 1105.92 MHz core clock,
at two levels from the same RTL: `organza_psl` with `LANES` = 6 and 20 SRAM
macros (release 1.0), and the derivative `organza_psl_x8` with `LANES` = 8
and 24 macros. Every chip of one chain must use the same level, because the
link format depends on the lane count.

![Routed layout of organza_psl](doc/layout.png)

## Status

Both levels are **signed off**, and release 1.1 holds both. The release
build from a clean checkout of commit `5a1e864`, `make signoff` with the
release bars, gave SIGNOFF PASS at both levels and exited 0, with every
figure of [runs/signoff.csv](runs/signoff.csv) unchanged and the hand-off
views of both levels checked (record:
[runs/release_1_1.rst](runs/release_1_1.rst), notes:
[doc/release_notes.rst](doc/release_notes.rst)). The figures below come from
that build; they equal those of each level's closing sign-off run
([runs/signoff_six_lanes.rst](runs/signoff_six_lanes.rst),
[runs/signoff_eight_lanes.rst](runs/signoff_eight_lanes.rst)). The 6-lane
final DEF is that of release 1.0 byte for byte. The derivative's routed
picture is [doc/layout_x8.png](doc/layout_x8.png).

Nothing is open at either level, so there is no `signoff/pending` list.
Setup and hold are estimates where a path touches an SRAM macro, since the
macros' timing views are typical-only and are derated by 10%; the worst path
of each row below runs from a port or a flip-flop to a flip-flop.

| Target (specification) | `organza_psl` (6 lanes) | `organza_psl_x8` (8 lanes) | Met |
|---|---|---|---|
| core_clk 1105.92 MHz, setup at SS with 5% OCV and 3% uncertainty, every mode (estimate on paths through the SRAMs) | +41.8 ps (func and capture) | +35.8 ps (capture), +39.1 ps (func) | yes |
| Hold at FF and SS, 8 ps uncertainty (estimate on paths through the SRAMs) | +7.3 ps (FF) | +7.0 ps (FF) | yes |
| Throughput, one sum per lane per core cycle | 6.6355 G sums/s (goal 6.635) | 8.8474 G sums/s (goal 8.847) | yes |
| Latency RX header to TX header (limit 37.061 ns) | 28.16 ns | 28.16 ns | yes |
| Skew per domain (limit 80 ps) | core_clk 32.7, link_clk 14.5, hclk 3.6 ps | core_clk 44.6, link_clk 10.6, hclk 1.9 ps | yes |
| Insertion delay, controller included (limit 350 ps); TX port registers (plan 230 ps) | core_clk 268.3, link_clk 167.8 ps; TX 162.7 ps | core_clk 305.5, link_clk 174.9 ps; TX 173.3 ps | yes |
| SLVT share (limit 32%), routed database | 3.1% of cells | 7.0% of cells | yes |
| Scan: 16 chains within 5% | 700 to 701 flops, 33 lockup latches; shift simulation of the routed netlist passes | 794 to 795 flops, 33 lockup latches; shift simulation passes | yes |
| Clock controllers in capture, routed netlist with SS and FF delays | exactly two pulses, no partial pulse | exactly two pulses, no partial pulse | yes |
| Utilization at the floorplan (52%) | 52.4% of 260.93 x 163.08 um; die 43,473 um2 (goal 42,800 to 44,300) | 51.7% of 292.03 x 182.52 um; die 54,331 um2 (goal 53,500 to 55,350) | yes |
| Static IR drop per rail (limit 2%) | VDD 1.14%, VSS 1.24% | VDD 1.69%, VSS 1.60% | yes |
| Placed instances: estimate about 50,000 at 8 lanes; sizing rule gave `LANES` = 6; planned size is the measured one, held within 5% | planned 70,400, measured 70,435 | planned 81,200, measured 81,133 | yes |
| DRC, LVS, routing, slew and capacitance | 0 router and deck violations; LVS by metal trace (no device extraction for ASAP7); electrical limits met | the same | yes |
| Coverage, mutants | lines 99.6%, branches 98.8%; mutants 96.7%, control 95% | lines 99.6%, branches 99.0%; mutants 93.3%, control 95% | yes |
| Power (workload, typical, SRAMs estimated) | 146.2 mW, 112.3 mW of it in the macros | 172.8 mW, 132.1 mW of it in the macros | — |

The own checks are those of `make signoff-level`: the clock report
(`make clock-report`), the targets on the routed database
(`make targets TARGETS_PLACED=build/be/10_eco.def`), the scan shift of the
routed netlist (`make scan-shift SCAN_DB=build/be/10_eco.odb`) and the clock
controllers with SS and FF delays (`make occ-sdf`), each with
`LEVEL=organza_psl_x8` for the derivative, whose folders are under
`build/organza_psl_x8`.

Size: the specification estimated about 50,000 placed instances at 8 lanes
and lets the trial synthesis set `LANES` from 6 to 8, the lane count whose
size comes nearest. The synthesis measured about 81,000 placed instances at
8 lanes and about 70,000 at 6, so the rule chose 6 for `organza_psl`. The
excess is in the design's function and in an inverter after each QN-only
scan flop, and is derived in the design plan's Size section, which corrects
each level's planned size to its measured count. The targets script holds
the routed count to that planned size within 5%: a correction of the
estimate, not a relaxation of a limit.

RTL freeze: the RTL is frozen at commit `d336990`, which sets `LANES` = 6 by
the sizing rule. The derivative changes only how the lane count is chosen:
`PSL_LANES` from its design file
([designs/organza_psl_x8.json](designs/organza_psl_x8.json)) sets 8, and the
6-lane netlist synthesized after that change is byte for byte that of 1.0.
From there on an RTL change needs a reason from a report, a review or a
failing test.

## Documents

- [doc/plan.rst](doc/plan.rst): the design plan (specification, clocking,
  budgets, size, floorplan).
- [doc/interface.rst](doc/interface.rst): everything seen at the ports and
  registers.
- [doc/integration.rst](doc/integration.rst): integration notes for the chip
  team.
- [doc/design_review.rst](doc/design_review.rst): the review table.
- [doc/test_plan.rst](doc/test_plan.rst): what each test checks.
- [doc/test_protocol.rst](doc/test_protocol.rst): the clock controllers'
  protocol for the tester.
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.0 and 1.1.
- [runs/](runs/): the table of runs and the records of runs that decided
  something.

## Building and testing

The test command is

    make ci

which runs the model tests at 6 and 8 lanes and the unit tests, the
sign-off checks on the sources (lock, design, bench, mutants and coverage of
`organza_psl`; lock, design and bench of `organza_psl_x8`), the 6-lane flow
through placement, the equivalence proofs of its synthesized netlist and of
its legalized placement (scan flops, chains and port buffers, with `scan_en`
at 0 and the scan outputs left out, and a fault case that must fail), the
early sign-off on the placed design, the floorplan check and its fault case,
and the derivative's flow through placement with its floorplan check and
early sign-off. It ends with a line `N passed, N failed`. `.ci/run` installs
what it needs and calls it. Mutants and coverage of the derivative run only
in its whole sign-off, in `make signoff`.

Every target takes the level as `LEVEL=organza_psl` (the default, in
`build/flow`, `build/be` and so on) or `LEVEL=organza_psl_x8` (the same
folders under `build/organza_psl_x8`). `make signoff` rebuilds both levels
from the committed files, one after the other, by `make signoff-level` for
each: synthesis, floorplan, grid, scan, placement, clock trees, routing,
fill, the ECO round and the GDS, then the feed points, the sign-off command
on the final layout and our own checks (clock report, targets, scan shift
on the routed netlist, the clock controllers with SS and FF delays). It
exits 0 only when every step of both levels passed.
`make signoff SIGNOFF_FLAGS=--record` also writes `runs/signoff.csv`. Every
view is rebuilt from the committed files by `make signoff` followed by
`make handoff` for each level, which writes the GDS, LEF, the nine Liberty
models (three modes at SS, TT and FF), the netlist, the SPEF of each corner,
the stand-alone SDC of each mode and the scan chains (a table and a DEF
SCANCHAINS section) into `build/handoff` or `build/organza_psl_x8/handoff`.
`make handoff-compare` and `make handoff-check` check them, each with a
`-negative` target. Other targets: `make model` (protocol models, outside
CI), `make synth`, `make place`, `make equivalence-placed`, `make occ-sdf`
and `make ir-split` (the IR drop by part of the grid).

Required tools: the installed `signoff` command (the project's sign-off; only
its SIGNOFF PASS counts as signed off), Verilator, Yosys, OpenROAD and
KLayout, and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step.
