# ===========================================================================
# place_scan.tcl  Lane scan chains stitched by location
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

flow_open 4_1_global

scan_stitch $block(scan_inputs) $block(scan_outputs) $block(first_stage)
global_connect

set faults [scan_check_chains $block(scan_inputs) $block(scan_outputs)]
flow_fail_on $faults [flow_report_file scan.faults]

flow_save 4_2_scan
