include = ["signoff/organza_psl_x8.limits.toml", "signoff/organza_psl.common.toml", "signoff/organza_psl_rev5.crossings.toml", "signoff/organza_psl_eco2.modes.toml", "signoff/organza_psl_x8_rev5.bumps.toml"]
design = "eco/organza_psl_x8_rev5.json"

# Revision 5 of organza_psl_x8: revision 3 with the FIFO flush, HEAD switch,
# overflow cut and interrupt events mended, laid out from synthesis on the
# outline and pins of the released layout
[vars]
layout = "build/organza_psl_x8_rev5/be/10_eco"

[files]
synth = "build/organza_psl_x8_rev5/flow/synth/organza_psl.v"
def = "$layout.def"
gds = "$layout.gds"

# Revision 1 of this lane count (pinned by eco/release_defs.md5) is the
# start. Everything inside the block is laid out again.
[frozen]
start = "build/organza_psl_x8/be/10_eco.def"
keep = ["pins", "pin_order", "outline"]
reason = "revision 5 replaces the corrected revision 3 in the chip as it stands, and every released layout of 8 lanes has the outline, pin shapes and pin order of revision 1"

# The cases of the mended faults, beside the design file's twelve runs
[[extra_bench]]
top = "organza_psl_tb"
files = ["build/rev5/src/tb/psl_tb_pkg.sv", "build/rev5/src/tb/organza_psl_tb.sv"]
plusargs = ["+test=headclear", "+test=headset", "+test=headbound", "+test=overflowcut", "+test=irqsnap"]
timescale = "1ns/1ps"
defines = { PSL_LANES = 8 }

# Revision 1, whose FIFO flush reaches running logic straight from a reset
# synchronizer as in every revision up to 4, must fail the crossings of this
# revision.
[[fault]]
name = "released_flush"
build = "cp build/organza_psl_x8/be/10_eco.def build/organza_psl_x8_rev5/be/10_eco.def"
needs = ["build/organza_psl_x8/be/10_eco.def"]
fails = "crossings"
