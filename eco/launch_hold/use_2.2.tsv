# ===========================================================================
# use_2.2.tsv  Spare cells that release 2.2 takes
# ===========================================================================
# instance	cluster	clock	reset	becomes
spare_sync_mux2_1_1	sync	-	-	u_config_sync acknowledge or reset
spare_sync_and2_1_1	sync	-	-	u_status_sync launch enable
spare_merge_mux2_1_3	merge	-	-	load of u_status_sync launch enable
