# ===========================================================================
# place_global.tcl  Top port buffers and global placement
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

flow_open 3_pdn

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

flow_hook optimization
buffer_ports -inputs -outputs

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

# The lanes and SRAMs were fixed by the floorplan. The placer judges its
# routes with the router's reserves, and spreads the cells where their
# routes would fill more than 80% of the tracks.
set_routing_layers -signal $block(signal_layers)
foreach {layer adjustment} $block(route_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -timing_driven -routability_driven -routability_target_rc_metric 0.8 \
    -density $block(density)

flow_save 4_1_global
flow_report 4_1_global
