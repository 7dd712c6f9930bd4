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

# The finish inserts its load buffers beside their loads, and their new
# input wires were estimated, not routed, when it repaired. On the first
# routed top two of them saw 1.077 ns of slew against the 1.0 ns limit
# after a 1.1 mm wire, which sign-off's timer reported and the layout
# tool's repair, on the same parasitics, did not: its slews on these long
# wires read a third below sign-off's. This round splits every wire longer
# than 1 mm on the finished wires as OpenROAD extracts them, and routes
# only what it touched. Splitting at 600 um took the scan enable's tree
# too and lost 1.2 ns on its bound from the pin, and a slew margin of 45%
# touched 429 nets and lost 0.36 ns of setup, so neither is used.
set eco_wire 1000

foreach corner $block(repair_corners) {
    read_spef -corner $corner [flow_result parasitics/7_final_$corner.spef]
}
remove_fillers
global_route -start_incremental
repair_design -slew_margin $block(slew_margin) -cap_margin $block(cap_margin) \
    -max_wire_length $eco_wire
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
