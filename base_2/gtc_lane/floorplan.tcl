# ===========================================================================
# floorplan.tcl  Release 1.0's lane floorplan on release 1.0's outline
# ===========================================================================

source [file join [file dirname [info script]] .. outline.tcl]
base_2_fix_outline gtc_lane

source flow/gtc_lane/floorplan.tcl
