# ===========================================================================
# floorplan.tcl  Release 1.0's top floorplan on release 1.0's outline
# ===========================================================================

source [file join [file dirname [info script]] .. outline.tcl]
base_2_fix_outline gtc_top

source flow/gtc_top/floorplan.tcl
