# ===========================================================================
# route_global.tcl  Lane global route, repair and antenna diodes
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
lane_open_corners 5_cts $block(repair_corners)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

lassign $block(route_layers) bottom top
set_routing_layers -signal $bottom-$top -clock $bottom-$top
foreach {layer adjustment} $block(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The router's own log holds the overflow, so it is kept for the report.
# Incremental routes after it fail on overflow.
utl::teeStringBegin
global_route -congestion_report_file [flow_report_file 6_1_groute.congestion.rpt] -verbose
set log [utl::teeStringEnd]
if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $log -> overflow]} {
    error "the global route gave no congestion total"
}

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------

global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup_margin $block(setup_margin) -hold_margin $block(hold_margin)
detailed_placement
global_route -end_incremental

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

# Diodes for what the detailed router's own bridges can't cure, with a
# margin under the allowed ratios
repair_antennas $block(diode_cell) -ratio_margin $block(antenna_margin)
check_placement -verbose
set antennas [check_antennas -report_file [flow_report_file 6_1_groute.antenna.rpt]]

flow_save 6_1_groute

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
lane_report 6_1_groute $block(repair_corners) [list \
    [format "%-22s %d" "overflow (tracks)" $overflow] \
    [format "%-22s %d" antennas $antennas] \
    [format "%-22s %s um" "wire length" [lane_wire_length -global_route]]]
