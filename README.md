# Organza-PSL

Organza-PSL is the compressed partial-sum link engine of a daisy-chained
massive-MIMO uplink chip. Four chips of 16 antennas form a 64-antenna radio;
each chip adds its local per-user partial sums to the block-floating-point
stream from the chip upstream, requantizes the result and forwards it on a
256-bit link. The block is built flat on ASAP7 for a 1105.92 MHz core clock,
at two levels from the same RTL: `organza_psl` with `LANES` = 6 and 20 SRAM
macros, and the derivative `organza_psl_x8` with `LANES` = 8 and 24 macros.
Every chip of one chain must use the same level, because the link format
depends on the lane count. Release 1.4 holds the corrected revision 3 of
both levels (`organza_psl_eco2`, `organza_psl_x8_eco2`), made on the
spare-cell layouts with metal and via masks alone, and revision 4,
`organza_psl_lp`, a drop-in for `organza_psl` with a clock gate at each
macro clock pin, laid out again from synthesis. The revision 3 views of
release 1.3 are withdrawn.

![Routed layout of organza_psl](doc/layout.png)

## Status

Release 1.4 is signed off at all nine levels. Its release build, a clean
clone of commit `01bbb4e` built by `make signoff SIGNOFF_FLAGS=--release`
with an empty build folder, gave SIGNOFF PASS at every level and passed
every own check, with every final DEF equal to its checksum, and exited 0
after 223 minutes on 24 and 25 December 2026
([runs/release_1_4.rst](runs/release_1_4.rst)). In the same clone,
`make handoff`, `make handoff-compare` and `make handoff-check` passed on
the three new levels, and their negatives failed as they must. The figures
below come from that build and equal those of the three new levels' own
sign-off runs with `--record`, which wrote their rows of
[runs/signoff.csv](runs/signoff.csv) before it. The corrected revision 3 is
recorded in
[runs/eco_revision3_corrected.rst](runs/eco_revision3_corrected.rst),
revision 4 in [runs/revision4_lp.rst](runs/revision4_lp.rst) and the power
reason for it in [runs/power_lp.rst](runs/power_lp.rst).

Nothing is open in any sign-off run, so there is no `signoff/pending` list.
Setup and hold are estimates where a path touches an SRAM macro, since the
macros' timing views are typical-only and are derated by 10%, and power and
IR drop rest on the specification's estimates of the SRAMs' own power.

| Target (specification) | `organza_psl_eco2` (6 lanes) | `organza_psl_x8_eco2` (8 lanes) | `organza_psl_lp` (6 lanes) | Met |
|---|---|---|---|---|
| core_clk 1105.92 MHz, setup at SS with 5% OCV and 3% uncertainty, every mode | +41.8 ps (func) | +35.8 ps (capture) | +67.7 ps (capture) | yes |
| Hold at FF and SS, 8 ps uncertainty | +7.3 ps (FF) | +7.0 ps (FF) | +7.2 ps (FF) | yes |
| Throughput, one sum per lane per core cycle; latency (limit 37.061 ns) | 6.6355 G sums/s; 28.16 ns | 8.8474 G sums/s; 28.16 ns | 6.6355 G sums/s; 28.16 ns | yes |
| Skew per domain (limit 80 ps) | core_clk 32.7, link_clk 14.5, hclk 5.8 ps | core_clk 44.7, link_clk 10.6, hclk 3.8 ps | core_clk 24.9, link_clk 39.1, hclk 3.6 ps, macro clock gates included | yes |
| Insertion delay, controller included (limit 350 ps); TX port registers (plan 230 ps) | core_clk 268.6, link_clk 167.8 ps; TX 162.7 ps | core_clk 305.6, link_clk 174.9 ps; TX 173.3 ps | core_clk 269.1, link_clk 195.6 ps; TX 175.1 ps | yes |
| Static IR drop per rail (limit 2%) | VDD 1.14%, VSS 1.24% | VDD 1.69%, VSS 1.60% | VDD 1.25%, VSS 1.15% | yes |
| Power (workload, TT, SRAMs estimated); goal of `organza_psl_lp` 115 mW | 146.1 mW | 172.7 mW | 101.1 mW (146.2 mW for `organza_psl`) | yes |
| Coverage, mutants (patched RTL) | lines 99.5%, branches 98.6%; mutants 93.3%, control 95% | lines 99.5%, branches 98.8%; mutants 90%, control 95% | lines 99.5%, branches 98.6%; mutants 96.7%, control 95% | yes |
| Scan: 16 chains within 5%; shift simulation of the routed netlist | 700 to 707 flops, all but the 64 spare flops; passes | 794 to 801 flops, all but the 74 spare flops; passes | 700 to 701 flops; passes | yes |
| Placed instances, planned size held within 5% | 71,196 (planned 70,400) | 82,004 (planned 81,200) | 70,498 (planned 70,400) | yes |
| Footprint | metal-only on the spare-cell layout: 0 cells added, moved, removed or resized; 25 nets rerouted (goal 25); masks M2 to M6, V1 to V5 | the same; 27 nets rerouted (goal 27); masks M2 to M7, V1 to V6 | outline, pins and pin order of `organza_psl` (frozen check) | yes |
| Routed netlist against the patched RTL, with its fault case | proved equal; the fault case fails at `hreadyout` | the same | proved equal; the fault case fails at `tx_data[0]` | yes |
| `hreadyout` after `hresetn`: window cases in both fabrics; release at 24 points with SS and FF delays | pass on RTL and routed netlist, fail on the RTL of 1.3 (108 errors); `hreadyout` high across every release | the same | window cases pass on RTL and netlists | yes |
| DRC, LVS, routing, slew and capacitance | 0 router and deck violations; LVS by metal trace (no device extraction for ASAP7); electrical limits met | the same | the same | yes |

The own checks are those of `make signoff-level`: the clock report
(`make clock-report`), the targets on the routed database
(`make targets TARGETS_PLACED=build/LEVEL/be/10_eco.def`), the scan shift
of the routed netlist
(`make scan-shift SCAN_DB=build/LEVEL/be/10_eco.odb`) and the clock
controllers with SS and FF delays (`make occ-sdf`). The later levels add
the proof of the routed netlist against the patched sources with its fault
case (`make equivalence-eco`, and `make equivalence-routed` for revision 4,
each with a `-negative` target). Revision 3 adds the mask list
(`make mask-list`), the netlist bench (`make netlist-bench`,
`make netlist-bench-revision2`), the release of `hresetn` with cell delays
(`make hreadyout-release`) and the window cases on the RTL of both
revisions (`make rtl-bench`, `make rtl-bench-1-3`). Revision 4 adds the
floorplan check. Each takes `LEVEL=` the level.

Revisions 1 and 2 and the spare-cell layouts keep their figures, in the
release records [runs/release_1_0.rst](runs/release_1_0.rst) to
[runs/release_1_3.rst](runs/release_1_3.rst) and in their rows of
[runs/signoff.csv](runs/signoff.csv). The release build of 1.4 gave them
again within the record check's 2%.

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
failing test, and the testbench is frozen too. Revisions 2 to 4 leave the
frozen RTL, testbench, tests and the released levels' flow scripts as they
are. Revision 2's changes are the patch
[eco/revision2.patch](eco/revision2.patch), which `make eco-sources` applies
to a copy in `build/eco1/src`, and the ECO stage
[eco/functional.tcl](eco/functional.tcl) on each level's routed database.
The spare cells are placed by [eco/spares.tcl](eco/spares.tcl) on revision
2's routed database. Revision 3's changes are
[eco/revision3.patch](eco/revision3.patch), which `make eco2-sources`
applies after revision 2's patch to a copy in `build/eco2/src`, and the
metal-only stage [eco/revision3.tcl](eco/revision3.tcl) on the spare-cell
layout, with its timing exception [eco/revision3.sdc](eco/revision3.sdc).
Revision 4's changes are [eco/revision4.patch](eco/revision4.patch) and its
tests [eco/revision4_tests.patch](eco/revision4_tests.patch), which
`make lp-sources` applies after those of revisions 2 and 3 to a copy in
`build/lp/src`, and its own floorplan and clock-tree stages
([flow/floorplan_kept.tcl](flow/floorplan_kept.tcl),
[flow/cts_gated.tcl](flow/cts_gated.tcl)).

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
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.0 to 1.4.
- [runs/](runs/): the table of runs and the records of runs that decided
  something.

## Building and testing

The test command is

    make ci

which runs the model tests at 6 and 8 lanes and the unit tests, the
sign-off checks on the sources (lock, design, bench, mutants and coverage of
`organza_psl`; lock, design and bench of `organza_psl_x8`), the patches of
revisions 2, 3 and 4 applied to copies of the sources with the lock, design
and bench of `organza_psl_eco1`, `organza_psl_eco2` and `organza_psl_lp` on
them, revision 4's unit tests of held read data with their fault case and
its testbench with one clock gate enabled a cycle late, the 6-lane flow
through placement, the equivalence proofs of its synthesized netlist and of
its legalized placement (scan flops, chains and port buffers, with `scan_en`
at 0 and the scan outputs left out, and a fault case that must fail), the
early sign-off on the placed design, the floorplan check and its fault case,
and the derivative's flow through placement with its floorplan check and
early sign-off. It ends with a line `N passed, N failed`. `.ci/run` installs
what it needs and calls it. A clean clone of commit `e85ed23` with an empty
HOME gave 27 passed, 0 failed, in 24 minutes, partly beside the hand-off
runs of the release build. The five checks of revision 4 take about four
of those minutes.

The routed databases, and with them everything of revision 2, the spare-cell
layouts and revisions 3 and 4 beyond their sources (the layout stages, the
proofs of the routed netlists, the netlist bench, the release of `hresetn`
with cell delays, the mask list, the clock-gate picture and the sign-off
runs with their power figures), are built only by `make signoff`, as are the
mutants and coverage of the derivative and of every later level.

Every target takes the level as `LEVEL=organza_psl` (the default, in
`build/flow`, `build/be` and so on) or one of `organza_psl_x8`,
`organza_psl_eco1`, `organza_psl_x8_eco1`, `organza_psl_spare`,
`organza_psl_x8_spare`, `organza_psl_eco2`, `organza_psl_x8_eco2` and
`organza_psl_lp`, each in `build/LEVEL`. Each later level but revision 4
starts from the final database of the one before it: revision 2 from
revision 1, the spare-cell layout from revision 2, and revision 3 from the
spare-cell layout. Revision 4 is laid out from synthesis.

`make signoff` covers everything, in two steps. First it builds the
layouts from the committed files in three chains side by side. Each lane
count is a chain: revision 1 (synthesis, floorplan, grid, scan, placement, clock
trees, routing, fill, the ECO round and the GDS, and the feed points), then
revision 2, then the spare-cell layout, and only after their final DEFs
equal the checksums in [eco/release_defs.md5](eco/release_defs.md5)
(`make check-release-defs`), revision 3, whose DEF is checked too. The
third chain is revision 4, from synthesis to GDS, which starts once the
6-lane chain has built the DEF whose outline and pins it keeps, and whose
DEF is checked as well. Then it signs off all nine levels
by `make signoff-level`, two at a time where memory and swap exceed 80 GB
(`SIGNOFF_PARALLEL`), each with its sign-off configuration and our own
checks: clock report, targets, scan shift on the routed netlist, the clock
controllers with SS and FF delays, and for the later levels the proof of
the routed netlist against the patched RTL with its fault case, and the
checks that each revision adds (above). Each level logs to
`build/signoff_logs`. It exits 0 only when every step of all nine passed.
`make signoff-level LEVEL=...` still signs off any one level.
`runs/signoff.csv` is written by a sign-off run of its own with `--record`,
since the release bars compare with it.

Every view is rebuilt from the committed files by `make signoff` followed by
`make handoff`, which without a level writes the views of this release,
revision 3 at both levels and revision 4 (GDS, LEF, the nine Liberty models
of three modes at SS, TT and FF, the netlist, the SPEF of each corner, the
stand-alone SDC of each mode and the scan chains as a table and a DEF
SCANCHAINS section) into the `handoff` folder of each level's build folder.
A level given on the command line is taken alone. `make handoff-compare`
and `make handoff-check` check them, each with a `-negative` target; the
check also compares the scan DEF, chain by chain and flop by flop, with the
chains traced in the hand-off netlist. Other targets: `make model`
(protocol models, outside CI), `make synth`, `make place`,
`make equivalence-placed`, `make occ-sdf`, `make eco-images`,
`make spare-images`, `make eco2-images`, `make mask-list`,
`make netlist-bench`, `make ir-split` (the IR drop by part of the grid),
`make lp-images` (revision 4 with its clock gates marked) and
`make power-split` (the workload power by macro kind, macro clock pin and
logic, from a level's sign-off run).

Required tools: the installed `signoff` command (the project's sign-off; only
its SIGNOFF PASS counts as signed off), Verilator, Yosys, OpenROAD and
KLayout, and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step.
