# ===========================================================================
# release_2.0.sha256  Databases of release 2.0 from its release run
# ===========================================================================
# SHA-256 of release 2.0's lane and top, DEF and GDS, as rebuilt from a
# clean checkout by run R5
64e9e82920870d401d50bb531bfb3c1b2ee085acd748d0574cf353136ab7b335  build/base_2/gtc_lane/7_final.def
17e65100f1ed86a021b0e927261402c2764ef5ad21ad4f343eb91c6a7fd42dad  build/base_2/gtc_lane/views/gtc_lane.gds
b7d42079bec0f154473c899427d90a119ed75b4dd8a3426b88b659c7a97eaaff  build/base_2/gtc_top/8_eco.def
7bdd9a364add0593f91238167db6881b84e2bdee64d1cb31b98577b25afdbc63  build/base_2/gtc_top/views/gtc_top.gds
