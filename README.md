# Organza-PSL

Organza-PSL is the compressed partial-sum link engine of a daisy-chained
massive-MIMO uplink chip. Four chips of 16 antennas form a 64-antenna radio;
each chip adds its local per-user partial sums to the block-floating-point
stream from the chip upstream, requantizes the result and forwards it on a
256-bit link. The block is built flat on ASAP7 for a 1105.92 MHz core clock,
at two levels from the same RTL: `organza_psl` with `LANES` = 6 and 20 SRAM
macros, and the derivative `organza_psl_x8` with `LANES` = 8 and 24 macros.
Every chip of one chain must use the same level, because the link format
depends on the lane count. Release 1.5 holds revision 5 of both levels
(`organza_psl_rev5`, `organza_psl_x8_rev5`) and revision 6,
`organza_psl_lp_rev6`, the 6-lane block with a clock gate at each macro
clock pin. They mend five faults that every earlier revision shows at its
ports: a change of `HEAD` that forwards part of an RX frame and waits
without a bound, a frame cut by an RX FIFO overflow that stays open until
the next SOF, interrupt bits 0 to 5 missed around a snapshot, and a FIFO
flush that reaches running logic as data. Each is laid out again from
synthesis on the outline and pins of revision 1 of its lane count, and
replaces the level of release 1.4 that it is named after: the corrected
revision 3 (`organza_psl_eco2`, `organza_psl_x8_eco2`) and revision 4
(`organza_psl_lp`).

![Routed layout of organza_psl_rev5](doc/layout.png)

## Status

Release 1.5 is signed off. One `make signoff SIGNOFF_FLAGS=--release`
from a clean clone of commit `c2a22c3` with an empty build folder, on
25 December 2026, rebuilt all five levels from the committed files, found
every final DEF equal to its checksum, and gave SIGNOFF PASS under the
release bars at `organza_psl_rev5`, `organza_psl_x8_rev5` and
`organza_psl_lp_rev6` (31 checks passed; antenna, rebuilt and levels not
applicable) and at revision 1, `organza_psl` and `organza_psl_x8` (29
passed), with every own check passed at all five; it exited 0 after 158
minutes. In the same clone, at commit `29fe360` (a fix to the hand-off
chain tracers, which `make signoff` does not read), `make handoff` wrote
the views of the three new levels, and `make handoff-compare`,
`make handoff-check` and their negatives passed and failed as they must.
The release record is [runs/release_1_5.rst](runs/release_1_5.rst), and the
figures below come from that build.

Nothing is open in any sign-off run, so there is no `signoff/pending` list.
Setup and hold are estimates where a path touches an SRAM macro, since the
macros' timing views are typical-only and are derated by 10%, and power and
IR drop rest on the specification's estimates of the SRAMs' own power.

| Target (specification) | `organza_psl_rev5` (6 lanes) | `organza_psl_x8_rev5` (8 lanes) | `organza_psl_lp_rev6` (6 lanes) | Met |
|---|---|---|---|---|
| core_clk 1105.92 MHz, setup at SS with 5% OCV and 3% uncertainty, every mode | +62.7 ps (capture) | +86.3 ps (capture) | +48.8 ps (func) | yes |
| Hold at FF and SS, 8 ps uncertainty | +7.7 ps (FF) | +6.7 ps (FF) | +7.4 ps (FF) | yes |
| Throughput, one sum per lane per core cycle; latency (limit 37.061 ns) | 6.6355 G sums/s; 28.16 ns | 8.8474 G sums/s; 28.16 ns | 6.6355 G sums/s; 28.16 ns | yes |
| Skew per domain (limit 80 ps) | core_clk 20.7, link_clk 30.9, hclk 3.3 ps | core_clk 27.5, link_clk 15.7, hclk 3.0 ps | core_clk 33.3, link_clk 38.5, hclk 2.3 ps, macro clock gates included | yes |
| Insertion delay, controller included (limit 350 ps); TX port registers (plan 230 ps) | core_clk 266.6, link_clk 181.8 ps; TX 158.5 ps | core_clk 286.9, link_clk 184.0 ps; TX 173.1 ps | core_clk 272.6, link_clk 191.4 ps; TX 168.7 ps | yes |
| Static IR drop per rail (limit 2%) | VDD 1.20%, VSS 1.23% | VDD 1.35%, VSS 1.69% | VDD 1.00%, VSS 1.34% | yes |
| Power (workload, TT, SRAMs estimated); goal of the gated block 115 mW | 146.5 mW | 171.8 mW | 100.9 mW | yes |
| Coverage, mutants (patched RTL, design file's bench, as at a release) | lines 99.1%, branches 98.0%; mutants 93.3%, control 90% | lines 99.1%, branches 98.2%; mutants 90%, control 90% | lines 99.1%, branches 98.0%; mutants 96.7%, control 90% | yes |
| Scan: 16 chains within 5%; shift simulation of the routed netlist | 703 to 704 flops; passes | 797 to 798 flops; passes | 703 to 704 flops; passes | yes |
| Placed instances, planned size held within 5% | 70,976 (planned 70,400) | 79,759 (planned 81,200) | 71,139 (planned 70,400) | yes |
| Footprint | outline, pins and pin order of `organza_psl` (frozen check) | those of `organza_psl_x8` | those of `organza_psl` | yes |
| Routed netlist against the patched RTL, with its fault case | proved equal; the fault case fails at `tx_data[0]` | the same | the same | yes |
| Crossings, with revision 1's netlist as the fault case | pass; the fault case fails | the same | the same | yes |
| Link reset swept over four core periods, SS and FF delays (192 flushes a corner) | 0 failed; revision 1 fails 13 and 4 | 0 failed; revision 1 fails 13 and 8 | 0 failed; revision 1 fails 13 and 4 | yes |
| DRC, LVS, routing, slew and capacitance | 0 router and deck violations; LVS by metal trace (no device extraction for ASAP7); electrical limits met | the same | the same | yes |

The figures that the 1.4 levels gave are in
[runs/release_1_4.rst](runs/release_1_4.rst). With the extra bench of the
new cases, which a release does not count, coverage is 99.3% of lines and
98.4% of branches at 6 lanes and the control mutants 95%
([runs/revision5.rst](runs/revision5.rst)). At a release the deframer's
`word_cut` stuck at 0 survives at each new level, since only
`overflowcut` of the extra bench catches it. The mutant that holds the
test-mode select at 0 at the test bypass inverter of the flush
synchronizer survives at each new level: it acts only in scan capture,
and no bench drives a reset there, so it is listed and not answered by a
test. The other survivors
(the `hresetn` term of `hreadyout`, the packer's `eof_after_next`, and at
8 lanes a constant of the packer's ring compare) are as in the runs with
`--record`.

The own checks are those of `make signoff-level`: the clock report
(`make clock-report`), the targets on the routed database
(`make targets TARGETS_PLACED=build/LEVEL/be/10_eco.def`), the scan shift
of the routed netlist
(`make scan-shift SCAN_DB=build/LEVEL/be/10_eco.odb`) and the clock
controllers with SS and FF delays (`make occ-sdf`). The new levels add the
proof of the routed netlist against the patched sources with its fault
case (`make equivalence-routed`, `make equivalence-routed-negative`), the
floorplan check, and the flush sweep with its negative on revision 1
(`make flush-sweep`, `make flush-sweep-released`). Each takes `LEVEL=` the
level.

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
[flow/cts_gated.tcl](flow/cts_gated.tcl)). Revisions 5 and 6 change the RTL by
[eco/revision5.patch](eco/revision5.patch) with its tests
[eco/revision5_tests.patch](eco/revision5_tests.patch), which
`make rev5-sources` applies after revisions 2 and 3 and `make rev6-sources`
after revisions 2 to 4, each followed by the ID patch of its revision
([eco/revision5_id.patch](eco/revision5_id.patch),
[eco/revision6_id.patch](eco/revision6_id.patch)). They are laid out from
synthesis with the kept floorplan of revision 4, and revision 6 also with
its gated clock-tree stage.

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
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.0 to 1.5.
- [runs/](runs/): the table of runs and the records of runs that decided
  something.

## Building and testing

The test command is

    make ci

which runs the model tests at 6 and 8 lanes and the unit tests, the
sign-off checks on the sources (lock, design, bench, mutants and coverage of
`organza_psl`; lock, design and bench of `organza_psl_x8`), the patches of
revisions 2 to 4 applied to copies of the sources, revision 4's unit tests
of held read data with their fault case and its testbench with one clock
gate enabled a cycle late, the patches of revisions 5 and 6 on top of them
with the lock, design and bench (the extra bench of the new cases
included) of `organza_psl_rev5` and `organza_psl_lp_rev6`, and the register
and link unit benches on the revision 5 sources (`make rev5-unit`), the 6-lane flow
through placement, the equivalence proofs of its synthesized netlist and of
its legalized placement (scan flops, chains and port buffers, with `scan_en`
at 0 and the scan outputs left out, and a fault case that must fail), the
early sign-off on the placed design, the floorplan check and its fault case,
and the derivative's flow through placement with its floorplan check and
early sign-off. It ends with a line `N passed, N failed`. `.ci/run` installs
what it needs and calls it. A clean clone of commit `d418226` with an empty
HOME gave 29 passed, 0 failed, in 26 minutes on an otherwise idle machine;
later commits change documents only.

The routed databases, and with them everything of revisions 5 and 6
beyond their sources (the layout stages, the proofs of the routed netlists,
the flush sweep and the sign-off runs with their power figures), are built
only by `make signoff`, as are the mutants and coverage of the derivative
and of every later level.

Every target takes the level as `LEVEL=organza_psl` (the default, in
`build/flow`, `build/be` and so on) or one of `organza_psl_x8`,
`organza_psl_rev5`, `organza_psl_x8_rev5` and `organza_psl_lp_rev6`, each
in `build/LEVEL`. Revisions 5 and 6 are laid out from synthesis on the
outline and pins of revision 1 of their lane count.

`make signoff` covers everything, in three steps. First it writes the
patched sources of revisions 2 to 6 (`make rev5-sources rev6-sources`), once,
so that the layout chains only read them. Then it builds the
layouts from the committed files, three side by side: revision 1 of each
lane count (synthesis, floorplan, grid, scan, placement, clock trees,
routing, fill, the ECO round and the GDS, and the feed points), then the
three new levels the same way once the revision 1 layout of their lane
count is there. Each final DEF must equal its checksum in
[eco/release_defs.md5](eco/release_defs.md5) (`make check-release-defs`).
Then it signs off all five levels by `make signoff-level`, two at a time
where memory and swap exceed 80 GB (`SIGNOFF_PARALLEL`), each with its
sign-off configuration and our own checks: clock report, targets, scan
shift on the routed netlist, the clock controllers with SS and FF delays,
and for the new levels the proof of the routed netlist against the patched
RTL with its fault case, the floorplan check, and the flush sweep with its
negative on revision 1. Each level logs to `build/signoff_logs`. It exits 0
only when every step of all five passed. `make signoff-level LEVEL=...`
still signs off any one level.

The ECO stages, the spare cells and the levels of revisions 2 to 4
(`organza_psl_eco1`, `organza_psl_spare`, `organza_psl_eco2`, their 8-lane
twins and `organza_psl_lp`) are no longer built by `make signoff` or CI,
since the new levels need none of them. Their scripts and patches stay in
the tree, each level can still be built with `make build-level LEVEL=...`,
and `make signoff` at commit `92a4087` (release 1.4) builds and signs them
off as released.
`runs/signoff.csv` is written by a sign-off run of its own with `--record`,
since the release bars compare with it.

Every view is rebuilt from the committed files by `make signoff` followed by
`make handoff`, which without a level writes the views of this release,
the three new levels (GDS, LEF, the nine Liberty models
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
