# ===========================================================================
# pdn.tcl  Top power grid
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

flow_open 2_floorplan

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

# The SRAMs' vccd1 and vssd1 join the top's supplies.
add_global_connection -net $block(power)  -pin_pattern {^VPWR$} -power
add_global_connection -net $block(power)  -pin_pattern {^VPB$}
add_global_connection -net $block(power)  -pin_pattern {^vccd1$}
add_global_connection -net $block(ground) -pin_pattern {^VGND$} -ground
add_global_connection -net $block(ground) -pin_pattern {^VNB$}
add_global_connection -net $block(ground) -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name Core -power $block(power) -ground $block(ground)

# ---------------------------------------------------------------------------
# Rails and straps
# ---------------------------------------------------------------------------

# The met5 straps run over the lanes and the SRAMs out to the die edge,
# and the met4 straps are cut around the macros.
define_pdn_grid -name top -voltage_domains Core
add_pdn_stripe -grid top -layer met1 -width $block(rail_width) -followpins
add_pdn_stripe -grid top -layer met4 -width $block(met4_width) \
    -pitch $block(met4_pitch) -offset $block(met4_offset)
add_pdn_stripe -grid top -layer met5 -width $block(met5_width) \
    -pitch $block(met5_pitch) -offset $block(met5_offset) -extend_to_boundary
add_pdn_connect -grid top -layers {met1 met4}
add_pdn_connect -grid top -layers {met4 met5}

# ---------------------------------------------------------------------------
# Macro grids
# ---------------------------------------------------------------------------

# The lanes' supply pins are their met4 straps, and the SRAMs' are the
# met4 strips at their east and west edges. Both are reached from the
# met5 straps above them.
define_pdn_grid -name macros -voltage_domains Core -macro -default -halo $block(halo) -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}

pdngen

# ---------------------------------------------------------------------------
# Supply pins
# ---------------------------------------------------------------------------

# A parent reaches the top only at its edges, since met5 is the kit's top
# layer, so the pins are the met5 strap ends at the west and east edges.
top_supply_pins $block(power) met5
top_supply_pins $block(ground) met5

flow_save 3_pdn
