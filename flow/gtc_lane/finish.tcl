# ===========================================================================
# finish.tcl  Lane fill cells, supplies and final checks
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
lane_open_corners 6_2_route $block(repair_corners)

# ---------------------------------------------------------------------------
# Fill and supplies
# ---------------------------------------------------------------------------

filler_placement $kit(fill_cells)
global_connect
check_placement -verbose

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

set violations [flow_report_file 7_final.drc.rpt]
file delete $violations
drt::check_drc -output_file $violations
set antennas [check_antennas -report_file [flow_report_file 7_final.antenna.rpt]]

flow_save 7_final
write_verilog -remove_cells $kit(fill_cells) [flow_result 7_final.v]

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set drc [lane_count_markers $violations]
lane_extract 7_final $block(repair_corners)
lane_report 7_final $block(repair_corners) [list \
    [format "%-22s %d" "checker violations" $drc] \
    [format "%-22s %d" antennas $antennas] \
    [format "%-22s %s um" "wire length" [lane_wire_length -detailed_route]]]
