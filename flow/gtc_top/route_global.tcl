# ===========================================================================
# route_global.tcl  Trial global route and congestion by crossing channel
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

flow_open 4_4_detail

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# The lower layers give up part of their tracks to the cells' pins and
# the router's vias, as they will in the detailed route. The route is a
# trial, so it is kept even where it overflows.
set_routing_layers -signal $block(signal_layers)
foreach {layer adjustment} $block(route_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file [flow_report_file congestion.rpt]

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

top_report_crossings [flow_report_file crossings.txt]

flow_save 5_1_groute
