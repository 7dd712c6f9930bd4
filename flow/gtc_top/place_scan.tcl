# ===========================================================================
# place_scan.tcl  Top scan chains stitched by location
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

flow_open 4_1_global

# Each clock's flops form chains of their own, so no chain changes clock.
scan_stitch $block(clk_scan_inputs) $block(clk_scan_outputs) $block(first_stage) [scan_clock_flops clk]
scan_stitch $block(pclk_scan_inputs) $block(pclk_scan_outputs) $block(first_stage) [scan_clock_flops pclk]
global_connect

set faults [scan_check_chains $block(scan_inputs) $block(scan_outputs)]
flow_fail_on $faults [flow_report_file scan.faults]

flow_save 4_2_scan
