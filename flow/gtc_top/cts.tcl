# ===========================================================================
# cts.tcl  Top clock trees and repair at two corners
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

top_open_corners 4_4_detail $block(repair_corners)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

# One tree for each clock. The SRAMs' clock pins are sinks of the register
# tree like any flop, and the lanes' clock pins are balanced with the
# latency of their views, so the lanes' registers meet the top's.
set clock_tree_options {}
flow_hook clock_tree

estimate_parasitics -placement
clock_tree_synthesis \
    -buf_list $block(clock_buffers) \
    -root_buf $block(clock_root) \
    {*}$clock_tree_options

# The port budgets count from the mean clock arrival at the registers,
# which exists only now, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $block(sdc)

# ---------------------------------------------------------------------------
# Placement and repair
# ---------------------------------------------------------------------------

# Wires between the tiers and the lanes run for millimetres, so slews and
# loads are repaired after timing, whose sizing can undo them.
top_buffer_feedthrough_outputs $block(feedthrough_buffer)
estimate_parasitics -placement
top_lane_budgets slow
top_feedthrough_budgets slow $block(late_derate) $block(feedthrough_margin)
repair_timing -setup_margin $block(setup_margin) -hold_margin $block(hold_margin)
top_repair_design -slew_margin $block(slew_margin) -cap_margin $block(cap_margin)
detailed_placement

# The tree's and the repair's buffers crowd the clusters in the channels,
# and the annealing spreads the cells where their routes would overflow.
# It shortens a few hold paths at the fast corner, which the repair after
# global routing mends.
improve_placement
check_placement -verbose

flow_save 5_cts

estimate_parasitics -placement
read_sdc $block(sdc)
top_report 5_cts $block(repair_corners)
