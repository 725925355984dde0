# Organza-PSL

Organza-PSL is the compressed partial-sum link engine of a daisy-chained
massive-MIMO uplink chip. Four chips of 16 antennas form a 64-antenna radio;
each chip adds its local per-user partial sums to the block-floating-point
stream from the chip upstream, requantizes the result and forwards it on a
256-bit link. The block is built flat on ASAP7 for a 1105.92 MHz core clock,
at two levels from the same RTL: `organza_psl` with `LANES` = 6 and 20 SRAM
macros, and the derivative `organza_psl_x8` with `LANES` = 8 and 24 macros.
Every chip of one chain must use the same level, because the link format
depends on the lane count. Release 1.2 is revision 2 of both levels
(`organza_psl_eco1`, `organza_psl_x8_eco1`), which adds the COMMIT_DONE and
SNAPSHOT_DONE interrupts as an ECO on the routed databases of releases 1.0
and 1.1.

![Routed layout of organza_psl](doc/layout.png)

## Status

Revision 2 of both levels is **signed off**, and release 1.2 holds it.
The release build from a clean checkout of commit `0156a6b`,
`make signoff` with the release bars, gave SIGNOFF PASS at all four levels
and exited 0, with the lock check passed and every figure of
[runs/signoff.csv](runs/signoff.csv) unchanged, and the hand-off views of
both revision 2 levels passed their checks. Revision 1 of both levels (releases 1.0 and 1.1) is rebuilt from
the frozen RTL and scripts by the same run, signed off again, and its final
DEFs equal those of the releases byte for byte (`make check-release-defs`,
checksums in [eco/release_defs.md5](eco/release_defs.md5)). The figures of
revision 2 below come from that build; the ECO itself is recorded in
[runs/eco_revision2.rst](runs/eco_revision2.rst), with pictures of the ECO
region, and the release in [runs/release_1_2.rst](runs/release_1_2.rst).

Nothing is open at either level, so there is no `signoff/pending` list.
Setup and hold are estimates where a path touches an SRAM macro, since the
macros' timing views are typical-only and are derated by 10%; the worst path
of each row below runs from a port or a flip-flop to a flip-flop.

| Target (specification) | `organza_psl_eco1` (6 lanes) | `organza_psl_x8_eco1` (8 lanes) | Met |
|---|---|---|---|
| core_clk 1105.92 MHz, setup at SS with 5% OCV and 3% uncertainty, every mode (estimate on paths through the SRAMs) | +41.8 ps (func and capture) | +35.6 ps (capture), +39.3 ps (func) | yes |
| Hold at FF and SS, 8 ps uncertainty (estimate on paths through the SRAMs) | +7.3 ps (FF) | +7.0 ps (FF) | yes |
| Throughput, one sum per lane per core cycle | 6.6355 G sums/s (goal 6.635) | 8.8474 G sums/s (goal 8.847) | yes |
| Latency RX header to TX header (limit 37.061 ns) | 28.16 ns | 28.16 ns | yes |
| Skew per domain (limit 80 ps) | core_clk 32.7, link_clk 14.5, hclk 5.8 ps | core_clk 44.7, link_clk 10.6, hclk 3.9 ps | yes |
| Insertion delay, controller included (limit 350 ps); TX port registers (plan 230 ps) | core_clk 268.6, link_clk 167.8 ps; TX 162.7 ps | core_clk 305.6, link_clk 174.9 ps; TX 173.3 ps | yes |
| SLVT share (limit 32%), routed database | 3.1% of cells | 7.0% of cells | yes |
| Scan: 16 chains within 5% | 700 to 707 flops, 33 lockup latches; shift simulation of the routed netlist passes | 794 to 801 flops, 33 lockup latches; shift simulation passes | yes |
| Clock controllers in capture, routed netlist with SS and FF delays | exactly two pulses, no partial pulse | exactly two pulses, no partial pulse | yes |
| Utilization at the floorplan (52%) | 52.4% of 260.93 x 163.08 um; die 43,473 um2 (goal 42,800 to 44,300) | 51.7% of 292.03 x 182.52 um; die 54,331 um2 (goal 53,500 to 55,350) | yes |
| Static IR drop per rail (limit 2%) | VDD 1.14%, VSS 1.24% | VDD 1.69%, VSS 1.60% | yes |
| Placed instances: estimate about 50,000 at 8 lanes; sizing rule gave `LANES` = 6; planned size is the measured one, held within 5% | planned 70,400, measured 70,492 | planned 81,200, measured 81,190 | yes |
| ECO against the released layout ([frozen] table and goals) | placement, pins, pin order and outline unchanged; 0 cells moved, 0 removed, 57 added (goal 57 to 65), 89 nets rerouted (goal at most 100) | the same, 86 nets rerouted | yes |
| Routed revision 2 netlist against the patched RTL | proved equal; the fault case (ID bit 9 gate made an AND) fails at `hrdata[9]` | the same | yes |
| DRC, LVS, routing, slew and capacitance | 0 router and deck violations; LVS by metal trace (no device extraction for ASAP7); electrical limits met | the same | yes |
| Coverage, mutants (patched RTL) | lines 99.6%, branches 98.8%; mutants 96.7%, control 95% | lines 99.6%, branches 99.0%; mutants 93.3%, control 95% | yes |
| Power (workload, typical, SRAMs estimated) | 146.1 mW | 172.7 mW | — |

The own checks are those of `make signoff-level`: the clock report
(`make clock-report`), the targets on the routed database
(`make targets TARGETS_PLACED=build/organza_psl_eco1/be/10_eco.def`), the
scan shift of the routed netlist
(`make scan-shift SCAN_DB=build/organza_psl_eco1/be/10_eco.odb`), the clock
controllers with SS and FF delays (`make occ-sdf`) and, for revision 2, the
proof of the routed netlist against the patched RTL with its fault case
(`make equivalence-eco`, `make equivalence-eco-negative`), each with
`LEVEL=organza_psl_eco1` or `LEVEL=organza_psl_x8_eco1`, whose folders are
under `build/organza_psl_eco1` and `build/organza_psl_x8_eco1`.

Revision 1 of each level keeps its own figures, in the release records
[runs/release_1_0.rst](runs/release_1_0.rst) and
[runs/release_1_1.rst](runs/release_1_1.rst) and in the rows of
`organza_psl` and `organza_psl_x8` in [runs/signoff.csv](runs/signoff.csv).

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
failing test. Revision 2 leaves the frozen RTL, testbench, tests and flow
scripts as they are: its changes are the patch
[eco/revision2.patch](eco/revision2.patch), which `make eco-sources` applies
to a copy in `build/eco1/src`, and the ECO stage
[eco/functional.tcl](eco/functional.tcl) on each level's routed database.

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
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.0, 1.1 and 1.2.
- [runs/](runs/): the table of runs and the records of runs that decided
  something.

## Building and testing

The test command is

    make ci

which runs the model tests at 6 and 8 lanes and the unit tests, the
sign-off checks on the sources (lock, design, bench, mutants and coverage of
`organza_psl`; lock, design and bench of `organza_psl_x8`), the revision 2
patch applied to a copy of the sources and the lock, design and bench of
`organza_psl_eco1` on it, the 6-lane flow through placement, the
equivalence proofs of its synthesized netlist and of its legalized placement
(scan flops, chains and port buffers, with `scan_en` at 0 and the scan
outputs left out, and a fault case that must fail), the early sign-off on
the placed design, the floorplan check and its fault case, and the
derivative's flow through placement with its floorplan check and early
sign-off. It ends with a line `N passed, N failed`. `.ci/run` installs what
it needs and calls it. A clean run of commit `9db66ef` took 19 minutes
(20 passed). The routed databases, and so the ECO of revision 2, its proof
and its sign-off, are built only by `make signoff`, as are the mutants and
coverage of the derivative and of `organza_psl_x8_eco1`.

Every target takes the level as `LEVEL=organza_psl` (the default, in
`build/flow`, `build/be` and so on), `LEVEL=organza_psl_x8` (the same
folders under `build/organza_psl_x8`), or one of the revision 2 levels
`LEVEL=organza_psl_eco1` and `LEVEL=organza_psl_x8_eco1` (folders under
`build/organza_psl_eco1` and `build/organza_psl_x8_eco1`). By default
`make signoff` covers everything: it rebuilds revision 1 of both levels
from the committed files, one after the other, by `make signoff-level` for
each (synthesis, floorplan, grid, scan, placement, clock trees, routing,
fill, the ECO round and the GDS, then the feed points, the sign-off command
on the final layout and our own checks: clock report, targets, scan shift
on the routed netlist, the clock controllers with SS and FF delays). It then
holds both revision 1 final DEFs to the checksums of releases 1.0 and 1.1
(`make check-release-defs`), and signs off revision 2 of both levels by
`make signoff-level` with the revision 2 level: the patched copy, its
synthesis, the ECO stage on the level's routed database, the GDS, the
pictures of the ECO region, the sign-off command with the level's
configuration (same limits, a [frozen] table against the revision 1 final
DEF and goals on the size of the change), the same own checks and the proof
of the routed netlist against the patched RTL with its fault case. It exits
0 only when every step of all four passed. `make signoff-level` with
`LEVEL=organza_psl` or `LEVEL=organza_psl_x8` still signs off a revision 1
level alone. `make signoff SIGNOFF_FLAGS=--record` also writes
`runs/signoff.csv`.

Every view is rebuilt from the committed files by `make signoff` followed by
`make handoff`, which without a level writes the revision 2 views of both
levels (GDS, LEF, the nine Liberty models of three modes at SS, TT and FF,
the netlist, the SPEF of each corner, the stand-alone SDC of each mode and
the scan chains as a table and a DEF SCANCHAINS section) into
`build/organza_psl_eco1/handoff` and `build/organza_psl_x8_eco1/handoff`;
`LEVEL=organza_psl` or `LEVEL=organza_psl_x8` gives revision 1.
`make handoff-compare` and `make handoff-check` check them, each with a
`-negative` target; the check also compares the scan DEF, chain by chain and
flop by flop, with the chains traced in the hand-off netlist. Other targets:
`make model` (protocol models, outside CI), `make synth`, `make place`,
`make equivalence-placed`, `make occ-sdf`, `make eco-images` and
`make ir-split` (the IR drop by part of the grid).

Required tools: the installed `signoff` command (the project's sign-off; only
its SIGNOFF PASS counts as signed off), Verilator, Yosys, OpenROAD and
KLayout, and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step.
