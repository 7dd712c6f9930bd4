# ===========================================================================
# route_detail.tcl  Lane detailed route on met1 to met4
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
lane_open_corners 6_1_groute $block(repair_corners)

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

# The lane owns met1 to met4, and the top's met5 straps pass over it.
lassign $block(route_layers) bottom top
set violations [flow_report_file 6_2_route.drc.rpt]
file delete $violations
detailed_route \
    -bottom_routing_layer $bottom \
    -top_routing_layer $top \
    -output_drc $violations \
    -verbose 1

set antennas [check_antennas -report_file [flow_report_file 6_2_route.antenna.rpt]]

flow_save 6_2_route

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set drc [lane_count_markers $violations]
lane_extract 6_2_route $block(repair_corners)
lane_report 6_2_route $block(repair_corners) [list \
    [format "%-22s %d" "router violations" $drc] \
    [format "%-22s %d" antennas $antennas] \
    [format "%-22s %s um" "wire length" [lane_wire_length -detailed_route]]]
