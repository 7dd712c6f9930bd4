# ===========================================================================
# cts.tcl  Lane clock tree and repair at two corners
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

lane_open_corners 4_4_detail $block(repair_corners)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# A bound on skew is an option of a particular tree builder, so its hook
# adds it to these options.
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
# Repair
# ---------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup_margin $block(setup_margin) -hold_margin $block(hold_margin)

detailed_placement
check_placement -verbose

flow_save 5_cts

estimate_parasitics -placement
lane_report 5_cts $block(repair_corners)
