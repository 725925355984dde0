include = ["signoff/organza_psl.limits.toml", "signoff/organza_psl.common.toml", "signoff/organza_psl.crossings.toml", "signoff/organza_psl.modes.toml", "signoff/organza_psl.bumps.toml"]
design = "eco/organza_psl_eco1.json"

# Spare cells in the routed layout of revision 2 (release 1.2): the layout
# that the base masks are made from. Its function is revision 2's.
[vars]
layout = "build/organza_psl_spare/be/10_eco"

[files]
synth = "build/organza_psl_spare/flow/synth/organza_psl.v"
def = "$layout.def"
gds = "$layout.gds"

# Revision 2's final layout (pinned by eco/release_defs.md5) is the start.
[frozen]
start = "build/organza_psl_eco1/be/10_eco.def"
keep = ["placement", "pins", "pin_order", "outline"]
reason = "the spares go into free sites and move no cell, pin or edge of revision 2"

# 64 clusters of 11 cells; the router reroutes the tie nets and some
# neighbours of the new cells (see the spare-cell run record)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
min = 704
max = 704

[[goal]]
figure = "nets_rerouted"
max = 95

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
