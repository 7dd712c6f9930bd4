# ===========================================================================
# use_3.1.tsv  Spare cells that release 3.1 takes
# ===========================================================================
# instance	cluster	clock	reset	becomes
spare_sync_mux2_1_1	sync	-	-	u_config_sync acknowledge or reset
spare_sync_tie	sync	-	-	mux2 A0 high
spare_sync_and2_1_1	sync	-	-	u_status_sync launch enable
