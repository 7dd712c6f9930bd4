# ===========================================================================
# finish.tcl  Top fill cells, supplies and final checks
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
top_open_corners 6_2_route $block(repair_corners)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ---------------------------------------------------------------------------
# Repairs on the routed wires
# ---------------------------------------------------------------------------

# Slews and loads are repaired once more on the routed wires as OpenROAD
# extracts them, since the global route foretold some long SRAM output
# wires short. The macro pins that OpenROAD's antenna checker names after
# the detailed route get a buffer beside them, and the touched nets are
# routed again.
foreach corner $block(repair_corners) {
    read_spef -corner $corner [flow_result parasitics/6_2_route_$corner.spef]
}
global_route -start_incremental
top_repair_design -slew_margin $block(slew_margin) -cap_margin $block(cap_margin)
top_buffer_antenna_pins [flow_report_file 6_2_route.antennas]
detailed_placement
global_route -end_incremental

lassign [split $block(signal_layers) -] bottom top
detailed_route \
    -bottom_routing_layer $bottom \
    -top_routing_layer $top \
    -output_drc [flow_report_file 7_final.route.rpt] \
    -verbose 1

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

set drc [top_count_markers $violations]
top_extract 7_final $block(repair_corners)
top_report 7_final $block(repair_corners) [list \
    [format "%-26s %d" "checker violations" $drc] \
    [format "%-26s %d" antennas $antennas] \
    [format "%-26s %s um" "wire length" [top_wire_length -detailed_route]]]
