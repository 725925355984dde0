include = ["signoff/organza_psl_x8.limits.toml", "signoff/organza_psl.common.toml", "signoff/organza_psl.crossings.toml", "signoff/organza_psl.modes.toml", "signoff/organza_psl_x8.bumps.toml"]
design = "designs/organza_psl_x8.json"

# The layout judged; another stage can be named with -D layout=...
[vars]
layout = "build/organza_psl_x8/be/10_eco"

[files]
synth = "build/organza_psl_x8/flow/synth/organza_psl.v"
def = "$layout.def"
gds = "$layout.gds"
