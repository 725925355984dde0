# Final DEFs of releases 1.0 (organza_psl) and 1.1 (organza_psl_x8), written by make release-checksums
674d416611fa0185bf137e8b526d7202  build/be/10_eco.def
5c03d49b7bf5d9de21be7552aba0da4d  build/organza_psl_x8/be/10_eco.def
