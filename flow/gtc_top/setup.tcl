# ===========================================================================
# setup.tcl  Settings of the top level
# ===========================================================================

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. scan.tcl]
source [file join [file dirname [info script]] .. top.tcl]

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set block(name)        gtc_top
set block(results)     [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "build/gtc_top"}]
set block(netlist)     $block(results)/synth/gtc_top.v
set block(sdc)         [flow_constraints gtc_top_func.sdc]
set block(lane_cell)   gtc_lane

# The SRAM's views and the lane's abstract are run-time copies
# (sram_views.tcl, lane_view.tcl). The lane's timing views are its own,
# and its placed database gives the area that the floorplan counts for it.
set block(views)       $block(results)/views
set block(lane_views)  [expr {[info exists ::env(FLOW_LANE_VIEWS)] ? $::env(FLOW_LANE_VIEWS) : "build/gtc_lane/views"}]
set block(lane_placed) [expr {[info exists ::env(FLOW_LANE_PLACED)] ? $::env(FLOW_LANE_PLACED) : "build/gtc_lane/4_4_detail.odb"}]
set block(lane_area)   $block(views)/gtc_lane.area
set block(macro_lefs)  [list $block(views)/$kit(sram_name).lef $block(views)/gtc_lane.lef]
set block(macro_libs)  [list $block(views)/$kit(sram_name).lib $block(lane_views)/gtc_lane_ss_100C_1v60.lib]

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# The core counts the cells and taps of both levels and the SRAMs, each
# lane by its placed cells rather than its outline. The die is 2:1, and
# its margins are those of the lane, so the lane's grids match the top's.
set block(utilization)  0.44
set block(aspect)       2.0
set block(margin_sites) 12
set block(margin_rows)  2
set block(width_step)   0.92

# Lanes move in steps of one met4 pitch and one row, which keep their
# tracks on the top's. A channel is the widest multiple of the step
# within 20 um.
set block(lane_step_x)  0.92
set block(lane_step_y)  2.72
set block(lane_channel) 20.0

# Template and shared tiers. A tier's top edge lies 0.8 um above a
# multiple of 6.9 um, where SRAM pins have routed on this kit.
#
# The placer packs the logic that serves the SRAMs and lanes into the
# channels between them, where the clusters are wide and flat and their
# own wires overflow the horizontal layers. At 100 um the pin channel
# overflowed by 385 tracks around the alignment solver, at 60 um the tier
# gap by about 340 around the template writes and the row sequencer, and
# at 60 um the west passage on met2 beside the template fetch. The pin
# channel (170 um) and the tier gap (120 um) take their room from the
# north band, which holds little logic, and the passage from the open
# region east of the lane row. At 90 um the passage still ended one met2
# track over its reserve (107% in one gcell) once the lane's port budgets
# were re-derived, so it is 120 um.
set block(passage)      120.0
set block(sram_gap)     60.0
set block(pin_channel)  170.0
set block(tier_gap)     120.0
set block(tier_grid)    6.9
set block(tier_offset)  0.8
set block(macro_step)   0.46

# Rows stop 15 um above and below each macro, where the lanes' and SRAMs'
# pins lie, so that their wires fan out over met1 free of rails and cells.
set block(halo)         5.0
set block(pin_halo)     15.0
set block(mouth)        25.0
set block(tap_distance) 14.0

# Pins keep this far from the ends of their group's stretch of edge.
set block(side_layer)   met3
set block(end_layer)    met2
set block(pin_clearance) 10.0
set block(north_step)   8

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

# The top's share of the static drop is 2% (36 mV at 1.8 V). At about
# 25 mW a lane, 6 mW an SRAM and 30 mW of the top's own cells, each rail
# carries about 100 mA, fed only at the met5 strap ends on the west and
# east edges. The lane row is the worst load (6e-8 A/um2 over 1.94 mm,
# 0.55 to 1 mm from the edges). A met5 strap of width w at pitch p feeds
# a band p high and drops j·p·(R/w)·(L·d/2 + L²/8), which is 2.1 mV·p/w
# here. Straps of 5.52 um at a pitch of 55.2 um (p/w = 10) give about
# 21 mV before the met4 straps share the load, and take 20% of met5,
# which leaves most met5 tracks over the SRAMs to buses. The met4 straps
# match the lane's.
set block(power)        VPWR
set block(ground)       VGND
set block(rail_width)   0.48
set block(met4_width)   1.6
set block(met4_pitch)   55.2
set block(met4_offset)  13.8
set block(met5_width)   5.52
set block(met5_pitch)   55.2
set block(met5_offset)  13.8

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set block(density)      0.55
set block(max_fanout)   24

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# The lanes' chains pass through scan_in[15:0] and scan_out[15:0] in the
# netlist. The top stitches three clk chains and one pclk chain.
set block(scan_enable)  scan_en
set block(clk_scan_inputs)   {scan_in[16] scan_in[17] scan_in[18]}
set block(clk_scan_outputs)  {scan_out[16] scan_out[17] scan_out[18]}
set block(pclk_scan_inputs)  {scan_in[19]}
set block(pclk_scan_outputs) {scan_out[19]}
set block(scan_inputs)  [concat $block(clk_scan_inputs) $block(pclk_scan_inputs)]
set block(scan_outputs) [concat $block(clk_scan_outputs) $block(pclk_scan_outputs)]

# The first stage of every synchronizer of the top is the register meta.
set block(first_stage)  {*.meta*}

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

# Sign-off pairs the slow corner with the largest extracted RC and the
# fast corner with the smallest. The SRAM has a typical view alone, which
# the constraints derate by 10%.
set block(corner_libs) [dict create slow $kit(slow_lib) typ $kit(typ_lib) fast $kit(fast_lib)]
set block(corner_macro_libs) [dict create \
    slow [list $block(views)/$kit(sram_name).lib $block(lane_views)/gtc_lane_ss_100C_1v60.lib] \
    typ  [list $block(views)/$kit(sram_name).lib $block(lane_views)/gtc_lane_tt_025C_1v80.lib] \
    fast [list $block(views)/$kit(sram_name).lib $block(lane_views)/gtc_lane_ff_n40C_1v95.lib]]
set block(corner_rc)      {slow max typ nom fast min}
set block(rc_rules)       $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set block(repair_corners) {slow fast}

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

set block(clock_buffers) {
    sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_16
}
set block(clock_root)    sky130_fd_sc_hd__clkbuf_16

# Skew bound for tree builders that take one, as in the lane. The tree
# balances the lanes' clock pins with the clock latency of their views.
set block(max_skew)      0.15

# The setup margin covers the step from estimated to extracted wires, and
# the hold margin is kept at the fast corner after routing, as in the lane.
set block(setup_margin)  0.25
set block(hold_margin)   0.15

# Sign-off's extraction read 8% more load than the layout's on a long
# SRAM output wire (29.8 fF against a limit of 27.6 fF), so repair keeps a
# share of each slew and load limit in hand.
set block(slew_margin)   20
set block(cap_margin)    20

# Ports whose budgets count from each clock's mean arrival, so their
# registers must stay near it
set block(port_groups) {
    clk  {pix_* fsr_* fsw_* dr_*}
    pclk {apb_*}
}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# In a row the met1 rails take two of the eight tracks, and the router
# counts them as obstructions already, so the reserve for pin access and
# vias is 0.30 on met1 and met2. The first reserve of 0.45 on met1 came on
# top of the rails and left 41% of its tracks to wires.
set block(signal_layers) met1-met5
set block(route_adjustments) {met1 0.30 met2 0.30 met3 0.1 met4 0.1 met5 0.1}

# Feedthroughs: the buffer beside the outer lanes' outputs, the margin
# that the destination budgets leave, and the constraints' late derate
set block(feedthrough_buffer) sky130_fd_sc_hd__buf_4
set block(feedthrough_margin) 0.5
set block(late_derate)        1.05

# Diodes for what the detailed router's own bridges can't cure, with a
# margin under the allowed ratios
set block(diode_cell)     sky130_fd_sc_hd__diode_2
set block(antenna_margin) 30
set block(antenna_rounds) 3
