# ===========================================================================
# release_2.1.sha256  Top of release 2.1 from its release runs
# ===========================================================================
# SHA-256 of release 2.1's top, DEF and GDS, as rebuilt from clean
# checkouts by runs R7 to R9. Its lane is release 2.0's.
0e72b4e2786306861f09e91c56fe9ca1fedf29c12968f8a396f132bcdfd86b74  build/throttle/gtc_top/9_throttle.def
202187ccd6238f730b0556b8b4542146b96dd5c5048fca9bf8e8e7cbeafa8e06  build/throttle/gtc_top/views/gtc_top.gds
