# ===========================================================================
# lane_area.tcl  Placed cell and tap area of the lane
# ===========================================================================

# The top's floorplan counts each lane by the cells and taps of its placed
# database rather than by its outline.
source [file join [file dirname [info script]] setup.tcl]

read_db $block(lane_placed)

array set area [flow_cell_area]
set lines [list \
    [format "source      %s" $block(lane_placed)] \
    [format "cell_area   %.3f" $area(cells)] \
    [format "tap_area    %.3f" $area(taps)] \
    [format "core_area   %.3f" [flow_core_area]]]
top_write_text $block(lane_area) [join $lines \n]\n
puts [join $lines \n]
