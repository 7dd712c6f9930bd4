# ===========================================================================
# gtc_lane_view.sdc  Lane constraints for its timing views
# ===========================================================================

set mode view

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

create_clock -name clk -period 13.333 [get_ports clk]

source [file join [file dirname [info script]] gtc_lane_ports.sdc]
