# Final DEFs of releases 1.0 and 1.1 (revision 1) and 1.5 (revisions 5 and 6), written by make release-checksums
674d416611fa0185bf137e8b526d7202  build/be/10_eco.def
5c03d49b7bf5d9de21be7552aba0da4d  build/organza_psl_x8/be/10_eco.def
b30099d6388170bfca27dbc4d1da536c  build/organza_psl_rev5/be/10_eco.def
e78c2594e697defd06609ab7e55e5322  build/organza_psl_x8_rev5/be/10_eco.def
49f306e006435affd68ca3c24a62cb99  build/organza_psl_lp_rev6/be/10_eco.def
