# ===========================================================================
# route_global.tcl  Top global route, crossings, repair and antenna diodes
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
top_open_corners 5_cts $block(repair_corners)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# The lower layers give up part of their tracks to the cells' pins and
# the router's vias, as they will in the detailed route.
set_routing_layers -signal $block(signal_layers) -clock $block(signal_layers)
foreach {layer adjustment} $block(route_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The route is kept where it overflows so that the crossing report shows
# where, and the stage fails after the report.
global_route -allow_congestion -congestion_report_file [flow_report_file 6_1_groute.congestion.rpt] -verbose

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

set overflow [top_report_crossings [flow_report_file crossings.txt]]
if {$overflow > 0} {
    flow_fail_on [list "global route overflows by $overflow tracks"] [flow_report_file 6_1_groute.faults]
}

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------

# Slews and loads are repaired after timing, whose sizing can undo them,
# and hold once more after that, since their buffers speed up some short
# paths.
global_route -start_incremental
estimate_parasitics -global_routing
top_lane_budgets slow
top_feedthrough_budgets slow $block(late_derate) $block(feedthrough_margin)
repair_timing -setup_margin $block(setup_margin) -hold_margin $block(hold_margin)
top_repair_design -slew_margin $block(slew_margin) -cap_margin $block(cap_margin)
repair_timing -hold -hold_margin $block(hold_margin)
detailed_placement
global_route -end_incremental

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

# The run-time copies of the SRAM's LEF and the lane's abstract state a
# gate area on every input, so nets into them are repaired too.
repair_antennas $block(diode_cell) -ratio_margin $block(antenna_margin)
check_placement -verbose
set antennas [check_antennas -report_file [flow_report_file 6_1_groute.antenna.rpt]]

# The repeaters of the antenna repair and the pin buffers drive new nets,
# some of them long, so slews and loads are repaired once more.
global_route -start_incremental
set buffers [top_buffer_antenna_pins [flow_report_file 6_1_groute.antenna.rpt]]
estimate_parasitics -global_routing
top_repair_design -slew_margin $block(slew_margin) -cap_margin $block(cap_margin)
detailed_placement
global_route -end_incremental
check_placement -verbose
set antennas [check_antennas -report_file [flow_report_file 6_1_groute.antenna.rpt]]

flow_save 6_1_groute

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
read_sdc $block(sdc)
top_report 6_1_groute $block(repair_corners) [list \
    [format "%-26s %d" "overflow (tracks)" $overflow] \
    [format "%-26s %d" antennas $antennas] \
    [format "%-26s %s um" "wire length" [top_wire_length -global_route]]]
