# ===========================================================================
# route_detail.tcl  Top detailed route on met1 to met5
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
top_open_corners 6_1_groute $block(repair_corners)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

# The top routes on met1 to met5, with met5 between the supply straps.
lassign [split $block(signal_layers) -] bottom top
set violations [flow_report_file 6_2_route.drc.rpt]
file delete $violations
detailed_route \
    -bottom_routing_layer $bottom \
    -top_routing_layer $top \
    -output_drc $violations \
    -verbose 1

# Long wires over the SRAMs run on met5 and can break the antenna rule
# after the route. Each round buffers the macro pins that break it, adds
# diodes elsewhere and routes what changed.
set antennas [check_antennas -report_file [flow_report_file 6_2_route.antenna.rpt]]
for {set round 1} {$antennas > 0 && $round <= $block(antenna_rounds)} {incr round} {
    global_route -start_incremental
    if {![top_buffer_antenna_pins [flow_report_file 6_2_route.antenna.rpt]]} {
        repair_antennas $block(diode_cell) -ratio_margin $block(antenna_margin)
    }
    detailed_placement
    global_route -end_incremental
    check_placement -verbose
    detailed_route \
        -bottom_routing_layer $bottom \
        -top_routing_layer $top \
        -output_drc $violations \
        -verbose 1
    set antennas [check_antennas -report_file [flow_report_file 6_2_route.antenna.rpt]]
}

flow_save 6_2_route

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set drc [top_count_markers $violations]
top_extract 6_2_route $block(repair_corners)
top_report 6_2_route $block(repair_corners) [list \
    [format "%-26s %d" "router violations" $drc] \
    [format "%-26s %d" antennas $antennas] \
    [format "%-26s %s um" "wire length" [top_wire_length -detailed_route]]]
