include = ["signoff/organza_psl_x8.limits.toml", "signoff/organza_psl.common.toml", "signoff/organza_psl.crossings.toml", "signoff/organza_psl_eco2.modes.toml", "signoff/organza_psl_x8.bumps.toml"]
design = "eco/organza_psl_x8_eco2.json"

# Revision 3 of organza_psl_x8: the AHB-Lite transfer after hresetn, made on the
# spare-cell layout by rewiring spares and existing nets only
[vars]
layout = "build/organza_psl_x8_eco2/be/10_eco"

[files]
synth = "build/organza_psl_x8_eco2/flow/synth/organza_psl.v"
def = "$layout.def"
gds = "$layout.gds"

# The spare-cell layout (pinned by eco/release_defs.md5) is the start, and
# only metal and via masks may change.
[frozen]
start = "build/organza_psl_x8_spare/be/10_eco.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "revision 3 rewires spare cells and existing nets, so the base masks of the spare-cell layout stay as they are"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The nets whose pins the change moves, counted from its netlist before the
# run (see the revision 3 run record)
[[goal]]
figure = "nets_rerouted"
max = 27
