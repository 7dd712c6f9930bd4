# ===========================================================================
# release_1.1.sha256  Databases of release 1.1 from its release run
# ===========================================================================
# SHA-256 of release 1.1's top as rebuilt from a clean checkout by run R2
9bc1627dc3763b3fd2672fe782c839c361eb5d68fcc9f627eedf0a6259b55bc7  build/frame_number/9_frame_number.def
cfd6336ab8681f6be53deb532fbd6a086a44c16af1d395ff2e576f47342d15e4  build/frame_number/views/gtc_top.gds
