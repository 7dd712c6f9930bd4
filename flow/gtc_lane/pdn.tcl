# ===========================================================================
# pdn.tcl  Lane power grid
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

flow_open 2_floorplan

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net $block(power)  -pin_pattern {^VPWR$} -power
add_global_connection -net $block(power)  -pin_pattern {^VPB$}
add_global_connection -net $block(ground) -pin_pattern {^VGND$} -ground
add_global_connection -net $block(ground) -pin_pattern {^VNB$}
global_connect

set_voltage_domain -name Core -power $block(power) -ground $block(ground)

# ---------------------------------------------------------------------------
# Rails and straps
# ---------------------------------------------------------------------------

# The lane owns met1 to met4. Its supply pins are the met4 straps, which
# the top reaches from met5 through a macro grid.
define_pdn_grid -name lane -voltage_domains Core -pins $block(strap_layer)
add_pdn_stripe -grid lane -layer met1 -width $block(rail_width) -followpins
add_pdn_stripe -grid lane -layer $block(strap_layer) -width $block(strap_width) \
    -pitch $block(strap_pitch) -offset $block(strap_offset)
add_pdn_connect -grid lane -layers [list met1 $block(strap_layer)]

pdngen

flow_save 3_pdn
