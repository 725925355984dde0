include = ["signoff/organza_psl_lp.limits.toml", "signoff/organza_psl.common.toml", "signoff/organza_psl_rev5.crossings.toml", "signoff/organza_psl_eco2.modes.toml", "signoff/organza_psl_lp_rev6.bumps.toml"]
design = "eco/organza_psl_lp_rev6.json"

# Revision 6 of organza_psl: revision 4 with the mends of revision 5, laid out
# from synthesis on the outline and pins of the released layout
[vars]
layout = "build/organza_psl_lp_rev6/be/10_eco"

[files]
synth = "build/organza_psl_lp_rev6/flow/synth/organza_psl.v"
def = "$layout.def"
gds = "$layout.gds"

# Revision 1 of this lane count (pinned by eco/release_defs.md5) is the
# start. Everything inside the block is laid out again.
[frozen]
start = "build/be/10_eco.def"
keep = ["pins", "pin_order", "outline"]
reason = "revision 6 replaces revision 4 in the chip as it stands, and every released layout of 6 lanes has the outline, pin shapes and pin order of revision 1"

# The cases of the mended faults, beside the design file's twelve runs
[[extra_bench]]
top = "organza_psl_tb"
files = ["build/rev6/src/tb/psl_tb_pkg.sv", "build/rev6/src/tb/organza_psl_tb.sv"]
plusargs = ["+test=headclear", "+test=headset", "+test=headbound", "+test=overflowcut", "+test=irqsnap"]
timescale = "1ns/1ps"

# Revision 1, whose FIFO flush reaches running logic straight from a reset
# synchronizer as in every revision up to 4, must fail the crossings of this
# revision.
[[fault]]
name = "released_flush"
build = "cp build/be/10_eco.def build/organza_psl_lp_rev6/be/10_eco.def"
needs = ["build/be/10_eco.def"]
fails = "crossings"

[[allow]]
what = "unread_input"
names = ["cmb_sum[192]", "cmb_sum[193]", "cmb_sum[194]", "cmb_sum[195]", "cmb_sum[196]", "cmb_sum[197]", "cmb_sum[198]", "cmb_sum[199]",
         "cmb_sum[200]", "cmb_sum[201]", "cmb_sum[202]", "cmb_sum[203]", "cmb_sum[204]", "cmb_sum[205]", "cmb_sum[206]", "cmb_sum[207]",
         "cmb_sum[208]", "cmb_sum[209]", "cmb_sum[210]", "cmb_sum[211]", "cmb_sum[212]", "cmb_sum[213]", "cmb_sum[214]", "cmb_sum[215]",
         "cmb_sum[216]", "cmb_sum[217]", "cmb_sum[218]", "cmb_sum[219]", "cmb_sum[220]", "cmb_sum[221]", "cmb_sum[222]", "cmb_sum[223]",
         "cmb_sum[224]", "cmb_sum[225]", "cmb_sum[226]", "cmb_sum[227]", "cmb_sum[228]", "cmb_sum[229]", "cmb_sum[230]", "cmb_sum[231]",
         "cmb_sum[232]", "cmb_sum[233]", "cmb_sum[234]", "cmb_sum[235]", "cmb_sum[236]", "cmb_sum[237]", "cmb_sum[238]", "cmb_sum[239]",
         "cmb_sum[240]", "cmb_sum[241]", "cmb_sum[242]", "cmb_sum[243]", "cmb_sum[244]", "cmb_sum[245]", "cmb_sum[246]", "cmb_sum[247]",
         "cmb_sum[248]", "cmb_sum[249]", "cmb_sum[250]", "cmb_sum[251]", "cmb_sum[252]", "cmb_sum[253]", "cmb_sum[254]", "cmb_sum[255]"]
reason = "the combiner port is 256 bits wide for 8 lanes; at LANES = 6 lanes 6 and 7 (bits 255 to 192) are not read"
