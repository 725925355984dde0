# Final DEFs of releases 1.0 and 1.1 (revision 1), 1.2 (revision 2), the spare-cell layouts and 1.4 (revisions 3 and 4), written by make release-checksums
674d416611fa0185bf137e8b526d7202  build/be/10_eco.def
5c03d49b7bf5d9de21be7552aba0da4d  build/organza_psl_x8/be/10_eco.def
5fd2c01d56d03a5a79b94b2837cf5aad  build/organza_psl_eco1/be/10_eco.def
5c4bf19f2478ff548efff41b1aea49e8  build/organza_psl_x8_eco1/be/10_eco.def
869295a6ed738bce2bdb9f8e88226df2  build/organza_psl_spare/be/10_eco.def
13bb39d11ff7e4615fee9be6718ff72f  build/organza_psl_x8_spare/be/10_eco.def
f84174fcdb6a09dbf37515da3a94736c  build/organza_psl_eco2/be/10_eco.def
0fc8fbd1f65c299ddc175fa225328cea  build/organza_psl_x8_eco2/be/10_eco.def
abf731340c9b7fc0c1335c05fec63b8a  build/organza_psl_lp/be/10_eco.def
