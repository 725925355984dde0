include = ["signoff/organza_psl_x8.limits.toml", "signoff/organza_psl.common.toml", "signoff/organza_psl.crossings.toml", "signoff/organza_psl.modes.toml", "signoff/organza_psl_x8.bumps.toml"]
design = "eco/organza_psl_x8_eco1.json"

# Spare cells in the routed layout of revision 2 (release 1.2): the layout
# that the base masks are made from. Its function is revision 2's.
[vars]
layout = "build/organza_psl_x8_spare/be/10_eco"

[files]
synth = "build/organza_psl_x8_spare/flow/synth/organza_psl.v"
def = "$layout.def"
gds = "$layout.gds"

# Revision 2's final layout (pinned by eco/release_defs.md5) is the start.
[frozen]
start = "build/organza_psl_x8_eco1/be/10_eco.def"
keep = ["placement", "pins", "pin_order", "outline"]
reason = "the spares go into free sites and move no cell, pin or edge of revision 2"

# 74 clusters of 11 cells; the router reroutes the tie nets and some
# neighbours of the new cells (see the spare-cell run record)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
min = 814
max = 814

[[goal]]
figure = "nets_rerouted"
max = 123
