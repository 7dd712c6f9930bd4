# ===========================================================================
# gtc_lane_func.sdc  Lane constraints, functional mode at 83.33 MHz
# ===========================================================================

set mode func

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

create_clock -name clk -period 12.0 [get_ports clk]

source [file join [file dirname [info script]] gtc_lane_ports.sdc]
