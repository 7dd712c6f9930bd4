# ===========================================================================
# release_3.0.sha256  Databases of release 3.0 from its release runs
# ===========================================================================
# SHA-256 of release 3.0's lane and top, DEF and GDS, as rebuilt from
# clean checkouts by run R8, and by run R9 for both DEFs and the top's GDS
b50ccfe690d51c0e4cd45d3eb623181dda3edf8e96c92ea9837218d23824ec94  build/base_3/gtc_lane/7_final.def
9c2ff504dfaa855721ec4993eb12204c7cbea3df1a362e5d1bb085a694d38cf6  build/base_3/gtc_lane/views/gtc_lane.gds
e971eea6989a7bad7cd565bef2735227dbd594254780dccb70238cc3ea0c7f49  build/base_3/gtc_top/8_eco.def
695d274ed869489d9f4212ae45b7477fb43a048128b13b5cb3ec2db837129c8b  build/base_3/gtc_top/views/gtc_top.gds
