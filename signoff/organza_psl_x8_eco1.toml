include = ["signoff/organza_psl_x8.limits.toml", "signoff/organza_psl.common.toml", "signoff/organza_psl.crossings.toml", "signoff/organza_psl.modes.toml", "signoff/organza_psl_x8.bumps.toml"]
design = "eco/organza_psl_x8_eco1.json"

# Revision 2 of organza_psl_x8: the interrupt change as an ECO on the routed
# database of release 1.1
[vars]
layout = "build/organza_psl_x8_eco1/be/10_eco"

[files]
synth = "build/organza_psl_x8_eco1/flow/synth/organza_psl.v"
def = "$layout.def"
gds = "$layout.gds"

# The released layout stays as it is: its routed database (equal to release
# 1.1 by eco/release_defs.md5) is the start of the comparison.
[frozen]
start = "build/organza_psl_x8/be/10_eco.def"
keep = ["placement", "pins", "pin_order", "outline"]
reason = "revision 2 adds the interrupt logic in free sites and moves no cell, pin or edge of the released layout"

# Size of the change: 51 gates and 6 scan flops on their own nets, with
# room for a few repair buffers, and the nets whose pins moved
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
min = 57
max = 65

[[goal]]
figure = "nets_rerouted"
max = 100
