# ===========================================================================
# route_global.tcl  Top global route with the 3.0 reserves
# ===========================================================================

source [file join [file dirname [info script]] route_reserve.tcl]
source flow/gtc_top/route_global.tcl
