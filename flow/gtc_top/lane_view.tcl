# ===========================================================================
# lane_view.tcl  Run-time copy of the lane's abstract
# ===========================================================================

# Runs in plain Tcl with the lane's abstract and the view folder as its
# arguments. The copy states each gate area without its layer, so the
# layout's antenna repair sees the lanes' pins as the sign-off check does.
source [file join [file dirname [info script]] .. top.tcl]

lassign $argv source views
set lef [top_lef_gate_area_any_layer [top_read_text $source]]
top_write_text $views/gtc_lane.lef $lef
puts "wrote $views/gtc_lane.lef"
