# ===========================================================================
# setup.tcl  Settings of the lane partition
# ===========================================================================

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. scan.tcl]
source [file join [file dirname [info script]] back_end.tcl]

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set block(name)        gtc_lane
set block(results)     [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "build/gtc_lane"}]
set block(netlist)     $block(results)/synth/gtc_lane.v
set block(sdc)         [flow_constraints gtc_lane_func.sdc]
set block(macro_lefs)  {}
set block(macro_libs)  {}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# The core is sized from the synthesized cells with their scan twins. Its
# margin is a whole number of sites and rows, and its width a whole number
# of met4 pitches, so the lane drops onto the top's grids unchanged.
set block(utilization)  0.50
set block(margin_sites) 12
set block(margin_rows)  2
set block(width_step)   0.92

set block(side_layer)   met3
set block(north_layer)  met2
set block(pin_margin)   20.0

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set block(power)        VPWR
set block(ground)       VGND
set block(rail_width)   0.48
set block(strap_layer)  met4
set block(strap_width)  1.6
set block(strap_pitch)  55.2
set block(strap_offset) 13.8

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set block(density)      0.60
set block(max_fanout)   24
set block(band_inset)   4.0

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set block(scan_enable)  scan_en
set block(scan_inputs)  {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set block(scan_outputs) {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}

# The first stage of gtc_sync and gtc_reset_sync is the register meta.
set block(first_stage)  {*sync*.meta*}

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

# Sign-off pairs the slow corner with the largest extracted RC and the
# fast corner with the smallest.
set block(corner_libs)    [dict create slow $kit(slow_lib) typ $kit(typ_lib) fast $kit(fast_lib)]
set block(corner_rc)      {slow max typ nom fast min}
set block(rc_rules)       $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set block(repair_corners) {slow fast}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

set block(clock_buffers) {
    sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_16
}
set block(clock_root)    sky130_fd_sc_hd__clkbuf_16

# Skew bound for tree builders that take one. It keeps every register well
# inside the port skew limit of 2% of the period (0.267 ns).
set block(max_skew)      0.15

# The setup margin covers the step from estimated to extracted wires,
# which cost up to 0.17 ns on the correlator's adders at the slow corner.
# The hold margin is kept at the fast corner after routing too.
set block(setup_margin)  0.25
set block(hold_margin)   0.15

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Capacity held back from global routing for pin access and vias, most on
# met1. Cuts of 0.6, 0.45, 0.2 and 0.15 left 143 tracks over the reduced
# capacity and 30 ps more setup loss at the slow corner.
set block(route_layers)      {met1 met4}
set block(layer_adjustments) {met1 0.35 met2 0.30 met3 0.10 met4 0.10}
set block(diode_cell)        sky130_fd_sc_hd__diode_2
set block(antenna_margin)    30

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

set block(view_sdc)          [flow_constraints gtc_lane_view.sdc]
