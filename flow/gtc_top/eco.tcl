# ===========================================================================
# eco.tcl  Top repair round on the finished layout
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
top_open_corners 7_final $block(repair_corners)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ---------------------------------------------------------------------------
# Repair on the finished wires
# ---------------------------------------------------------------------------

# A last round on the extracted wires repairs the setup paths and the
# lane inputs that the wires put over their budgets (px_lb_ at lane 0 by
# 0.22 ns in run T6), then slews and loads, and routes only what it
# touched. It split every wire over 1 mm as well until the slews of
# test_mode were traced to their cause (run T5); the split then took
# 1.55 ns from fsw_ready's path to a clock gate (run T7) and 0.45 ns from
# px_lb_ at lane 0 (run T9), so it is gone.

foreach corner $block(repair_corners) {
    read_spef -corner $corner [flow_result parasitics/7_final_$corner.spef]
}
remove_fillers
global_route -start_incremental
top_lane_budgets slow
top_feedthrough_budgets slow $block(late_derate) $block(feedthrough_margin)
repair_timing -setup -setup_margin $block(setup_margin)
top_repair_design -slew_margin $block(slew_margin) -cap_margin $block(cap_margin)
detailed_placement
global_route -end_incremental

lassign [split $block(signal_layers) -] bottom top
detailed_route \
    -bottom_routing_layer $bottom \
    -top_routing_layer $top \
    -output_drc [flow_report_file 8_eco.route.rpt] \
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

set violations [flow_report_file 8_eco.drc.rpt]
file delete $violations
drt::check_drc -output_file $violations
set antennas [check_antennas -report_file [flow_report_file 8_eco.antenna.rpt]]

flow_save 8_eco
write_verilog -remove_cells $kit(fill_cells) [flow_result 8_eco.v]

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set drc [top_count_markers $violations]
top_extract 8_eco $block(repair_corners)
top_report 8_eco $block(repair_corners) [list \
    [format "%-26s %d" "checker violations" $drc] \
    [format "%-26s %d" antennas $antennas] \
    [format "%-26s %s um" "wire length" [top_wire_length -detailed_route]]]
