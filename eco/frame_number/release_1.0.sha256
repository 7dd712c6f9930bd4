# ===========================================================================
# release_1.0.sha256  Databases of release 1.0 from its release run
# ===========================================================================
# SHA-256 of release 1.0 as rebuilt from a clean checkout by run R1
bb027659a8db98a81785e37394725abcb40ba54fd16b646bcac5f5e12f5b65aa  build/gtc_lane/7_final.def
28ca95ee336bef5660c3e2ed3528fbd239e534b4f4125be20b9bacb8c92495b3  build/gtc_top/8_eco.def
86336cea19b18342a4e41a72a383f41c2193f7860c052bd1d0f24fd01a83c73f  build/gtc_top/views/gtc_top.gds
