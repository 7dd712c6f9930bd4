# ===========================================================================
# use.tsv  Spare cells that release 2.1's throttle flag takes
# ===========================================================================
# instance	cluster	clock	reset	becomes
spare_merge_sdfrtp_1_10	merge	clk	core	u_defect_merge.throttled
spare_merge_or2_1_1	merge	-	-	u_defect_merge.throttled D
spare_merge_sdfrtp_1_14	merge	clk	HI	u_status_sync.held_word[75]
spare_merge_mux2_1_3	merge	-	-	held_word[75] enable
spare_merge_tie	merge	-	-	RESET_B high for the held bit
spare_sync_sdfrtp_1_1	sync	pclk/u_status_sync.u_capture_gate.u_cell	HI	u_status_sync.target_word[75]
spare_sync_tie	sync	-	-	RESET_B high for the captured bit
spare_apb_and2_1_1	apb	-	-	STATUS[17] read term
spare_apb_sdfrtp_1_0	apb	pclk/u_registers.u_read_gate.u_cell	HI	u_registers.status_throttled_read
spare_apb_tie	apb	-	-	RESET_B high for the read register
spare_apb_or2_1_1	apb	-	-	apb_prdata[17] OR
spare_apb_buf_4_0	apb	-	-	apb_prdata[17] buffer
