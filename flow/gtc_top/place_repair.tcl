# ===========================================================================
# place_repair.tcl  Top electrical and setup repair at the slow corner
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

flow_open 4_2_scan

# The fanout limit also builds the buffer tree of the scan enable.
set_max_fanout $block(max_fanout) [current_design]

estimate_parasitics -placement
top_repair_design
repair_timing -setup

flow_save 4_3_repair
flow_report 4_3_repair
flow_report_tree $block(scan_enable)
