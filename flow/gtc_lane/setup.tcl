# ===========================================================================
# setup.tcl  Settings of the lane partition
# ===========================================================================

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. scan.tcl]

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set block(name)        gtc_lane
set block(results)     [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "build/gtc_lane"}]
set block(netlist)     $block(results)/synth/gtc_lane.v
set block(sdc)         constraints/gtc_lane_func.sdc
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
