# ===========================================================================
# gtc_lane_view.sdc  Lane constraints for its timing views at 83.33 MHz
# ===========================================================================

set mode view

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

create_clock -name clk -period 12.0 [get_ports clk]

source [file join [file dirname [info script]] gtc_lane_ports.sdc]
